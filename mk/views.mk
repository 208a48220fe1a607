# ----------------------------------------------------------------------------
# views.mk: hand-off views of the base and ECO revisions
# ----------------------------------------------------------------------------
# make views builds the base, the ECO revision and its metal-only build,
# make views-base, views-eco or views-eco_metal one, and
# make views-1ghz the speed grade's base from its own SDC.
# VIEWS_RESULTS holds a folder of results for each revision, and VIEWS_BUILD
# takes the views. Each run starts from an empty revision folder.

VIEWS_VARIANTS := base eco eco_metal
VIEWS_CORNERS  := SS TT FF
VIEWS_RESULTS  ?= build/flow/results/asap7/rapla_asm
VIEWS_BUILD    ?= build/views
VIEWS_THREADS  ?= 2
VIEWS_CONFIG   ?= flow/config.mk
VIEWS_FUNC_SDC ?= constraints/rapla_asm_func.sdc
VIEWS_SHIFT_SDC ?= constraints/rapla_asm_shift.sdc

views_results   = $(VIEWS_RESULTS)/$*
views_out       = $(VIEWS_BUILD)/$*
views_work      = $(VIEWS_BUILD)/$*/work
views_model_sdc = $(views_work)/rapla_asm_func_model.sdc
views_session   = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# ORFS variables that name each corner's libraries, macros included
views_libraries_SS := SLOW_LIB_FILES
views_libraries_TT := TC_NLDM_LIB_FILES MACRO_LIBS
views_libraries_FF := FAST_LIB_FILES

# Plain make, not $(MAKE): make -n runs every line that names $(MAKE), and
# ORFS needs none of the flags given here.
views_orfs_print = env MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(VIEWS_CONFIG) WORK_HOME=$(VIEWS_BUILD)/orfs \
                   $(addprefix print-,$(1)) | sed -n 's/^[A-Z_]*: //p' | xargs

# views_step STEP,COMMAND: the command with its output in the step's log
views_step = start=$$(date +%s); \
  if ! { $(2); } > $(views_work)/$(1).log 2>&1 || grep -q '^\[ERROR' $(views_work)/$(1).log; then \
    tail -n 20 $(views_work)/$(1).log; \
    echo "views-$*: $(1) FAILED, log in $(views_work)/$(1).log"; exit 1; \
  fi; \
  echo "views-$*: $(1) done in $$(( $$(date +%s) - start )) s"

.PHONY: views $(VIEWS_VARIANTS:%=views-%) $(VIEWS_VARIANTS:%=views-database-%) views-check-selftest

# Every database is looked for before the first revision is built
views: $(VIEWS_VARIANTS:%=views-database-%) $(VIEWS_VARIANTS:%=views-%)

$(VIEWS_VARIANTS:%=views-database-%): views-database-%:
	@for file in 6_final.odb 6_final.gds; do \
	  if [ ! -s $(views_results)/$$file ]; then \
	    echo "views-$*: FAIL, $(views_results)/$$file does not exist; build the $* revision to its GDS first"; \
	    exit 1; \
	  fi; \
	done

$(VIEWS_VARIANTS:%=views-%): views-%: views-database-%
	@rm -rf $(views_out) && mkdir -p $(views_work)

# Libraries and extraction rules as the flow names them
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_orfs_print,$(views_libraries_$(corner))) \
	  > $(views_work)/libraries_$(corner).txt &&) \
	  $(call views_orfs_print,RCX_RULES) > $(views_work)/rcx_rules.txt
	@for list in $(VIEWS_CORNERS:%=$(views_work)/libraries_%.txt) $(views_work)/rcx_rules.txt; do \
	  [ -n "$$(cat $$list)" ] || { echo "views-$*: FAIL, ORFS gave no files for $$list"; exit 1; }; \
	  for file in $$(cat $$list); do \
	    [ -f $$file ] || { echo "views-$*: FAIL, $$file of $$list does not exist"; exit 1; }; \
	  done; \
	done

# Mode constraints as they are, and the model's without driving cells,
# which write_timing_model would count into every arc
	@cp $(VIEWS_FUNC_SDC) $(views_out)/rapla_asm_func.sdc
	@cp $(VIEWS_SHIFT_SDC) $(views_out)/rapla_asm_shift.sdc
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(VIEWS_FUNC_SDC) > $(views_model_sdc)
	@if grep -n set_driving_cell $(views_model_sdc); then \
	  echo "views-$*: FAIL, $(views_model_sdc) still sets a driving cell"; exit 1; \
	fi

	@$(call views_step,gds,cp $(views_results)/6_final.gds $(views_out)/rapla_asm.gds)
	@$(call views_step,abstract,VIEWS_ODB=$(views_results)/6_final.odb \
	  VIEWS_LEF=$(views_out)/rapla_asm.lef VIEWS_NETLIST=$(views_out)/rapla_asm.v \
	  $(views_session) flow/scripts/views_abstract.tcl)

# ASAP7 has one set of extraction rules, so every corner gets the same SPEF
	@$(call views_step,spef,VIEWS_ODB=$(views_results)/6_final.odb \
	  VIEWS_RCX_RULES=$$(cat $(views_work)/rcx_rules.txt) VIEWS_SPEF=$(views_out)/rapla_asm_SS.spef \
	  $(views_session) flow/scripts/views_spef.tcl \
	  && cp $(views_out)/rapla_asm_SS.spef $(views_out)/rapla_asm_TT.spef \
	  && cp $(views_out)/rapla_asm_SS.spef $(views_out)/rapla_asm_FF.spef)

# One session a corner. FLOW_SCAN_FREE would free the test pins that
# the mission mode holds.
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_step,liberty_$(corner),env -u FLOW_SCAN_FREE \
	  VIEWS_CORNER=$(corner) VIEWS_LIBRARIES="$$(cat $(views_work)/libraries_$(corner).txt)" \
	  VIEWS_ODB=$(views_results)/6_final.odb VIEWS_SPEF=$(views_out)/rapla_asm_$(corner).spef \
	  VIEWS_SDC=$(views_model_sdc) VIEWS_LIBERTY=$(views_out)/rapla_asm_$(corner).lib \
	  VIEWS_ARRIVALS=$(views_work)/clock_arrival_$(corner).txt \
	  $(views_session) flow/scripts/views_liberty.tcl) &&) true

	@cat $(VIEWS_CORNERS:%=$(views_work)/clock_arrival_%.txt)
	@python3 scripts/views_check.py $(views_out) --gds $(views_results)/6_final.gds --func-sdc $(VIEWS_FUNC_SDC) \
	  --shift-sdc $(VIEWS_SHIFT_SDC)

.PHONY: views-1ghz
views-1ghz:
	$(MAKE) --no-print-directory views-base VIEWS_RESULTS=build/flow_1ghz/results/asap7/rapla_asm \
	  VIEWS_BUILD=build/views_1ghz VIEWS_CONFIG=flow/config_1ghz.mk VIEWS_FUNC_SDC=constraints/rapla_asm_1ghz_func.sdc \
	  VIEWS_SHIFT_SDC=constraints/rapla_asm_1ghz_shift.sdc

# ---------------------------------------------------------------- self-test
# Each fault damages one view of a built revision (VIEWS_SELFTEST) in a
# scratch copy, and the check must fail with the message given.

VIEWS_SELFTEST     ?= base
VIEWS_FAULTS       := lef_empty lef_direction liberty_port liberty_clock liberty_corner netlist_filler

views_fault_lef_empty       := rapla_asm.lef
views_edit_lef_empty        := : >
views_says_lef_empty        := rapla_asm.lef: empty

views_fault_lef_direction   := rapla_asm.lef
views_edit_lef_direction    := sed -i '0,/DIRECTION OUTPUT/s//DIRECTION INPUT/'
views_says_lef_direction    := lef: axi_araddr[0] is input, the netlist has output

views_fault_liberty_port    := rapla_asm_TT.lib
views_edit_liberty_port     := sed -i 's/pin("upd_valid")/pin("upd_valid_renamed")/'
views_says_liberty_port     := rapla_asm_TT.lib: 1 ports missing: upd_valid

views_fault_liberty_clock   := rapla_asm_FF.lib
views_edit_liberty_clock    := sed -i '/clock : true;/d'
views_says_liberty_clock    := rapla_asm_FF.lib: clk is not a clock pin

views_fault_liberty_corner  := rapla_asm_FF.lib
views_edit_liberty_corner   := sed -i 's/nom_voltage *: *0.77/nom_voltage : 0.63/'
views_says_liberty_corner   := rapla_asm_FF.lib: nom_voltage 0.63

views_fault_netlist_filler  := rapla_asm.v
views_edit_netlist_filler   := sed -i 's/^endmodule/ FILLER_ASAP7_75t_L FILLER_selftest ();\nendmodule/'
views_says_netlist_filler   := netlist: 1 filler, tap or decap instances

views-check-selftest:
	@[ -d $(VIEWS_BUILD)/$(VIEWS_SELFTEST) ] || { echo "views-check-selftest: FAIL, build views-$(VIEWS_SELFTEST) first"; exit 1; }
	@python3 scripts/views_check.py $(VIEWS_BUILD)/$(VIEWS_SELFTEST) \
	  --gds $(VIEWS_RESULTS)/$(VIEWS_SELFTEST)/6_final.gds > /dev/null \
	  || { echo "views-check-selftest: FAIL, the views of $(VIEWS_SELFTEST) fail unharmed"; exit 1; }
	@$(foreach fault,$(VIEWS_FAULTS), \
	  scratch=$(VIEWS_BUILD)/selftest/$(fault); rm -rf $$scratch && mkdir -p $$scratch && \
	  for file in $(VIEWS_BUILD)/$(VIEWS_SELFTEST)/*.*; do ln -s $$(realpath $$file) $$scratch/; done && \
	  rm $$scratch/$(views_fault_$(fault)) && \
	  cp $(VIEWS_BUILD)/$(VIEWS_SELFTEST)/$(views_fault_$(fault)) $$scratch/ && \
	  $(views_edit_$(fault)) $$scratch/$(views_fault_$(fault)) \
	  || { echo "views-check-selftest: FAIL, the $(fault) fault could not be made"; exit 1; }; \
	  if python3 scripts/views_check.py $$scratch --gds $(VIEWS_RESULTS)/$(VIEWS_SELFTEST)/6_final.gds \
	       > $$scratch.log 2>&1; then \
	    echo "views-check-selftest: FAIL, the $(fault) fault passed"; exit 1; \
	  elif ! grep -qF 'FAIL $(views_says_$(fault))' $$scratch.log; then \
	    cat $$scratch.log; echo "views-check-selftest: FAIL, the $(fault) fault did not fail with '$(views_says_$(fault))'"; exit 1; \
	  else \
	    echo "views-check-selftest: the $(fault) fault fails: $$(grep -F 'FAIL $(views_says_$(fault))' $$scratch.log)"; \
	  fi; \
	  rm -rf $$scratch $$scratch.log;) true
	@echo "views-check-selftest: PASS, the views pass and every fault fails"

# ---------------------------------------------------------------- pin tables
# Pin and supply tables of the integration notes, from the final database
# of the run named in PIN_TABLE_RUN

PIN_TABLE_ODB ?= $(VIEWS_RESULTS)/base/6_final.odb
PIN_TABLE_RUN ?=

.PHONY: pin-table

pin-table:
	@[ -n "$(PIN_TABLE_RUN)" ] || { echo "pin-table: FAIL, name the run that built $(PIN_TABLE_ODB) in PIN_TABLE_RUN"; exit 1; }
	@[ -s $(PIN_TABLE_ODB) ] || { echo "pin-table: FAIL, $(PIN_TABLE_ODB) does not exist"; exit 1; }
	$(OPENROAD) -python scripts/pin_table.py $(PIN_TABLE_ODB) $(PIN_TABLE_RUN) doc/integration.rst
