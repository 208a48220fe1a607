# ----------------------------------------------------------------------------
# tie_order.mk: the order in which the placement hook removes unused tie cells
# ----------------------------------------------------------------------------
# flow/tie_order/<level>.txt lists the unused tie nets in the order the
# released build's global placement hook removed them (scan_stitch.tcl),
# which every build of the level keeps (specification, section 17.1).
#
# make tie-order-record SLOT_SOURCE=db SLOT_RELEASED=db SLOT_NOTE="..." [GRADE=1ghz]
# writes the record of a level: SLOT_SOURCE is a database taken at the
# start of the hook in any run of the level's global placement stage,
# SLOT_RELEASED the released build's global placement database. The hook
# is run on SLOT_SOURCE in net id order and both results are dumped, and
# scripts/tie_order.py reads off the released build's order. The hook is
# then run again with the new record, and the result must name every
# object with the released build's id and have its free lists; the first
# result, in id order, must not (the check is seen to fail).
SLOT_SOURCE   ?=
SLOT_RELEASED ?=
SLOT_NOTE     ?=
TIE_RECORD     = flow/tie_order/rapla_asm$(if $(GRADE),_$(GRADE)).txt
TIE_WORK       = build/tie_order$(if $(GRADE),_$(GRADE))
TIE_ORFS       = $(ORFS) WORK_HOME=$(TIE_WORK)/flow NUM_CORES=1

# slot_dump DATABASE,DUMP,HOOK,TIE_ORDER
define slot_dump
	@SLOT_DB=$(1) SLOT_DUMP=$(2) SLOT_HOOK=$(3) TIE_ORDER=$(4) TIE_ORDER_OUT=$(basename $(2)).removed \
	  $(TIE_ORFS) RUN_SCRIPT=flow/scripts/slot_dump.tcl RUN_LOG_NAME_STEM=$(notdir $(basename $(2))) run \
	  > $(basename $(2)).log 2>&1; \
	grep -q '^slot_dump: ' $(basename $(2)).log || \
	  { tail -n 20 $(basename $(2)).log; echo "tie-order-record: FAIL, no dump, log in $(basename $(2)).log"; exit 1; }
endef

.PHONY: tie-order-record
tie-order-record:
	@test -n "$(SLOT_SOURCE)" && test -n "$(SLOT_RELEASED)" && test -n "$(SLOT_NOTE)" || \
	  { echo "tie-order-record: FAIL, give SLOT_SOURCE, SLOT_RELEASED and SLOT_NOTE"; exit 1; }
	@rm -rf $(TIE_WORK) && mkdir -p $(TIE_WORK) $(dir $(TIE_RECORD))
	$(call slot_dump,$(SLOT_SOURCE),$(TIE_WORK)/by_id.txt,1,id)
	$(call slot_dump,$(SLOT_RELEASED),$(TIE_WORK)/released.txt,,)
	@python3 scripts/tie_order.py derive $(TIE_WORK)/by_id.removed $(TIE_WORK)/by_id.txt \
	  $(TIE_WORK)/released.txt $(TIE_RECORD) "$(SLOT_NOTE)"
	$(call slot_dump,$(SLOT_SOURCE),$(TIE_WORK)/by_record.txt,1,)
	@grep "^Tie cells: " $(TIE_WORK)/by_record.log
	@python3 scripts/tie_order.py compare $(TIE_WORK)/by_record.txt $(TIE_WORK)/released.txt
	@if python3 scripts/tie_order.py compare $(TIE_WORK)/by_id.txt $(TIE_WORK)/released.txt; then \
	  echo "tie-order-record: FAIL, the hook in id order gave the released ids too, so the compare shows nothing"; exit 1; \
	else \
	  echo "tie-order-record: the hook in id order differs from the released build, as it must"; \
	fi
