# ----------------------------------------------------------------------------
# eco_metal.mk: ECO revision in metal and via masks only
# ----------------------------------------------------------------------------
# make eco-metal-layout builds the ECO revision a second time, on the base's
# final database with no base-layer change (rapla_asm_eco_metal): the change
# of eco/rapla_cancel_metal.txt is made from spare cells, only its nets are
# routed again, on M2 to ECO_METAL_TOP_LAYER, with every other wire held,
# and the GDS is compared layer by layer with release 1.0's mask record.
#
# The stage starts from release 1.0's tape-out database (make base-tapeout)
# and only if its GDS matches the record on every layer. Its key holds the
# tape-out database's and the ECO synthesis's stamps and the content of its
# inputs; while the key matches, the results are kept.

ECO_METAL_VARIANT  := eco_metal
ECO_METAL_RESULTS   = build/flow/results/asap7/rapla_asm/$(ECO_METAL_VARIANT)
ECO_METAL_LOGS      = build/flow/logs/asap7/rapla_asm/$(ECO_METAL_VARIANT)
ECO_METAL_WORK      = $(ECO_METAL_LOGS)/layout
ECO_METAL_BASE      = $(TAPEOUT_RESULTS)
ECO_METAL_CHANGE   := eco/rapla_cancel_metal.txt
ECO_METAL_RECORD   := runs/mask_record_final_abe327e.txt
ECO_METAL_TOP_LAYER := M3

# Vias held inside their pins (ECO_METAL_VIA_IN_PIN=M1) would keep the M1
# mask, but the router then left 13 violations at the pins of held_valid
# (run metal-a4), so the router places its vias as in the base.
ECO_METAL_VIA_IN_PIN :=
ECO_METAL_CORES    ?= 4
ECO_METAL_STAMP     = build/flow/stamps/eco_metal

# The spare groups from this index on lie beside the cancel unit (25 of
# the base's 102, flow/scripts/spare_cells.tcl)
ECO_METAL_CLUSTER_FIRST := 77

ECO_METAL_INPUTS    = $(FLOW_COMMON) $(ECO_METAL_CHANGE) $(ECO_METAL_RECORD) flow/scripts/eco_metal.tcl \
                      flow/scripts/eco_common.tcl flow/scripts/eco_route.tcl scripts/eco_splice.py \
                      scripts/eco_cones.py scripts/mask_record.py mk/eco_route.mk
ECO_METAL_SETTINGS  = ECO_METAL_TOP_LAYER=$(ECO_METAL_TOP_LAYER) ECO_METAL_CLUSTER_FIRST=$(ECO_METAL_CLUSTER_FIRST) \
                      ECO_METAL_VIA_IN_PIN=$(ECO_METAL_VIA_IN_PIN)
ECO_METAL_ORFS      = $(ORFS) FLOW_VARIANT=$(ECO_METAL_VARIANT)
ECO_METAL_ENV       = ECO_METAL_WORK=$(ECO_METAL_WORK) ECO_METAL_BASE_ODB=$(ECO_METAL_BASE)/6_final.odb \
                      ECO_METAL_CHANGE=$(ECO_METAL_CHANGE) ECO_METAL_CLUSTER_FIRST=$(ECO_METAL_CLUSTER_FIRST)
MASK_RECORD         = $(or $(PYTHON_EXE),python3) scripts/mask_record.py

.PHONY: eco-metal-layout eco-metal-masks eco-metal-selftest

eco-metal-layout: private ECO_WORK = $(ECO_METAL_WORK)
eco-metal-layout: base-tapeout eco-synth
	@hash=$$({ echo "$(TOOL_VERSIONS) $(ECO_METAL_ORFS) $(ECO_METAL_SETTINGS)"; \
	  cat $(TAPEOUT_STAMP) build/flow/stamps/eco_synth; sha256sum $(ECO_METAL_INPUTS); } | sha256sum | cut -c1-32); \
	if [ -s $(ECO_METAL_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(ECO_METAL_STAMP) 2>/dev/null)" ]; then \
	  echo "eco-metal-layout: inputs unchanged, kept $(ECO_METAL_RESULTS)"; \
	else \
	  rm -f $(ECO_METAL_STAMP) && \
	  $(MAKE) --no-print-directory eco-metal-build && \
	  echo "$$hash" > $(ECO_METAL_STAMP); \
	fi

.PHONY: eco-metal-build
eco-metal-build: private ECO_WORK = $(ECO_METAL_WORK)
eco-metal-build:
	@for file in 6_final.odb 6_final.gds 6_final.sdc; do \
	  test -s $(ECO_METAL_BASE)/$$file || { echo "eco-metal-layout: FAIL, $(ECO_METAL_BASE)/$$file does not exist"; exit 1; }; \
	done
	@rm -rf $(ECO_METAL_WORK) $(ECO_METAL_RESULTS) && mkdir -p $(ECO_METAL_WORK) $(ECO_METAL_RESULTS)

# The base must be the layout of release 1.0, layer by layer
	@$(call eco_timed,start,$(MASK_RECORD) compare $(ECO_METAL_RECORD) $(ECO_METAL_BASE)/6_final.gds)
	@tail -n 2 $(ECO_METAL_WORK)/start.log

# Spares given and connected, then the proof against the patched RTL's
# synthesis
	@$(call eco_memory,edit)
	@$(call eco_timed,edit,$(ECO_METAL_ENV) ECO_METAL_STEP=edit $(ECO_METAL_ORFS) NUM_CORES=$(ECO_METAL_CORES) \
	  RUN_SCRIPT=flow/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=eco_metal_edit run)
	@grep '^ECO metal' $(ECO_METAL_WORK)/edit.log
	@$(call eco_timed,check,python3 scripts/eco_cones.py check $(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_METAL_WORK)/eco_netlist.txt $(ECO_METAL_WORK))
	@grep '^eco_cones: \(PASS\|FAIL\|next-state\)' $(ECO_METAL_WORK)/check.log

# Changed nets routed again on M2 to the top layer, every other net held.
# An old via's M1 pad that reached past its pin stays as a patch; a new
# via's pad may still reach past its pin (ECO_METAL_VIA_IN_PIN above).
# Checker markers are judged against the base.
	@$(call eco_timed,route,$(MAKE) --no-print-directory eco-route ECO_ROUTE_ODB=$(ECO_METAL_WORK)/eco_placed.odb \
	  ECO_ROUTE_NETS=$(ECO_METAL_WORK)/eco_route_nets.txt ECO_ROUTE_REF=$(ECO_METAL_BASE)/6_final.odb \
	  ECO_ROUTE_WORK=$(ECO_METAL_WORK)/route \
	  ECO_ROUTE_OUT=$(ECO_METAL_WORK)/route/eco_routed.odb ECO_ROUTE_CORES=$(ECO_METAL_CORES) \
	  ECO_ROUTE_FREE_GB=$(ECO_FREE_GB) ECO_ROUTE_TOP_LAYER=$(ECO_METAL_TOP_LAYER) \
	  ECO_ROUTE_METAL=1 VIA_IN_PIN_MIN_LAYER=$(ECO_METAL_VIA_IN_PIN) VIA_IN_PIN_MAX_LAYER=$(ECO_METAL_VIA_IN_PIN))
	@grep '^\(eco-route\|eco_splice\|ECO route\)' $(ECO_METAL_WORK)/route.log | grep -v 'selftest'

# Final report and GDS as the base's final stage makes them
	@cp $(ECO_METAL_WORK)/route/eco_routed.odb $(ECO_METAL_RESULTS)/6_1_fill.odb
	@cp $(ECO_METAL_BASE)/6_final.sdc $(ECO_METAL_RESULTS)/5_route.sdc
	@cp $(ECO_METAL_BASE)/6_final.sdc $(ECO_METAL_RESULTS)/6_1_fill.sdc
	@cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_METAL_RESULTS)/1_2_yosys.v
	@$(call eco_memory,final)
	@$(call eco_timed,final,$(ECO_METAL_ORFS) NUM_CORES=$(ECO_METAL_CORES) do-6_final.sdc do-6_report do-gds)
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef; do \
	  test -s $(ECO_METAL_RESULTS)/$$file || { echo "eco-metal-layout: FAIL, no $(ECO_METAL_RESULTS)/$$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory eco-metal-masks || \
	  { mkdir -p $(ECO_METAL_WORK)/failed && mv $(ECO_METAL_RESULTS)/6_final.* $(ECO_METAL_WORK)/failed/; \
	    echo "eco-metal-layout: FAIL, the final files moved to $(ECO_METAL_WORK)/failed"; exit 1; }
	@echo "eco-metal-layout: PASS, $(ECO_METAL_RESULTS)/6_final.odb and 6_final.gds"

# The masks of the metal-only GDS that differ from release 1.0's record, as
# the changed-mask list. A layer below M1 that differs fails the stage,
# since no cell may change. M1 is judged by sign-off's frozen layers, and
# the list shows whether its mask moved.
ECO_METAL_CELL_LAYERS = well|fin|P_SUB|Gate|GCut|Active|Nselect|Pselect|LIG|LISD|V0|SDT|SLVT|LVT|BOUNDARY|DIEAREA
eco-metal-masks:
	@$(MASK_RECORD) compare $(ECO_METAL_RECORD) $(ECO_METAL_RESULTS)/6_final.gds \
	  --list $(ECO_METAL_RESULTS)/changed_masks.txt > $(ECO_METAL_WORK)/masks.log 2>&1; \
	  status=$$?; cat $(ECO_METAL_WORK)/masks.log; \
	  if ! grep -q '^mask_record: [0-9]* layers in the record' $(ECO_METAL_WORK)/masks.log; then \
	    echo "eco-metal-masks: FAIL, the record could not be compared (status $$status)"; exit 1; \
	  fi
	@if grep -E '^[0-9]+/[0-9]+ ($(ECO_METAL_CELL_LAYERS))(_|$$| )' $(ECO_METAL_RESULTS)/changed_masks.txt; then \
	  echo "eco-metal-masks: FAIL, a layer below M1 differs from the record"; exit 1; \
	fi
	@if grep -q '^19/0 ' $(ECO_METAL_RESULTS)/changed_masks.txt; then \
	  echo "eco-metal-masks: the M1 mask differs from the record"; \
	else \
	  echo "eco-metal-masks: M1 and every layer below it as in the record"; \
	fi

# The start check on a copy of the base with one cell moved (it must fail)
# and the record's own self-test
eco-metal-selftest:
	@mkdir -p $(ECO_METAL_WORK)/selftest
	$(MASK_RECORD) selftest $(ECO_METAL_RECORD) $(ECO_METAL_BASE)/6_final.gds $(ECO_METAL_WORK)/selftest
	@if $(MASK_RECORD) compare $(ECO_METAL_RECORD) $(ECO_METAL_WORK)/selftest/moved_cell.gds \
	     > $(ECO_METAL_WORK)/selftest/start.log 2>&1; then \
	  echo "eco-metal-selftest: FAIL, the start check passed a base with a moved cell"; exit 1; \
	else \
	  tail -n 2 $(ECO_METAL_WORK)/selftest/start.log; \
	  echo "eco-metal-selftest: the start check refuses a base with a moved cell"; \
	fi

# Layout pictures of the metal-only build: the block, and the cancel unit
# around the spares taken at 20 pixels a micron, spares red, changed nets
# black
ECO_METAL_WINDOW := 52 187 72 209 20
.PHONY: eco-metal-picture
eco-metal-picture:
	@{ awk '$$1 !~ /^#/ && $$3 ~ /^spare_/ { print "cell", $$3 }' $(ECO_METAL_WORK)/eco_metal_spares.txt; \
	   sed 's/^/net /' $(ECO_METAL_WORK)/eco_route_nets.txt; } > $(ECO_METAL_WORK)/picture_marks.txt
	$(OPENROAD) -python -exit scripts/layout_picture.py $(ECO_METAL_RESULTS)/6_final.odb \
	  $(ECO_METAL_RESULTS)/layout.png --mark $(ECO_METAL_WORK)/picture_marks.txt
	$(OPENROAD) -python -exit scripts/layout_picture.py $(ECO_METAL_RESULTS)/6_final.odb \
	  $(ECO_METAL_RESULTS)/cancel.png --mark $(ECO_METAL_WORK)/picture_marks.txt --window $(ECO_METAL_WINDOW)
