# ----------------------------------------------------------------------------
# fourstate.mk: four-state reset check in Icarus Verilog
# ----------------------------------------------------------------------------
# make fourstate runs the bench on the RTL. make fourstate-selftest also
# runs it on copies of the RTL with one reset removed, each of which must
# fail and name its port.

FLOW_HOME          ?= /opt/orfs/flow
IVERILOG           ?= iverilog
VVP                ?= vvp

FOURSTATE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FOURSTATE_BUILD    := $(FOURSTATE_ROOT)/build/fourstate
FOURSTATE_KIT      := $(FLOW_HOME)/platforms/asap7/verilog
FOURSTATE_BENCH    := $(sort $(wildcard $(FOURSTATE_ROOT)/tests/fourstate/rapla_*.sv))
FOURSTATE_RTL      := $(sort $(wildcard $(FOURSTATE_ROOT)/rtl/*.v))
FOURSTATE_LIMIT    := 120

# FOURSTATE_KIT_OR=1 keeps the kit's OR write (see below) to show its effect
FOURSTATE_KIT_OR   ?= 0
ifeq ($(FOURSTATE_KIT_OR),1)
  FOURSTATE_KIT_DIR := $(FOURSTATE_BUILD)/kit_or
else
  FOURSTATE_KIT_DIR := $(FOURSTATE_BUILD)/kit
endif
FOURSTATE_MODELS   := $(FOURSTATE_ROOT)/tb/models/fakeram7_64x256.v \
                      $(FOURSTATE_KIT_DIR)/fakeram_256x64.v \
                      $(FOURSTATE_KIT_DIR)/fakeram7_256x32.v

.PHONY: fourstate fourstate-selftest

# ----------------------------------------------------------------------------
# Kit macro models
# ----------------------------------------------------------------------------
# The copies are made in the build folder from the platform files. Icarus
# rejects their edge path "(posedge clk *> rd_out)", so that line is
# dropped. Their write ORs the data into the stored word, which leaves every
# zero bit of a word written over unknown power-up contents unknown, and
# keys read back from the run buffers then make the merge tree's valid
# unknown. The macros overwrite, as does the project's own staging model,
# so the copies overwrite too. Each edit must change exactly one line.

FOURSTATE_PATH_EDIT  := -e '/(posedge clk \*> rd_out)/d'
FOURSTATE_WRITE_EDIT := -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/'

$(FOURSTATE_BUILD)/kit/%.v: $(FOURSTATE_KIT)/%.v
	@mkdir -p $(dir $@)
	sed $(FOURSTATE_PATH_EDIT) $(FOURSTATE_WRITE_EDIT) $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^[<>]')" -eq 3 || { echo "fourstate: kit model $< not as expected"; exit 1; }
	@mv $@.tmp $@

$(FOURSTATE_BUILD)/kit_or/%.v: $(FOURSTATE_KIT)/%.v
	@mkdir -p $(dir $@)
	sed $(FOURSTATE_PATH_EDIT) $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^[<>]')" -eq 1 || { echo "fourstate: kit model $< not as expected"; exit 1; }
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Every build runs twice. The plain run leaves the synchronized resets
# unknown until the synchronizers have taken the pin, and the early run
# holds them high over those edges (+early_reset), so that a register
# without reset cannot pick up a known value from the else branch of its
# reset statement.

FOURSTATE_VARIANTS := plain early
fourstate_args_plain :=
fourstate_args_early := +early_reset

# fourstate_sim NAME,RTL_FILES: leaves the exit status of each run in
# NAME/VARIANT.status and its output in NAME/VARIANT.log
define fourstate_sim
	@mkdir -p $(FOURSTATE_BUILD)/$(1)
	@$(IVERILOG) -g2012 -s rapla_fourstate_tb -o $(FOURSTATE_BUILD)/$(1)/sim.vvp \
	  $(FOURSTATE_BENCH) $(2) $(FOURSTATE_MODELS) > $(FOURSTATE_BUILD)/$(1)/build.log 2>&1 \
	  || { cat $(FOURSTATE_BUILD)/$(1)/build.log; echo "fourstate $(1): FAIL, compile error"; exit 1; }
	@for variant in $(FOURSTATE_VARIANTS); do \
	  case $$variant in plain) args="$(fourstate_args_plain)" ;; early) args="$(fourstate_args_early)" ;; esac; \
	  status=0; \
	  timeout $(FOURSTATE_LIMIT) $(VVP) -n $(FOURSTATE_BUILD)/$(1)/sim.vvp $$args \
	    > $(FOURSTATE_BUILD)/$(1)/$$variant.log 2>&1 || status=$$?; \
	  echo $$status > $(FOURSTATE_BUILD)/$(1)/$$variant.status; \
	done
endef

# A run passes only with exit status 0, the PASS line, no FAIL line and no
# macro warning of an unknown address or write enable. Status 124 is the
# wall-clock limit.
fourstate_passed = [ "$$(cat $(FOURSTATE_BUILD)/$(1)/$(2).status)" = 0 ] \
	&& grep -q '^fourstate: PASS' $(FOURSTATE_BUILD)/$(1)/$(2).log \
	&& ! grep -q -e '^FAIL' -e 'warning: ce_in' $(FOURSTATE_BUILD)/$(1)/$(2).log

fourstate: $(FOURSTATE_MODELS)
	$(call fourstate_sim,rtl,$(FOURSTATE_RTL))
	@grep -e '^fourstate:' -e '^FAIL' -e 'warning: ce_in' $(FOURSTATE_BUILD)/rtl/plain.log | head -60 || true
	@failed=0; \
	for variant in $(FOURSTATE_VARIANTS); do \
	  log=$(FOURSTATE_BUILD)/rtl/$$variant.log; \
	  if $(call fourstate_passed,rtl,$$variant); then \
	    echo "fourstate $$variant: RTL passes, log in $$log"; \
	  else \
	    grep -e '^FAIL' -e 'warning: ce_in' $$log | head -20; \
	    status=$$(cat $(FOURSTATE_BUILD)/rtl/$$variant.status); \
	    [ "$$status" = 124 ] && status="124, wall-clock limit of $(FOURSTATE_LIMIT) s"; \
	    echo "fourstate $$variant: RTL FAILS (status $$status), log in $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each bad copy removes the reset of one control register, written to the
# build folder by sed. It is caught when a run fails and names its port.
#   reset_core: sts_head_valid in the top, seen on sts_valid
#   reset_ring: out_valid in the ring station, seen on ring_out_valid (the
#               plain run misses it, the early run catches it)

FOURSTATE_BAD_NAMES := reset_core reset_ring

fourstate_file_reset_core := rapla_asm.v
fourstate_line_reset_core := sts_head_valid <= 1'b0;
fourstate_port_reset_core := sts_valid
fourstate_file_reset_ring := rapla_ring_station.v
fourstate_line_reset_ring := out_valid <= 1'b0;
fourstate_port_reset_ring := ring_out_valid

fourstate-selftest: fourstate $(FOURSTATE_BAD_NAMES:%=fourstate-bad-%)
	@echo "fourstate-selftest: PASS, the RTL passes and every bad copy fails"

.PHONY: $(FOURSTATE_BAD_NAMES:%=fourstate-bad-%)

$(FOURSTATE_BAD_NAMES:%=fourstate-bad-%): fourstate-bad-%: $(FOURSTATE_MODELS)
	@mkdir -p $(FOURSTATE_BUILD)/bad_$*
	@sed "/^ *$(fourstate_line_$*)\$$/d" $(FOURSTATE_ROOT)/rtl/$(fourstate_file_$*) \
	  > $(FOURSTATE_BUILD)/bad_$*/$(fourstate_file_$*)
	@test "$$(diff $(FOURSTATE_ROOT)/rtl/$(fourstate_file_$*) $(FOURSTATE_BUILD)/bad_$*/$(fourstate_file_$*) \
	  | grep -c '^<')" -eq 1 || { echo "fourstate bad_$*: the edit did not remove exactly one line"; exit 1; }
	$(call fourstate_sim,bad_$*,$(filter-out %/$(fourstate_file_$*),$(FOURSTATE_RTL)) \
	  $(FOURSTATE_BUILD)/bad_$*/$(fourstate_file_$*))
	@caught=0; \
	for variant in $(FOURSTATE_VARIANTS); do \
	  log=$(FOURSTATE_BUILD)/bad_$*/$$variant.log; \
	  if $(call fourstate_passed,bad_$*,$$variant); then \
	    echo "fourstate bad_$* $$variant: passes"; \
	  elif grep -q '^FAIL fourstate: port $(fourstate_port_$*) ' $$log; then \
	    echo "fourstate bad_$* $$variant: caught, $$(grep -m1 '^FAIL fourstate: port' $$log)"; \
	    caught=1; \
	  else \
	    grep -e '^FAIL' $$log | head -5; \
	    echo "fourstate bad_$* $$variant: fails without naming $(fourstate_port_$*), log in $$log"; \
	  fi; \
	done; \
	if [ $$caught = 0 ]; then \
	  echo "fourstate bad_$*: NOT caught"; \
	  exit 1; \
	fi
