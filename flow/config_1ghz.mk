# ----------------------------------------------------------------------------
# config_1ghz.mk: ORFS configuration of the 1.0 GHz speed grade
# ----------------------------------------------------------------------------
# The 900 MHz configuration with the grade's own constraints and hooks.

include flow/config.mk

export SDC_FILE             = constraints/rapla_asm_1ghz_func.sdc
export SHIFT_SDC_FILE       = constraints/rapla_asm_1ghz_shift.sdc

# ---------------------------------------------------------------- placement
# SLVT on the placed critical paths, ahead of the tree and its repair
export POST_DETAIL_PLACE_TCL = flow/scripts/slvt_place.tcl
export PLACE_SLVT_TARGET     = 60
export PLACE_SLVT_SHARE      = 0.15

# ---------------------------------------------------------------- clock tree
# The tree is built on the root nets alone (cts_gates.tcl): a gate of up to
# CTS_GATE_DIRECT registers drives them itself, a larger one through a
# buffer, or through one for each half of registers that are more than
# CTS_GATE_GROUP over more than CTS_GATE_SPAN um; with a span of 0 every
# group of more than CTS_GATE_GROUP is halved. CTS_GATE_TREES=1 in the
# environment gives each gated net a tree of its own instead, as at 900 MHz.
# Once the tree is built (cts_post_1ghz.tcl), branch buffers of more than
# CTS_BRANCH_LOADS leaf buffers or CTS_BRANCH_SPAN um are split, and
# CTS_REGS_DELAY buffers delay the ungated registers.
CTS_GATE_TREES ?= 0
export CTS_GATE_DIRECT      ?= 16
export CTS_GATE_GROUP       ?= 24
export CTS_GATE_SPAN        ?= 0
export CTS_BRANCH_LOADS     ?= 8
export CTS_BRANCH_SPAN      ?= 80
export CTS_REGS_DELAY       ?= 1
ifeq ($(CTS_GATE_TREES),0)
  export PRE_CTS_TCL         = flow/scripts/cts_gates.tcl
endif
export POST_CTS_TCL          = flow/scripts/cts_post_1ghz.tcl
