# ----------------------------------------------------------------------------
# config_1ghz.mk: ORFS configuration of the 1.0 GHz speed grade
# ----------------------------------------------------------------------------
# The 900 MHz configuration with the grade's own constraints and hooks.

include flow/config.mk

export SDC_FILE             = constraints/rapla_asm_1ghz_func.sdc

# ---------------------------------------------------------------- placement
# SLVT on the placed critical paths, ahead of the tree and its repair
export POST_DETAIL_PLACE_TCL = flow/scripts/slvt_place.tcl
export PLACE_SLVT_TARGET     = 60
export PLACE_SLVT_SHARE      = 0.15

# ---------------------------------------------------------------- clock tree
# The tree is built on the root nets alone (cts_gates.tcl): a gate of up to
# CTS_GATE_DIRECT registers drives them itself, a larger one through one
# buffer. CTS_GATE_TREES=1 in the environment gives each gated net a tree of
# its own instead, as at 900 MHz.
CTS_GATE_TREES ?= 0
export CTS_GATE_DIRECT      ?= 16
ifeq ($(CTS_GATE_TREES),0)
  export PRE_CTS_TCL         = flow/scripts/cts_gates.tcl
endif
