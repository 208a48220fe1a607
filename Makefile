# ----------------------------------------------------------------------------
# Makefile: implementation flow and checks of rapla_asm
# ----------------------------------------------------------------------------

SHELL          := /usr/bin/env bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := place

FLOW_HOME      ?= /opt/orfs/flow
OPENROAD       ?= openroad
NUM_CORES      ?= 8

# ---------------------------------------------------------------- grades
# make GRADE=1ghz STAGE (or make 1ghz-STAGE) builds the 1.0 GHz speed grade
# from flow/config_1ghz.mk in its own folder, GRADE_WORK; without GRADE the
# 900 MHz block of release 1.0 is built in build/flow.
GRADE          ?=
ifeq ($(GRADE),)
  WORK_HOME    := build/flow
  FLOW_CONFIG  := flow/config.mk
  GRADE_INPUTS :=
else
  GRADE_WORK   ?= build/flow_$(GRADE)
  WORK_HOME    := $(GRADE_WORK)
  FLOW_CONFIG  := flow/config_$(GRADE).mk
  GRADE_INPUTS  = $(FLOW_CONFIG) constraints/rapla_asm_$(GRADE)_func.sdc
  GRADE_PLACE   = flow/scripts/slvt_place.tcl flow/scripts/slvt_swap.tcl
  GRADE_CTS     = flow/scripts/cts_gates.tcl flow/scripts/cts_post_1ghz.tcl flow/scripts/clock_split.tcl
endif
RESULTS        := $(WORK_HOME)/results/asap7/rapla_asm/base
LOGS           := $(WORK_HOME)/logs/asap7/rapla_asm/base
REPORTS        := $(WORK_HOME)/reports/asap7/rapla_asm/base
STAMPS         := $(WORK_HOME)/stamps

# The platform assigns DONT_USE_CELLS outright, so the list goes on the
# command line. DFFHQx4 has no scan twin; the x1p and xp cells are the
# platform's own bar.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ORFS's targets given together run one after another (-j1), also under a
# make -jN of the user's or make signoff's -j2, whose job slots would
# otherwise start a step before the one it reads has written its output.
ORFS            = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) \
                  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
                  $(ORFS_ARGS)

RTL_FILES      ?= $(sort $(wildcard rtl/*.v))
ifneq ($(origin VERILOG_FILES), undefined)
  RTL_FILES     = $(VERILOG_FILES)
  ORFS_ARGS    += VERILOG_FILES="$(VERILOG_FILES)"
endif

-include mk/*.mk

# ---------------------------------------------------------------- stage inputs
# A stage runs again when the content of its inputs or of the stage before it
# changed, never for a date: build/ may be older or newer than the checkout.
# Variables given on make's command line are part of the key too, so a
# database built by "make route NUM_CORES=8" is built again by "make route".
FLOW_COMMON     = flow/config.mk flow/scripts/setup.tcl $(GRADE_INPUTS)
SYNTH_INPUTS    = $(FLOW_COMMON) $(RTL_FILES) flow/scripts/synth.tcl flow/scripts/scan_swap.tcl \
                  constraints/rapla_asm_func.sdc
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/scripts/floorplan.tcl flow/scripts/macro_place.tcl \
                  flow/scripts/tapcell.tcl flow/scripts/pdn.tcl flow/scripts/supply.tcl flow/scripts/pdn_pins.tcl
GLOBAL_INPUTS  = $(FLOW_COMMON) flow/scripts/io_place.tcl flow/scripts/global_place_post.tcl \
                  flow/scripts/spare_cells.tcl flow/scripts/scan_stitch.tcl $(TIE_RECORD)
PLACE_INPUTS   = $(FLOW_COMMON) flow/scripts/detail_place_post.tcl $(GRADE_PLACE)
CTS_INPUTS     = $(FLOW_COMMON) flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/scan_order.tcl \
                  flow/scripts/cts_sram.tcl flow/scripts/cts_arrivals.tcl $(GRADE_CTS)
ROUTE_INPUTS   = $(FLOW_COMMON)
ECO_INPUTS     = $(FLOW_COMMON) flow/scripts/eco.tcl flow/scripts/cts_arrivals.tcl flow/scripts/slvt_swap.tcl
HOLD_INPUTS    = $(FLOW_COMMON) flow/scripts/hold.tcl flow/scripts/eco_common.tcl flow/scripts/cts_arrivals.tcl \
                  flow/scripts/eco_route.tcl scripts/eco_splice.py mk/eco_route.mk
SLEW_INPUTS    = $(FLOW_COMMON) flow/scripts/slew_eco.tcl flow/scripts/slvt_swap.tcl
FINAL_INPUTS   = $(FLOW_COMMON) flow/scripts/final_report_pre.tcl

TOOL_VERSIONS  := $(shell { yosys -V; $(OPENROAD) -version; } 2>/dev/null | tr -d '\n')

# A trial folder (GRADE_WORK) keeps the keys of the grade's own folder, so
# that stages copied from there are kept.
ifeq ($(GRADE),)
  KEY_ORFS      = $(ORFS)
else
  KEY_ORFS      = $(subst WORK_HOME=$(WORK_HOME) ,WORK_HOME=build/flow_$(GRADE) ,$(ORFS))
endif

# stage_hash STAGE,PREVIOUS,INPUTS[,SETTINGS]: SETTINGS names make variables
# of the stage's own commands, such as the grade's ECO rounds
stage_hash = $(shell { echo "$(TOOL_VERSIONS) $(KEY_ORFS) $(filter-out GRADE_WORK=%,$(MAKEOVERRIDES))$(if $(4), $(4))"; \
               cat $(STAMPS)/$(2) 2>/dev/null; sha256sum $(3); } | sha256sum | cut -c1-32)

# run_stage STAGE,PREVIOUS,INPUTS,OUTPUT,ORFS_TARGETS[,COMMAND_BEFORE[,SETTINGS]]
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$(call stage_hash,$(1),$(2),$(3),$(7)); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept $(4)"; \
	else \
	  rm -f $(STAMPS)/$(1) && \
	  $(if $(6),$(6) && )$(STAGE_LOCK) $(ORFS) $(5) && \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# ---------------------------------------------------------------- flow stages
.PHONY: synth floorplan global_place place cts grt route eco hold slew final

synth:
	$(call run_stage,synth,,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,do-floorplan)

global_place: floorplan
	$(call run_stage,global_place,floorplan,$(GLOBAL_INPUTS),$(RESULTS)/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global_place
	$(call run_stage,place,global_place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,do-cts)

# A grade stops after global routing (make GRADE=1ghz grt) for judging. The
# 900 MHz build keeps its single route stage, and with it the stage keys of
# release 1.0.
grt: cts
	$(call run_stage,grt,cts,$(ROUTE_INPUTS),$(RESULTS)/5_1_grt.odb,do-5_1_grt)

# A detailed route takes about 30 GB, so the routes of the 900 MHz block
# and of the speed grade take ROUTE_LOCK in turn when make signoff builds
# them side by side. The lock is not part of the stage key.
ROUTE_LOCK     := build/route.lock
route: private STAGE_LOCK = mkdir -p $(dir $(ROUTE_LOCK)) && flock $(ROUTE_LOCK)

ifeq ($(GRADE),)
route: cts
	$(call run_stage,route,cts,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,do-route)
else
route: grt
	$(call run_stage,route,grt,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
endif

# The ECO reads the router's own database (5_3_fillcell.odb), repairs it
# by threshold swaps in rounds 0 to ECO_ROUNDS, and writes 5_4_eco.odb.
# Each round lists the cells of each failing endpoint's worst path, so a
# swap can bring up the next path of the same endpoint. The grade takes
# eight: on trial a4e's routed database, rounds 2 to 8 gave -4.8, -4.6,
# -3.4, +2.0, +3.2, +3.8 and +3.8 ps, each applying the 5 to 11 swaps of
# the round before. The rounds are part of the ECO stage key.
ECO_ROUNDS     := $(if $(GRADE),8,2)
ECO_SETTINGS    = ECO_ROUNDS=$(ECO_ROUNDS)
ECO_RUN         = RUN_SCRIPT=flow/scripts/eco.tcl
eco: route
	$(call run_stage,eco,route,$(ECO_INPUTS),$(RESULTS)/5_4_eco.odb,$(ECO_RUN) ECO_ROUND=$(ECO_ROUNDS) RUN_LOG_NAME_STEM=5_4_eco_$(ECO_ROUNDS) run,for round in $$(seq 0 $$(($(ECO_ROUNDS) - 1))); do $(ORFS) $(ECO_RUN) ECO_ROUND=$$round RUN_LOG_NAME_STEM=5_4_eco_$$round run || exit 1; done,$(ECO_SETTINGS))

# Scan inputs whose hold slack lies under HOLD_SCAN_MARGIN ps after the
# swaps get a delay cell on their own branch. make eco-route routes the
# changed nets with every other wire held, and the fill step puts spacers
# back, extracts and fails on a scan input still under 0 ps.
HOLD_SCAN_MARGIN := 5
HOLD_WORK       = $(LOGS)/hold
HOLD_RUN        = RUN_SCRIPT=flow/scripts/hold.tcl HOLD_WORK=$(HOLD_WORK) HOLD_SCAN_MARGIN=$(HOLD_SCAN_MARGIN)
HOLD_ROUTE      = $(MAKE) --no-print-directory eco-route ECO_ROUTE_ODB=$(HOLD_WORK)/hold_placed.odb \
                  ECO_ROUTE_NETS=$(HOLD_WORK)/hold_nets.txt ECO_ROUTE_REF=$(RESULTS)/5_4_eco.odb \
                  ECO_ROUTE_WORK=$(HOLD_WORK)/route ECO_ROUTE_OUT=$(RESULTS)/5_5_hold_routed.odb
hold: eco
	$(call run_stage,hold,eco,$(HOLD_INPUTS),$(RESULTS)/5_5_hold.odb,$(HOLD_RUN) HOLD_STEP=fill RUN_LOG_NAME_STEM=5_5_hold_fill run,rm -rf $(HOLD_WORK) && $(ORFS) $(HOLD_RUN) HOLD_STEP=insert RUN_LOG_NAME_STEM=5_5_hold_insert run && $(HOLD_ROUTE))

# The speed grade's slew stage swaps to SLVT the driver of each input pin
# over SLEW_TARGET ps of slew in the hold stage's extraction, and fails while
# a pin is over its library limit (flow/scripts/slew_eco.tcl). The 900 MHz
# revisions have no such stage.
SLEW_TARGET     := 300
SLEW_HOLD_GUARD := 20
SLEW_SETTINGS    = SLEW_TARGET=$(SLEW_TARGET) SLEW_HOLD_GUARD=$(SLEW_HOLD_GUARD)
SLEW_RUN         = RUN_SCRIPT=flow/scripts/slew_eco.tcl $(SLEW_SETTINGS) SLEW_SPEF=$(HOLD_WORK)/hold.spef
slew: hold
	$(call run_stage,slew,hold,$(SLEW_INPUTS),$(RESULTS)/5_6_slew.odb,$(SLEW_RUN) RUN_LOG_NAME_STEM=5_6_slew run,,$(SLEW_SETTINGS))

# The platform has no metal fill, so ORFS's fill step would only copy
# 5_route.odb to 6_1_fill.odb; the database of the hold stage (of the slew
# stage in the speed grade) takes that place, and the final report writes
# 6_final.* from it.
FINAL_AFTER     = $(if $(GRADE),slew,hold)
FINAL_FROM      = $(if $(GRADE),5_6_slew,5_5_hold)
final: $(FINAL_AFTER)
	$(call run_stage,final,$(FINAL_AFTER),$(FINAL_INPUTS),$(RESULTS)/6_final.odb,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,cp $(RESULTS)/$(FINAL_FROM).odb $(RESULTS)/6_1_fill.odb)

# ---------------------------------------------------------------- speed grade
# make 1ghz-STAGE is make GRADE=1ghz STAGE. Its SDCs are made from the
# 900 MHz ones, and make sdc-check fails when a committed copy is stale.
.PHONY: sdc-1ghz sdc-check
1ghz-%:
	$(MAKE) --no-print-directory GRADE=1ghz $*

grade_sdcs = for mode in func shift; do \
  python3 scripts/grade_sdc.py constraints/rapla_asm_$$mode.sdc 1000 constraints/rapla_asm_1ghz_$$mode.sdc $(1) || exit 1; \
done

sdc-1ghz:
	$(call grade_sdcs)

sdc-check:
	$(call grade_sdcs,--check)

# Setup budget of the 900 MHz base at the grade's period: each path class's
# worst path split into its parts (scripts/budget_table.py)
BUDGET_ODB     ?= 6_final.odb
BUDGET_SPEF    ?= $(RESULTS)/6_final.spef
BUDGET_SDC     ?= constraints/rapla_asm_1ghz_func.sdc
BUDGET_OUT     ?= build/budget/$(basename $(notdir $(BUDGET_SDC)))
BUDGET_SWAP    ?=
.PHONY: budget budget-selftest
budget:
	$(ORFS) RUN_SCRIPT=flow/scripts/budget.tcl RUN_LOG_NAME_STEM=budget_$(notdir $(BUDGET_OUT)) BUDGET_ODB=$(BUDGET_ODB) \
	  BUDGET_SPEF=$(BUDGET_SPEF) BUDGET_SDC=$(BUDGET_SDC) BUDGET_OUT=$(BUDGET_OUT) BUDGET_WINDOW=100 \
	  BUDGET_SWAP=$(BUDGET_SWAP) run
	python3 scripts/budget_table.py $(BUDGET_OUT) | tee $(BUDGET_OUT)/table.txt

# The table's parser on copies of the reports with one fault each
budget-selftest:
	python3 scripts/budget_table.py $(BUDGET_OUT) --selftest

# ---------------------------------------------------------------- checks
.PHONY: ci-flow ci-check check-floorplan signoff-early

# Flow through global placement, then the constraint and floorplan checks
ci-flow: global_place
	$(MAKE) --no-print-directory ci-check check-floorplan

ci-check:
	for mode in func shift; do \
	  $(ORFS) RUN_SCRIPT=flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode \
	    CHECK_MODE=$$mode run || exit 1; \
	done
	LC_ALL=C comm -12 $(LOGS)/ci_check_func.unconstrained $(LOGS)/ci_check_shift.unconstrained \
	  > $(LOGS)/ci_check.unconstrained
	@if [ -s $(LOGS)/ci_check.unconstrained ]; then \
	  echo "FAIL endpoints that no mode constrains:"; head -50 $(LOGS)/ci_check.unconstrained; exit 1; \
	fi
	@echo "ci_check: every endpoint is constrained in some mode"

# CHECK_ODB=FILE checks another placed database
check-floorplan:
	$(ORFS) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# Sign-off's constraint and tap checks on the globally placed database
signoff-early: global_place
	signoff run signoff/rapla_asm.toml --early $(RESULTS)/3_3_place_gp.odb

# Each stage's key against its stamp, without running anything
STAGE_LIST := synth:-:SYNTH floorplan:synth:FLOORPLAN global_place:floorplan:GLOBAL \
              place:global_place:PLACE cts:place:CTS $(if $(GRADE),grt:cts:ROUTE route:grt:ROUTE,route:cts:ROUTE) \
              eco:route:ECO hold:eco:HOLD $(if $(GRADE),slew:hold:SLEW final:slew:FINAL,final:hold:FINAL)
stage_field = $(word $(2),$(subst :, ,$(1)))
.PHONY: stage-keys
stage-keys:
	@$(foreach stage,$(STAGE_LIST),echo "$(call stage_field,$(stage),1) \
	  $(call stage_hash,$(call stage_field,$(stage),1),$(subst -,,$(call stage_field,$(stage),2)),$($(call stage_field,$(stage),3)_INPUTS),$($(call stage_field,$(stage),3)_SETTINGS)) \
	  $$(cat $(STAMPS)/$(call stage_field,$(stage),1) 2>/dev/null)";)

# ---------------------------------------------------------------- housekeeping
.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports \
	  $(WORK_HOME)/objects $(STAMPS)
