# ----------------------------------------------------------------------------
# eco_route.mk: detailed route of an ECO's changed nets
# ----------------------------------------------------------------------------
# make eco-route ECO_ROUTE_ODB=FILE routes the nets listed in ECO_ROUTE_NETS
# (one a line), the nets without wire, and, with ECO_ROUTE_REF=FILE, the
# nets whose pins, cells or places differ from that database. All other
# nets keep their wires, clock nets included. The target fails on router
# violations, on a changed net left open, on a held net whose wiring
# differs from the input, and on checker markers that the route added.
# ECO_ROUTE_TOP_LAYER=LAYER keeps the changed nets at or below LAYER, and
# ECO_ROUTE_METAL=1 keeps the old M1 via pads that reach past their pins
# (a metal-only ECO).

ECO_ROUTE_ODB     ?=
ECO_ROUTE_REF     ?=
ECO_ROUTE_NETS    ?=
ECO_ROUTE_WORK    ?= build/ecoroute
ECO_ROUTE_DIR     ?= $(ECO_ROUTE_WORK)/steps
ECO_ROUTE_OUT     ?= $(ECO_ROUTE_WORK)/eco_route.odb
ECO_ROUTE_CORES   ?= 4
ECO_ROUTE_ROUNDS  ?= 4
ECO_ROUTE_FROM    ?= 1
ECO_ROUTE_FREE_GB ?= 15
ECO_ROUTE_WAIT    ?= 30
ECO_ROUTE_TOP_LAYER ?=
ECO_ROUTE_METAL   ?=

ECO_ROUTE_ENV      = ECO_ROUTE_DIR=$(ECO_ROUTE_DIR) ECO_ROUTE_ODB=$(ECO_ROUTE_ODB) \
                     ECO_ROUTE_REF=$(ECO_ROUTE_REF) ECO_ROUTE_NETS=$(ECO_ROUTE_NETS) \
                     ECO_ROUTE_OUT=$(ECO_ROUTE_OUT) ECO_ROUTE_TOP_LAYER=$(ECO_ROUTE_TOP_LAYER) \
                     ECO_ROUTE_METAL=$(ECO_ROUTE_METAL)
ECO_ROUTE_RUN      = $(ORFS) WORK_HOME=$(ECO_ROUTE_WORK) NUM_CORES=$(ECO_ROUTE_CORES) \
                     RUN_SCRIPT=flow/scripts/eco_route.tcl

# eco_route_step STEP,ROUND
eco_route_step     = echo "eco-route: $(1), round $(2)" && \
                     $(ECO_ROUTE_ENV) ECO_ROUTE_STEP=$(1) \
                     /usr/bin/time -v -o $(ECO_ROUTE_DIR)/$(1)_$(2).time \
                     $(ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=eco_route_$(1)_$(2) run && \
                     grep -E 'Elapsed|Maximum resident' $(ECO_ROUTE_DIR)/$(1)_$(2).time

.PHONY: eco-route

# The router takes about 8 GB, so a round waits up to ECO_ROUTE_WAIT minutes
# for ECO_ROUTE_FREE_GB available beside the flow. A held net in a violation
# or new marker with a changed net joins the changed nets (eco_nets.txt says
# why), and the next round routes them all again; a clock net there fails
# the target. ECO_ROUTE_FROM above 1 goes on from that round with the lists
# of the rounds before.
eco-route:
	@test -n "$(ECO_ROUTE_ODB)" || { echo "eco-route: give ECO_ROUTE_ODB"; exit 1; }
	@mkdir -p $(ECO_ROUTE_DIR)
	@if [ $(ECO_ROUTE_FROM) -le 1 ]; then $(call eco_route_step,prepare,0); fi
	@round=$(ECO_ROUTE_FROM); \
	while true; do \
	  waited=0; \
	  while [ "$$(free -g | awk '/^Mem:/ { print $$7 }')" -lt $(ECO_ROUTE_FREE_GB) ]; do \
	    if [ $$waited -ge $(ECO_ROUTE_WAIT) ]; then \
	      echo "eco-route: under $(ECO_ROUTE_FREE_GB) GB available for $$waited minutes"; exit 1; \
	    fi; \
	    sleep 60; waited=$$((waited + 1)); \
	  done; \
	  if ! { $(call eco_route_step,route,$$round); }; then \
	    if [ -s $(ECO_ROUTE_DIR)/eco_nets_added.txt ] && [ $$round -lt $(ECO_ROUTE_ROUNDS) ]; then \
	      round=$$((round + 1)); continue; \
	    fi; \
	    echo "eco-route: FAIL in round $$round"; exit 1; \
	  fi; \
	  $(call eco_route_step,splice,$$round) || exit 1; \
	  python3 scripts/eco_splice.py $(ECO_ROUTE_DIR)/eco_input.def $(ECO_ROUTE_DIR)/eco_scratch.def \
	    $(basename $(ECO_ROUTE_OUT)).def $(ECO_ROUTE_DIR)/eco_nets.txt --selftest || exit 1; \
	  $(call eco_route_step,check,$$round) || exit 1; \
	  if $(call eco_route_step,markers,$$round); then break; fi; \
	  if [ ! -s $(ECO_ROUTE_DIR)/eco_nets_added.txt ] || [ $$round -ge $(ECO_ROUTE_ROUNDS) ]; then \
	    echo "eco-route: FAIL after round $$round"; exit 1; \
	  fi; \
	  round=$$((round + 1)); \
	done; \
	echo "eco-route: PASS in round $$round, $(ECO_ROUTE_OUT)"
