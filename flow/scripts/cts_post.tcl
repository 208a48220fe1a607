# ----------------------------------------------------------------------------
# cts_post.tcl: constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------
# POST_CTS hook, with SKIP_CTS_REPAIR_TIMING set. The port budgets count
# from the registers' mean clock arrival once the tree exists, so the SDC is
# read again before repair; ORFS has dropped SDC_FILE by now.

source flow/scripts/setup.tcl
source flow/scripts/cts_arrivals.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# ---------------------------------------------------------------- SRAM clocks
source flow/scripts/cts_sram.tcl
rapla::report_arrivals "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
rapla::report_hold_ends $::env(HOLD_SLACK_MARGIN)

# ---------------------------------------------------------------- repair
# The platform bars the HB delay cells with its *xp* pattern. Hold repair
# gets them for this step only: with buffers alone it reached the 20% buffer
# limit (RSZ-0060) before the scan and port hold paths were closed.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- result
estimate_parasitics -placement
rapla::report_arrivals "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
