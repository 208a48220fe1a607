# ----------------------------------------------------------------------------
# checks.mk: testbench runs with the invariant checks bound
# ----------------------------------------------------------------------------

CHECKS_BUILD  ?= build/checks
CHECKS_JOBS   ?= 2

.PHONY: checks-bench checks-selftest

# ----------------------------------------------------------------------------
# Runs of a design file
# ----------------------------------------------------------------------------
# CHECKS_DESIGN=design_eco.json runs the ECO revision from build/eco/rtl
# (make eco-rtl first). CHECKS_RTL names a folder whose files take the place
# of the listed RTL files.

CHECKS_DESIGN ?= design.json
CHECKS_RTL    ?=
CHECKS_NAME   ?= $(basename $(notdir $(CHECKS_DESIGN)))

checks-bench:
	python3 tests/checks/run_checks.py bench --design $(CHECKS_DESIGN) $(if $(CHECKS_RTL),--rtl $(CHECKS_RTL)) \
	  --out $(CHECKS_BUILD)/bench/$(CHECKS_NAME) --jobs $(CHECKS_JOBS)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

checks-selftest:
	python3 tests/checks/run_checks.py selftest --out $(CHECKS_BUILD)/selftest --jobs $(CHECKS_JOBS)

# ----------------------------------------------------------------------------
# Every revision and the self-test
# ----------------------------------------------------------------------------
# Sign-off's bench reads no file that reaches inside the design, so these
# runs are the project's own and stand beside sign-off's bench item.

.PHONY: checks
checks: eco-rtl
	$(MAKE) --no-print-directory checks-bench CHECKS_DESIGN=design.json
	$(MAKE) --no-print-directory checks-bench CHECKS_DESIGN=design_eco.json
	$(MAKE) --no-print-directory checks-bench CHECKS_DESIGN=design_1ghz.json
	$(MAKE) --no-print-directory checks-selftest
