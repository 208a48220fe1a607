# ----------------------------------------------------------------------------
# signoff.mk: whole sign-off run on the rebuilt block
# ----------------------------------------------------------------------------
# make signoff rebuilds every stage whose inputs changed, down to the GDS,
# then runs the sign-off command and the project's own checks of what the
# command does not measure. Every step runs; the target fails if any did.
# It takes hours and runs outside CI.

SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-own

signoff: final
	@status=0; \
	signoff run signoff/rapla_asm.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# Floorplan, pin, macro, SLVT and scan targets on the final database, the
# scan shift of the final netlist (fillers, taps and decaps taken out by
# scan-netlist, whose database is the final one by default), and the
# four-state reset check
signoff-own:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb || status=1; \
	{ $(MAKE) --no-print-directory scan-netlist && \
	  $(MAKE) --no-print-directory scan-shift-selftest NETLIST=$(SCAN_BUILD)/6_final.v; } || status=1; \
	$(MAKE) --no-print-directory fourstate-selftest || status=1; \
	exit $$status
