# ----------------------------------------------------------------------------
# signoff.mk: whole sign-off runs of every level
# ----------------------------------------------------------------------------
# make signoff rebuilds every stage whose inputs changed and signs off every
# level: the 900 MHz base, its ECO revision on all layers (eco-layout) and
# in metal and via masks only (eco-metal-layout), and the 1.0 GHz speed
# grade. The base built here is compared with release 1.0's mask record
# (base-record), and both ECO builds start from release 1.0's tape-out
# database (base-tapeout). The speed grade is built beside the 900 MHz levels, its log in
# build/signoff_1ghz.log, and the two detailed routes take turns (ROUTE_LOCK
# in the Makefile). Once the base is final, the two ECO builds are made side
# by side. Each level then gets the sign-off command and the project's own
# checks of what the command does not measure. Every step runs; the target
# fails if any did. It takes hours and runs outside CI.
#
# make signoff-900 does the 900 MHz levels alone, make 1ghz-signoff the
# speed grade alone.

SIGNOFF_CORES ?= 8
ECO_FINAL     := build/flow/results/asap7/rapla_asm/eco
ECO_METAL_FINAL := build/flow/results/asap7/rapla_asm/eco_metal

.PHONY: signoff signoff-900 signoff-eco-builds signoff-own signoff-own-eco signoff-own-eco-metal

ifeq ($(GRADE),)
signoff:
	@mkdir -p build; status=0; \
	echo "signoff: the speed grade is built beside the 900 MHz levels, log in build/signoff_1ghz.log"; \
	$(MAKE) --no-print-directory GRADE=1ghz signoff > build/signoff_1ghz.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory signoff-900 || status=1; \
	if wait $$grade; then \
	  echo "signoff: the speed grade's steps all ran and passed"; \
	else \
	  status=1; echo "signoff: a step of the speed grade failed, log in build/signoff_1ghz.log"; \
	fi; \
	grep '^SIGNOFF ' build/signoff_1ghz.log || true; \
	exit $$status

signoff-900: final
	@status=0; \
	$(MAKE) --no-print-directory base-record || status=1; \
	$(MAKE) --no-print-directory base-tapeout || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-eco-builds || status=1; \
	signoff run signoff/rapla_asm.toml --record -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/rapla_asm_eco.toml --record -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/rapla_asm_eco_metal.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory signoff-own-eco || status=1; \
	$(MAKE) --no-print-directory signoff-own-eco-metal || status=1; \
	exit $$status

# The two ECO builds of the final base, side by side under make -j2
signoff-eco-builds: eco-layout eco-metal-layout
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

# The same checks on the metal-only build of the ECO revision
signoff-own-eco-metal: eco-rtl
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(ECO_METAL_FINAL)/6_final.odb || status=1; \
	{ $(MAKE) --no-print-directory scan-netlist SCAN_ODB=$(ECO_METAL_FINAL)/6_final.odb SCAN_BUILD=build/scan_eco_metal && \
	  $(MAKE) --no-print-directory scan-shift-selftest NETLIST=build/scan_eco_metal/6_final.v \
	    SCAN_BUILD=build/scan_eco_metal; } || status=1; \
	$(MAKE) --no-print-directory fourstate-selftest FOURSTATE_RTL="$(sort $(wildcard build/eco/rtl/*.v))" \
	  FOURSTATE_BUILD=$(abspath build/fourstate_eco_metal) || status=1; \
	exit $$status
