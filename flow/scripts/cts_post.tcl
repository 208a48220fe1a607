# ----------------------------------------------------------------------------
# cts_post.tcl: constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------
# POST_CTS hook, with SKIP_CTS_REPAIR_TIMING set. The port budgets count
# from the registers' mean clock arrival once the tree exists, so the SDC is
# read again before repair; ORFS has dropped SDC_FILE by now.

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
