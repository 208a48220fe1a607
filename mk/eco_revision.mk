# ----------------------------------------------------------------------------
# eco_revision.mk: ECO revision layout from the routed base
# ----------------------------------------------------------------------------
# The ECO revision is built on a copy of release 1.0's tape-out database
# (make base-tapeout), with the base synthesis of this checkout, which the
# flow rebuilds byte for byte, and no base stage runs again. Another base
# or work folder (a trial) is given by the ECO_BASE* and ECO_WORK_HOME
# variables.

ECO_VARIANT      ?= eco
ECO_WORK_HOME    ?= build/flow
ECO_RESULTS       = $(ECO_WORK_HOME)/results/asap7/rapla_asm/$(ECO_VARIANT)
ECO_LOGS          = $(ECO_WORK_HOME)/logs/asap7/rapla_asm/$(ECO_VARIANT)
ECO_STAMPS        = $(ECO_WORK_HOME)/stamps
ECO_WORK          = $(ECO_LOGS)/layout

ECO_BASE         ?= $(TAPEOUT_RESULTS)
ECO_BASE_ODB     ?= $(ECO_BASE)/6_final.odb
ECO_BASE_SYNTH   ?= $(ECO_WORK_HOME)/results/asap7/rapla_asm/base/1_2_yosys.v
ECO_BASE_SDC     ?= $(ECO_BASE)/6_final.sdc
ECO_COUNT_ODB    ?= $(ECO_RESULTS)/6_final.odb

ECO_CORES        ?= 4
ECO_FREE_GB      ?= 10
ECO_COUNT_MAX    ?= 200

ECO_ORFS          = $(ORFS) WORK_HOME=$(ECO_WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SYNTH_INPUTS  = $(FLOW_COMMON) flow/scripts/synth.tcl flow/scripts/scan_swap.tcl \
                    constraints/rapla_asm_func.sdc

ECO_ENV           = ECO_WORK=$(ECO_WORK) ECO_BASE_ODB=$(ECO_BASE_ODB) \
                    ECO_ROUTED_ODB=$(ECO_WORK)/route/eco_routed.odb ECO_FILL_ODB=$(ECO_RESULTS)/6_1_fill.odb

# eco_memory STEP: an OpenROAD session starts only with ECO_FREE_GB available
eco_memory = free=$$(free -g | awk '/^Mem:/ { print $$7 }'); \
  if [ "$$free" -lt $(ECO_FREE_GB) ]; then \
    echo "$(1): $$free GB available, $(ECO_FREE_GB) needed"; exit 1; \
  fi

# eco_timed STEP,COMMAND: the command's output in STEP.log, its time and
# memory in STEP.time and in eco_times.txt
eco_timed = echo "eco-layout: $(1)" && \
  if ! /usr/bin/time -v -o $(ECO_WORK)/$(1).time bash -o pipefail -c '$(2)' > $(ECO_WORK)/$(1).log 2>&1; then \
    tail -n 20 $(ECO_WORK)/$(1).log; echo "eco-layout: $(1) FAILED, log in $(ECO_WORK)/$(1).log"; exit 1; \
  fi && \
  printf '%-10s %s s, %s MB\n' $(1) \
    "$$(awk -F': ' '/Elapsed/ { n = split($$2, t, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + t[i]; print s }' $(ECO_WORK)/$(1).time)" \
    "$$(awk -F': ' '/Maximum resident/ { print int($$2 / 1024) }' $(ECO_WORK)/$(1).time)" \
    | tee -a $(ECO_WORK)/eco_times.txt

# eco_session STEP: one step of flow/scripts/eco_revision.tcl
eco_session = $(call eco_memory,$(1)) && \
  $(call eco_timed,$(1),$(ECO_ENV) ECO_STEP=$(1) $(ECO_ORFS) NUM_CORES=$(ECO_CORES) \
    RUN_SCRIPT=flow/scripts/eco_revision.tcl RUN_LOG_NAME_STEM=eco_$(1) run)

.PHONY: eco-synth eco-layout eco-count eco-selftest eco-timing

# ---------------------------------------------------------------- synthesis
# The patched RTL is listed when the recipe runs, since eco-rtl makes it.
eco-synth: eco-rtl
	@mkdir -p $(ECO_STAMPS)
	@files="$$(ls $(ECO_RTL_BUILD)/rtl/*.v | sort | xargs)"; \
	test -n "$$files" || { echo "eco-synth: no RTL in $(ECO_RTL_BUILD)/rtl"; exit 1; }; \
	hash=$$({ echo "$(TOOL_VERSIONS) $(ECO_ORFS) $$files"; sha256sum $(ECO_SYNTH_INPUTS) $$files; } \
	  | sha256sum | cut -c1-32); \
	if [ -f $(ECO_RESULTS)/1_2_yosys.v ] && [ "$$hash" = "$$(cat $(ECO_STAMPS)/eco_synth 2>/dev/null)" ]; then \
	  echo "eco-synth: inputs unchanged, kept $(ECO_RESULTS)/1_2_yosys.v"; \
	else \
	  rm -f $(ECO_STAMPS)/eco_synth && \
	  $(ECO_ORFS) NUM_CORES=$(ECO_CORES) VERILOG_FILES="$$files" do-yosys-canonicalize do-yosys do-1_synth && \
	  echo "$$hash" > $(ECO_STAMPS)/eco_synth; \
	fi

# ---------------------------------------------------------------- layout
eco-layout: eco-synth base-tapeout
	@for file in $(ECO_BASE_ODB) $(ECO_BASE_SYNTH) $(ECO_BASE_SDC); do \
	  test -s $$file || { echo "eco-layout: FAIL, $$file does not exist"; exit 1; }; \
	done
	@rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	@rm -f $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_*

# Changed cones into a copy of the base, new gates legalized, proof
	@$(call eco_session,netlist)
	@$(call eco_timed,plan,python3 scripts/eco_cones.py plan $(ECO_BASE_SYNTH) $(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_WORK)/base_netlist.txt $(ECO_WORK))
	@grep '^eco_cones: \(registers\|register\|next-state\|rare\|match\|proofs\)' $(ECO_WORK)/plan.log
	@$(call eco_session,edit)
	@grep '^ECO edit' $(ECO_WORK)/edit.log
	@$(call eco_timed,check,python3 scripts/eco_cones.py check $(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_WORK)/eco_netlist.txt $(ECO_WORK))
	@grep '^eco_cones: \(PASS\|FAIL\|next-state\)' $(ECO_WORK)/check.log

# Changed nets routed with every other net held
	@$(call eco_timed,route,$(MAKE) --no-print-directory eco-route ECO_ROUTE_ODB=$(ECO_WORK)/eco_placed.odb \
	  ECO_ROUTE_NETS=$(ECO_WORK)/eco_route_nets.txt ECO_ROUTE_WORK=$(ECO_WORK)/route \
	  ECO_ROUTE_OUT=$(ECO_WORK)/route/eco_routed.odb ECO_ROUTE_CORES=$(ECO_CORES) ECO_ROUTE_FREE_GB=$(ECO_FREE_GB))
	@grep '^\(eco-route\|eco_splice\|ECO route\)' $(ECO_WORK)/route.log | grep -v 'selftest'

# Fill, final report and GDS as the base's final stage makes them
	@$(call eco_session,fill)
	@grep '^ECO fill' $(ECO_WORK)/fill.log
	@cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_route.sdc
	@cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	@$(call eco_memory,final)
	@$(call eco_timed,final,$(ECO_ORFS) NUM_CORES=$(ECO_CORES) do-6_final.sdc do-6_report do-gds)
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "eco-layout: FAIL, no $(ECO_RESULTS)/$$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory eco-count
	@echo "eco-layout: PASS, $(ECO_RESULTS)/6_final.odb and 6_final.gds; times in $(ECO_WORK)/eco_times.txt"

# ---------------------------------------------------------------- count
# Cells added, removed, resized and moved against the base, and the clock
# tree. ECO_COUNT_ODB=FILE counts another database.
eco-count:
	@mkdir -p $(ECO_WORK)
	@$(call eco_memory,eco-count)
	@$(ECO_ENV) ECO_COUNT_ODB=$(ECO_COUNT_ODB) ECO_COUNT_MAX=$(ECO_COUNT_MAX) \
	  ECO_COUNT_REPORT=$(ECO_WORK)/eco_count_$(notdir $(basename $(ECO_COUNT_ODB))).txt \
	  $(ECO_ORFS) NUM_CORES=1 RUN_SCRIPT=flow/scripts/eco_revision_count.tcl \
	  RUN_LOG_NAME_STEM=eco_count run > $(ECO_WORK)/count.log 2>&1 || \
	  { grep '^ECO count\|ERROR' $(ECO_WORK)/count.log; echo "eco-count: FAIL"; exit 1; }
	@grep '^ECO count' $(ECO_WORK)/count.log

# Both checks of the stage fail on a bad input: the proof on the base
# netlist, which lacks the ECO, and the count on a copy of the ECO database
# whose first clock buffer has moved by one site
eco-selftest:
	@status=0; \
	if python3 scripts/eco_cones.py check $(ECO_RESULTS)/1_2_yosys.v $(ECO_WORK)/base_netlist.txt \
	     $(ECO_WORK)/selftest > $(ECO_WORK)/selftest_check.log 2>&1; then \
	  echo "eco-selftest: FAIL, the proof passed the base netlist"; status=1; \
	else \
	  grep '^eco_cones: FAIL' $(ECO_WORK)/selftest_check.log | head -3; \
	  echo "eco-selftest: the proof rejects the base netlist"; \
	fi; \
	$(ECO_ENV) ECO_STEP=move_clock ECO_COUNT_ODB=$(ECO_COUNT_ODB) \
	  $(ECO_ORFS) NUM_CORES=1 RUN_SCRIPT=flow/scripts/eco_revision_count.tcl \
	  RUN_LOG_NAME_STEM=eco_selftest_move run > $(ECO_WORK)/selftest_move.log 2>&1 || status=1; \
	grep '^ECO selftest' $(ECO_WORK)/selftest_move.log; \
	if $(MAKE) --no-print-directory eco-count ECO_COUNT_ODB=$(ECO_WORK)/selftest_moved_clock.odb; then \
	  echo "eco-selftest: FAIL, the count passed a moved clock buffer"; status=1; \
	elif grep -q '^ECO count: FAIL clock pin' $(ECO_WORK)/count.log; then \
	  echo "eco-selftest: the count rejects a moved clock buffer"; \
	else \
	  echo "eco-selftest: FAIL, the count stopped for another reason"; status=1; \
	fi; \
	exit $$status

# ---------------------------------------------------------------- timing
# Setup at SS and hold at FF of the changed registers' paths in func and
# shift, each corner and mode in a session of its own, on the ECO database
# and, for comparison, on the base
ECO_TIMING_RUNS ?= SS:func SS:shift FF:func FF:shift

eco-timing:
	@rm -f $(ECO_WORK)/eco_timing.txt
	@for revision in base eco; do \
	  if [ $$revision = base ]; then odb=$(ECO_BASE_ODB); else odb=$(ECO_RESULTS)/6_final.odb; fi; \
	  for run in $(ECO_TIMING_RUNS); do \
	    $(call eco_memory,eco-timing); \
	    corner=$${run%%:*}; mode=$${run##*:}; \
	    ECO_WORK=$(ECO_WORK) ECO_TIMING_REVISION=$$revision ECO_TIMING_CORNER=$$corner ECO_TIMING_MODE=$$mode \
	      ECO_TIMING_ODB=$$odb ECO_TIMING_SPEF=$${odb%.odb}.spef \
	      $(ECO_ORFS) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=flow/scripts/eco_revision_timing.tcl \
	      RUN_LOG_NAME_STEM=eco_timing_$${revision}_$${corner}_$${mode} run \
	      > $(ECO_WORK)/timing_$${revision}_$${corner}_$${mode}.log 2>&1 || \
	      { tail -n 20 $(ECO_WORK)/timing_$${revision}_$${corner}_$${mode}.log; echo "eco-timing: FAIL in $$revision $$run"; exit 1; }; \
	    cat $(ECO_WORK)/timing_$${revision}_$${corner}_$${mode}.txt >> $(ECO_WORK)/eco_timing.txt; \
	  done; \
	done
	@cat $(ECO_WORK)/eco_timing.txt
