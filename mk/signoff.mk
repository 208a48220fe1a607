# ----------------------------------------------------------------------------
# signoff.mk: whole sign-off runs of both revisions
# ----------------------------------------------------------------------------
# make signoff rebuilds every stage whose inputs changed, down to the GDS of
# the base revision and of the ECO revision made on it, then runs the
# sign-off command on each and the project's own checks of what the command
# does not measure. Every step runs; the target fails if any did. It takes
# hours and runs outside CI.

SIGNOFF_CORES ?= 8
ECO_FINAL     := build/flow/results/asap7/rapla_asm/eco

.PHONY: signoff signoff-own signoff-own-eco

# make 1ghz-signoff (GRADE=1ghz) does the same for the speed grade's base.
ifeq ($(GRADE),)
signoff: final eco-layout
	@status=0; \
	signoff run signoff/rapla_asm.toml --record -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/rapla_asm_eco.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory signoff-own-eco || status=1; \
	exit $$status
else
signoff: final
	@status=0; \
	signoff run signoff/rapla_asm_$(GRADE).toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status
endif

# Floorplan, pin, macro, SLVT and scan targets on the final database, the
# scan shift of the final netlist (fillers, taps and decaps taken out by
# scan-netlist, whose database is the final one by default), and the
# four-state reset check
OWN_SCAN_BUILD = build/scan$(if $(GRADE),_$(GRADE))
signoff-own:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb || status=1; \
	{ $(MAKE) --no-print-directory scan-netlist SCAN_ODB=$(RESULTS)/6_final.odb SCAN_BUILD=$(OWN_SCAN_BUILD) && \
	  $(MAKE) --no-print-directory scan-shift-selftest NETLIST=$(OWN_SCAN_BUILD)/6_final.v \
	    SCAN_BUILD=$(OWN_SCAN_BUILD); } || status=1; \
	$(MAKE) --no-print-directory fourstate-selftest || status=1; \
	exit $$status

# The same checks on the ECO revision: its final database and netlist, and
# the four-state check on the patched RTL
signoff-own-eco: eco-rtl
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(ECO_FINAL)/6_final.odb || status=1; \
	{ $(MAKE) --no-print-directory scan-netlist SCAN_ODB=$(ECO_FINAL)/6_final.odb SCAN_BUILD=build/scan_eco && \
	  $(MAKE) --no-print-directory scan-shift-selftest NETLIST=build/scan_eco/6_final.v SCAN_BUILD=build/scan_eco; } || status=1; \
	$(MAKE) --no-print-directory fourstate-selftest FOURSTATE_RTL="$(sort $(wildcard build/eco/rtl/*.v))" \
	  FOURSTATE_BUILD=$(abspath build/fourstate_eco) || status=1; \
	exit $$status
