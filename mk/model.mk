# ----------------------------------------------------------------------------
# model.mk: Murphi models of the block merger memory ordering
# ----------------------------------------------------------------------------

# Included by the main Makefile or run alone with make -f mk/model.mk model.
# When included, the including file keeps its own default goal.
model_default_goal := $(.DEFAULT_GOAL)
model_included     := $(filter-out 1,$(words $(MAKEFILE_LIST)))

MODEL_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_SOURCE := $(MODEL_ROOT)/model/murphi
MODEL_BUILD  := $(MODEL_ROOT)/build/model
MODEL_NAMES  := axi_block staging
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_SOURCE)/faults/*.patch)))
MODEL_LIMIT  := 300

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-faults model-force

# ----------------------------------------------------------------------------
# Models: pass when rumur reports no error within the time limit
# ----------------------------------------------------------------------------

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(dir $@)
	$(RUMUR) --quiet --output $@ $<

$(MODEL_BUILD)/faults/%.m: $(MODEL_SOURCE)/faults/%.patch $(MODEL_NAMES:%=$(MODEL_SOURCE)/%.m)
	@mkdir -p $(dir $@)
	patch --quiet --output=$@ $(MODEL_SOURCE)/$$(sed -n 's/^# model:[[:space:]]*//p' $<).m $<

$(MODEL_BUILD)/faults/%.c: $(MODEL_BUILD)/faults/%.m
	$(RUMUR) --quiet --output $@ $<

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier exits nonzero on an error, a deadlock or a cover never reached.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.exe model-force
	@rm -f $@
	@echo "model $*: running, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, not finished in $(MODEL_LIMIT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 -e 'error trace for' -e 'not hit' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL, trace in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model $*: pass, $$states states in $$seconds s"; \
	touch $@

# ----------------------------------------------------------------------------
# Seeded faults: each patch must make its model report the expected error
# ----------------------------------------------------------------------------

# The search runs on many threads, so the first error found can differ from
# run to run. A patch names every error its fault can give first, split by |.

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.caught)

$(MODEL_BUILD)/faults/%.caught: $(MODEL_BUILD)/faults/%.exe model-force
	@rm -f $@
	@expect=$$(sed -n 's/^# expect:[[:space:]]*//p' $(MODEL_SOURCE)/faults/$*.patch); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/faults/$*.log 2>&1; \
	status=$$?; \
	found=$$(grep -A 2 'error trace for' $(MODEL_BUILD)/faults/$*.log | sed -n '3s/^[[:space:]]*//p'); \
	caught=; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$found" ]; then \
	  IFS='|'; \
	  for alternative in $$expect; do \
	    alternative=$$(printf '%s' "$$alternative" | sed 's/^ *//; s/ *$$//'); \
	    case "$$found" in \
	      *"$$alternative"*) caught=yes ;; \
	    esac; \
	  done; \
	  unset IFS; \
	fi; \
	if [ -z "$$caught" ]; then \
	  echo "fault $*: NOT caught (expected: $$expect, status $$status)"; \
	  exit 1; \
	fi; \
	echo "fault $*: caught, $$found"; \
	touch $@

model-force:

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.exe $(MODEL_BUILD)/faults/%.m $(MODEL_BUILD)/faults/%.c

ifneq ($(model_included),)
.DEFAULT_GOAL := $(model_default_goal)
endif
