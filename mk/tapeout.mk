# ----------------------------------------------------------------------------
# tapeout.mk: the tape-out database of release 1.0's base
# ----------------------------------------------------------------------------
# The wafers of the base are made from the GDS of run final-abe327e, which
# the flow streams from its 6_final.def. tapeout/base_1.0 keeps that DEF
# and the final SDC, xz-compressed, since the flow does not always rebuild
# the base byte for byte (specification, section 17.1). Both ECO builds
# start from this database.
#
# make base-tapeout unpacks both files into build/flow/results (flow
# variant base_1.0), checks them against tapeout/base_1.0/SHA256SUMS, reads
# the DEF with the kit's LEFs into 6_final.odb, streams 6_final.gds as the
# final stage does, and compares it with release 1.0's mask record, which
# it must match on every layer. While its key matches, the folder is kept.
#
# make base-record compares the GDS of the base built in this checkout with
# the record, and fails if any layer differs.

TAPEOUT_ARCHIVE := tapeout/base_1.0
TAPEOUT_VARIANT := base_1.0
TAPEOUT_RESULTS  = build/flow/results/asap7/rapla_asm/$(TAPEOUT_VARIANT)
TAPEOUT_LOGS     = build/flow/logs/asap7/rapla_asm/$(TAPEOUT_VARIANT)
TAPEOUT_STAMP    = build/flow/stamps/base_tapeout
TAPEOUT_RECORD  := runs/mask_record_final_abe327e.txt
TAPEOUT_INPUTS   = $(TAPEOUT_ARCHIVE)/6_final.def.xz $(TAPEOUT_ARCHIVE)/6_final.sdc.xz \
                   $(TAPEOUT_ARCHIVE)/SHA256SUMS flow/scripts/tapeout_restore.tcl flow/scripts/supply.tcl $(TAPEOUT_RECORD) \
                   scripts/mask_record.py
TAPEOUT_ORFS     = $(ORFS) WORK_HOME=build/flow FLOW_VARIANT=$(TAPEOUT_VARIANT) NUM_CORES=1

.PHONY: base-tapeout base-tapeout-build base-record

base-tapeout:
	@mkdir -p $(dir $(TAPEOUT_STAMP))
	@hash=$$({ echo "$(TOOL_VERSIONS) $(TAPEOUT_ORFS)"; sha256sum $(TAPEOUT_INPUTS); } | sha256sum | cut -c1-32); \
	if [ -s $(TAPEOUT_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(TAPEOUT_STAMP) 2>/dev/null)" ]; then \
	  echo "base-tapeout: inputs unchanged, kept $(TAPEOUT_RESULTS)"; \
	else \
	  rm -f $(TAPEOUT_STAMP) && \
	  $(MAKE) --no-print-directory base-tapeout-build && \
	  echo "$$hash" > $(TAPEOUT_STAMP); \
	fi

base-tapeout-build:
	@rm -rf $(TAPEOUT_RESULTS) $(TAPEOUT_LOGS) && mkdir -p $(TAPEOUT_RESULTS) $(TAPEOUT_LOGS)
	@for file in 6_final.def 6_final.sdc; do \
	  xz -dc $(TAPEOUT_ARCHIVE)/$$file.xz > $(TAPEOUT_RESULTS)/$$file || \
	    { echo "base-tapeout: FAIL, $(TAPEOUT_ARCHIVE)/$$file.xz could not be read"; exit 1; }; \
	done
	@cd $(TAPEOUT_RESULTS) && sha256sum --quiet --strict -c $(abspath $(TAPEOUT_ARCHIVE)/SHA256SUMS) || \
	  { echo "base-tapeout: FAIL, the unpacked files differ from $(TAPEOUT_ARCHIVE)/SHA256SUMS"; exit 1; }
	@echo "base-tapeout: 6_final.def and 6_final.sdc match $(TAPEOUT_ARCHIVE)/SHA256SUMS"
	@TAPEOUT_DEF=$(TAPEOUT_RESULTS)/6_final.def TAPEOUT_ODB=$(TAPEOUT_RESULTS)/6_final.odb \
	  $(TAPEOUT_ORFS) RUN_SCRIPT=flow/scripts/tapeout_restore.tcl RUN_LOG_NAME_STEM=tapeout_restore run \
	  > $(TAPEOUT_LOGS)/restore.log 2>&1 || \
	  { tail -n 20 $(TAPEOUT_LOGS)/restore.log; echo "base-tapeout: FAIL, log in $(TAPEOUT_LOGS)/restore.log"; exit 1; }
	@grep '^tapeout_restore: ' $(TAPEOUT_LOGS)/restore.log || \
	  { echo "base-tapeout: FAIL, no database written, log in $(TAPEOUT_LOGS)/restore.log"; exit 1; }
	@$(TAPEOUT_ORFS) do-gds > $(TAPEOUT_LOGS)/gds.log 2>&1 && test -s $(TAPEOUT_RESULTS)/6_final.gds || \
	  { tail -n 20 $(TAPEOUT_LOGS)/gds.log; echo "base-tapeout: FAIL, no GDS, log in $(TAPEOUT_LOGS)/gds.log"; exit 1; }
	@$(MASK_RECORD) compare $(TAPEOUT_RECORD) $(TAPEOUT_RESULTS)/6_final.gds > $(TAPEOUT_LOGS)/record.log 2>&1; \
	  status=$$?; cat $(TAPEOUT_LOGS)/record.log; \
	  if [ $$status -ne 0 ]; then \
	    rm -f $(TAPEOUT_RESULTS)/6_final.gds; \
	    echo "base-tapeout: FAIL, the GDS streamed from $(TAPEOUT_ARCHIVE) differs from $(TAPEOUT_RECORD)"; exit 1; \
	  fi
	@echo "base-tapeout: PASS, $(TAPEOUT_RESULTS)/6_final.odb and 6_final.gds, as taped out"

base-record:
	@test -s $(RESULTS)/6_final.gds || { echo "base-record: FAIL, $(RESULTS)/6_final.gds does not exist"; exit 1; }
	@if $(MASK_RECORD) compare $(TAPEOUT_RECORD) $(RESULTS)/6_final.gds; then \
	  echo "base-record: PASS, the base built here is release 1.0's layout on every layer"; \
	else \
	  echo "base-record: FAIL, the base built here differs from release 1.0's record"; exit 1; \
	fi

# ---------------------------------------------------------------- self-test
# The unpacking step on two damaged copies of the archive, each of which
# must fail with its message: a DEF that no longer matches SHA256SUMS, and
# a DEF with one filler moved by one site whose sums were made again, which
# only the mask record can see.
TAPEOUT_SELFTEST = build/tapeout_selftest

.PHONY: base-tapeout-selftest
base-tapeout-selftest:
	@rm -rf $(TAPEOUT_SELFTEST) && mkdir -p $(TAPEOUT_SELFTEST)/sums $(TAPEOUT_SELFTEST)/moved
	@xz -dc $(TAPEOUT_ARCHIVE)/6_final.def.xz > $(TAPEOUT_SELFTEST)/6_final.def
	@cp $(TAPEOUT_ARCHIVE)/6_final.sdc.xz $(TAPEOUT_SELFTEST)/sums/ && cp $(TAPEOUT_ARCHIVE)/6_final.sdc.xz $(TAPEOUT_SELFTEST)/moved/
	@sed '0,/^\( *- FILLER_0_1000 .* PLACED ( \)54000 /s//\154054 /' $(TAPEOUT_SELFTEST)/6_final.def > $(TAPEOUT_SELFTEST)/moved.def
	@if cmp -s $(TAPEOUT_SELFTEST)/6_final.def $(TAPEOUT_SELFTEST)/moved.def; then \
	  echo "base-tapeout-selftest: FAIL, the filler to move was not found"; exit 1; \
	fi
	@xz -1 -c $(TAPEOUT_SELFTEST)/moved.def > $(TAPEOUT_SELFTEST)/sums/6_final.def.xz
	@cp $(TAPEOUT_ARCHIVE)/SHA256SUMS $(TAPEOUT_SELFTEST)/sums/
	@cp $(TAPEOUT_SELFTEST)/sums/6_final.def.xz $(TAPEOUT_SELFTEST)/moved/
	@cd $(TAPEOUT_SELFTEST) && cp moved.def 6_final.def && xz -dc moved/6_final.sdc.xz > 6_final.sdc && \
	  sha256sum 6_final.def 6_final.sdc > moved/SHA256SUMS
	@status=0; for case in sums moved; do \
	  case $$case in sums) says="differ from $(TAPEOUT_SELFTEST)/sums/SHA256SUMS";; \
	                 moved) says="differs from $(TAPEOUT_RECORD)";; esac; \
	  if $(MAKE) --no-print-directory base-tapeout-build TAPEOUT_ARCHIVE=$(TAPEOUT_SELFTEST)/$$case \
	       TAPEOUT_VARIANT=base_1.0_selftest_$$case > $(TAPEOUT_SELFTEST)/$$case.log 2>&1; then \
	    echo "base-tapeout-selftest: FAIL, the $$case case passed"; status=1; \
	  elif grep -q "base-tapeout: FAIL, .*$$says" $(TAPEOUT_SELFTEST)/$$case.log; then \
	    echo "base-tapeout-selftest: the $$case case fails: $$(grep 'base-tapeout: FAIL' $(TAPEOUT_SELFTEST)/$$case.log)"; \
	  else \
	    tail -n 5 $(TAPEOUT_SELFTEST)/$$case.log; \
	    echo "base-tapeout-selftest: FAIL, the $$case case failed without its message"; status=1; \
	  fi; \
	done; \
	rm -rf build/flow/results/asap7/rapla_asm/base_1.0_selftest_* build/flow/logs/asap7/rapla_asm/base_1.0_selftest_*; \
	exit $$status
