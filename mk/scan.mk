# ----------------------------------------------------------------------------
# scan.mk: scan shift simulation of the final netlist
# ----------------------------------------------------------------------------
# make scan-shift checks every chain of NETLIST. The self-test runs the same
# check on copies of NETLIST with one fault each and passes only when every
# copy fails on the faulty chain, for the expected reason, and the netlist
# itself passes.

NETLIST          ?= build/flow/results/asap7/rapla_asm/base/6_final.v
SCAN_ODB         ?= build/flow/results/asap7/rapla_asm/base/6_final.odb
SCAN_BUILD       ?= build/scan
SCAN_CORES       ?= 6
SCAN_FAULT_CHAIN ?= 5
SCAN_SHIFT        = python3 scripts/scan_shift.py --build $(SCAN_BUILD) --jobs $(SCAN_CORES)

# A fault and the check that must catch it
SCAN_FAULTS      := cut:trace invert:trace enable:shift

.PHONY: scan-shift scan-shift-selftest scan-netlist

scan-shift:
	$(SCAN_SHIFT) NETLIST=$(NETLIST)

scan-shift-selftest:
	@mkdir -p $(SCAN_BUILD)
	$(SCAN_SHIFT) NETLIST=$(NETLIST)
	@for case in $(SCAN_FAULTS); do \
	  fault=$${case%%:*}; check=$${case##*:}; \
	  log=$(SCAN_BUILD)/selftest_$$fault.log; \
	  echo "$(SCAN_SHIFT) NETLIST=$(NETLIST) --mutate $$fault:$(SCAN_FAULT_CHAIN) > $$log"; \
	  if $(SCAN_SHIFT) NETLIST=$(NETLIST) --mutate $$fault:$(SCAN_FAULT_CHAIN) > $$log 2>&1; then \
	    echo "scan-shift-selftest: FAIL, the $$fault fault on chain $(SCAN_FAULT_CHAIN) passed"; exit 1; \
	  fi; \
	  failed=$$(grep -cE '^ +[0-9]+ .* FAIL' $$log); \
	  if ! grep -qE '^ +$(SCAN_FAULT_CHAIN) .* FAIL.*\b'$$check'\b' $$log || [ "$$failed" != 1 ]; then \
	    echo "scan-shift-selftest: FAIL, the $$fault fault was not reported as a $$check failure of chain $(SCAN_FAULT_CHAIN) alone:"; \
	    cat $$log; exit 1; \
	  fi; \
	  grep -E '^chain $(SCAN_FAULT_CHAIN): ' $$log; \
	  echo "scan-shift-selftest: the $$fault fault fails the $$check check of chain $(SCAN_FAULT_CHAIN)"; \
	done
	@echo "scan-shift-selftest: PASS"

# Netlist without fillers, taps and decaps from a database (SCAN_ODB)
scan-netlist:
	@mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_BUILD)/$(basename $(notdir $(SCAN_ODB))).v \
	  $(OPENROAD) -no_init -exit scripts/scan_shift_netlist.tcl
