# ----------------------------------------------------------------------------
# slew_eco.tcl: threshold swaps for signal slew on the routed block
# ----------------------------------------------------------------------------
# Run through ORFS's run target by the speed grade's slew stage (make
# 1ghz-slew), between the hold stage and the final report.
#
# Timing repair judges slew with global routing parasitics. On the routed
# block a wire that the router took some way on a low layer beside other
# nets can pass the library limit: in the grade's clean build of commit
# e32b953, sign-off found place9513/A at 323.1 ps against 320 ps at SS,
# at the end of a 36 fF net with a segment of 2,976 ohm. A cell's SLVT
# twin has the same footprint and pins, so swapping the driver leaves the
# wires as they are, and the hold stage's extraction still holds.
#
# Each input pin whose slew at the slow corner lies over SLEW_TARGET ps
# gets its driver swapped from LVT to SLVT, unless that driver's output has
# less than SLEW_HOLD_GUARD ps of hold slack. The stage then times the block
# again and fails while any pin is over its library limit. The target lies
# under the limit, since sign-off extracts the block again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold.odb 5_1_grt.sdc
source flow/scripts/setup.tcl
source flow/scripts/slvt_swap.tcl

set target $::env(SLEW_TARGET)
set guard  $::env(SLEW_HOLD_GUARD)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLEW_SPEF)
}

# Input pins of cells over limit ps of slew at any corner, worst first, as
# {ps pin}
proc rapla::slew_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $limit } {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc rapla::report_slew {title} {
  puts "Slew: $title"
  report_check_types -max_slew -violators
  puts "Slew: [sta::max_slew_violation_count] pins over their library limit"
}

rapla::report_slew "the hold stage's database"
set over [rapla::slew_over $target]
puts "Slew: [llength $over] input pins over $target ps"

set swapped {}
set refused {}
foreach entry $over {
  lassign $entry slew name
  set pin [get_pins $name]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -quiet -of_objects $driver]
  if { [llength $driver] != 1 || $cell == "" } {
    lappend refused "$name ([format %.1f $slew] ps): not driven by one cell"
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $swapped [$inst getName]] >= 0 } {
    continue
  }
  set twin [rapla::slvt_twin $inst _L _SL]
  set hold [get_property $driver slack_min]
  if { $twin == "NULL" } {
    lappend refused "$name ([format %.1f $slew] ps): driver [$inst getName] is $master"
  } elseif { $hold < $guard } {
    lappend refused "$name ([format %.1f $slew] ps): driver [$inst getName] has [format %.1f $hold] ps of hold slack"
  } else {
    $inst swapMaster $twin
    lappend swapped [$inst getName]
    puts [format "Slew: %-48s %6.1f ps, driver %s to %s (hold slack %.1f ps)" \
      $name $slew [$inst getName] [$twin getName] $hold]
  }
}
puts "Slew: [llength $swapped] drivers swapped to SLVT"
lassign [rapla::slvt_count] slvt cells
puts "Slew: SLVT $slvt of $cells cells"

rapla::report_slew "after the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set still [rapla::slew_over $target]
puts "Slew: [llength $still] input pins over $target ps after the swaps"
foreach entry [lrange $still 0 9] {
  puts [format "Slew:   %-48s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
foreach line $refused {
  puts "Slew: no swap for $line"
}
if { [sta::max_slew_violation_count] > 0 } {
  error "Slew: [sta::max_slew_violation_count] pins still over their library limit"
}
orfs_write_db $::env(RESULTS_DIR)/5_6_slew.odb
