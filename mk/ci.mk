# ----------------------------------------------------------------------------
# ci.mk: the test command of continuous integration
# ----------------------------------------------------------------------------
# make ci runs the function checks of sign-off, the check that the speed
# grade's SDCs are made from the current 900 MHz ones, the bench runs of
# both revisions and of the speed grade with the invariant checks bound and
# their self-test, the four-state reset check with its self-test, the flow
# through global placement with its constraint and floorplan checks,
# sign-off's early constraint and tap checks on the placed database, and the
# tape-out database of release 1.0 unpacked and compared with the mask
# record, with its self-test. Each step fails the run.

CI_CORES ?= 8

.PHONY: ci signoff-function

ci: signoff-function sdc-check checks fourstate-selftest ci-flow signoff-early base-tapeout base-tapeout-selftest

signoff-function:
	signoff run signoff/rapla_asm.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_function -j $(CI_CORES)
