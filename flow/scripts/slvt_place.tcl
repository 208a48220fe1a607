# ----------------------------------------------------------------------------
# slvt_place.tcl: SLVT on the placed block's critical paths
# ----------------------------------------------------------------------------
# POST_DETAIL_PLACE hook of the speed grade. The placed block is timed with
# ideal clocks, which lack the tree's skew and OCV, so every LVT cell on a
# path under PLACE_SLVT_TARGET ps of setup slack takes its SLVT twin, up to
# PLACE_SLVT_SHARE of the cells. A cell keeps LVT where its output has less
# than 20 ps of hold slack. The ECO stage swaps again on the routed block.

source flow/scripts/setup.tcl
source flow/scripts/slvt_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(PLACE_SLVT_TARGET)
set hold_guard 20

for { set pass 1 } { $pass <= 3 } { incr pass } {
  estimate_parasitics -placement
  lassign [rapla::slvt_count] slvt cells
  set room [expr { int($::env(PLACE_SLVT_SHARE) * $cells) - $slvt }]
  set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 \
              -endpoint_path_count 1]
  set swaps [rapla::list_swaps $ends _L _SL slack_min $hold_guard $room]
  puts [format "SLVT: pass %d, %d endpoints under %s ps, %d swaps, SLVT %d of %d cells before, worst %.1f ps" \
    $pass [llength $ends] $target [llength $swaps] $slvt $cells [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if { [llength $swaps] == 0 } {
    break
  }
  foreach swap $swaps {
    lassign $swap name master
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
}
estimate_parasitics -placement
lassign [rapla::slvt_count] slvt cells
puts [format "SLVT: %d of %d cells (%.1f%%) after the placement swaps, worst setup %.1f ps" \
  $slvt $cells [expr { 100.0 * $slvt / $cells }] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

source flow/scripts/detail_place_post.tcl
