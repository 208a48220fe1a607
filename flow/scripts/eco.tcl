# ----------------------------------------------------------------------------
# eco.tcl: setup and hold repair on the routed block by threshold swaps
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make eco) once for each round, ECO_ROUND
# 0 to the Makefile's ECO_ROUNDS. The routed wires stay as they are: a cell
# only changes between its LVT and SLVT twins, which have the same
# footprint and pins, so no net is routed again.
#
# Why swaps: an incremental detailed route of 41 nets on the routed block
# of route-8122012 (guides kept on those nets alone) took 7 minutes of pin
# access and over 40 minutes of its first two passes at 30 GB, which does not
# fit beside the flow. And OpenROAD stops with a segmentation fault when a
# cell's master is swapped while the extracted parasitics are annotated
# (repair_timing's own threshold swap did so too), so each round swaps
# before it reads the parasitics:
#
#   round 0  extract the routed block (the swaps leave the wires alone, so
#            this SPEF serves every round), time it, list the swaps
#   round N  apply the list of round N-1, read the SPEF, time, list again
#
# The list of a round: every LVT cell on a path whose setup slack lies
# under setup_target goes to SLVT if its output keeps at least hold_guard
# of hold slack; every SLVT cell on a path whose hold slack lies under
# hold_target goes back to LVT if its output keeps at least setup_guard of
# setup slack. Flip-flops, clock gates and clock buffers keep their cells,
# and the SLVT share stays under slvt_share (the floorplan check allows
# 25%).

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
if { $round == 0 } {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
} else {
  load_design 5_4_eco.odb 5_1_grt.sdc
}
source flow/scripts/setup.tcl
source flow/scripts/cts_arrivals.tcl
source flow/scripts/slvt_swap.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Targets and guards in ps
set setup_target 10
set hold_target   3
set setup_guard  30
set hold_guard   20
set slvt_share   0.20
set spef         $::env(RESULTS_DIR)/5_4_eco.spef

proc rapla::swap_list {round} {
  return $::env(RESULTS_DIR)/5_4_eco_swaps_$round.txt
}

proc rapla::report_eco {title} {
  puts "ECO: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  rapla::report_hold_ends 0
}

# ---------------------------------------------------------------- swaps
set swapped 0
if { $round > 0 } {
  set stream [open [rapla::swap_list [expr { $round - 1 }]]]
  foreach line [split [read $stream] "\n"] {
    if { $line == "" } {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" } {
      error "ECO: cannot swap '$name' to '$master_name'"
    }
    $inst swapMaster $master
    incr swapped
  }
  close $stream
  puts "ECO: round $round applied $swapped swaps of round [expr { $round - 1 }]"
}

# Written before any parasitics: extract_parasitics drops the router's patch
# wires from the database, and a database written after it in route-718cae4's
# first ECO left 13,286 M2 minimum-area violations that sign-off found.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# ---------------------------------------------------------------- parasitics
# ASAP7 has one set of extraction rules; each corner reads the SPEF itself,
# since one read_spef leaves the fast corner's hold a few ps off.
if { $round == 0 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
rapla::report_eco "round $round, $swapped swaps applied"

# ---------------------------------------------------------------- next list
lassign [rapla::slvt_count] slvt cells
set room [expr { int($slvt_share * $cells) - $slvt }]

# A search frees the path ends of the one before, so each list is made
# before the next search.
set setup_ends [find_timing_paths -path_delay max -slack_max $setup_target \
                  -group_path_count 100000 -endpoint_path_count 1]
set setup_count [llength $setup_ends]
set slvt_swaps [rapla::list_swaps $setup_ends _L _SL slack_min $hold_guard $room]
set hold_ends [find_timing_paths -path_delay min -slack_max $hold_target \
                 -group_path_count 100000 -endpoint_path_count 1]
set hold_count [llength $hold_ends]
set lvt_swaps  [rapla::list_swaps $hold_ends _SL _L slack_max $setup_guard 1000000]
set swaps [concat $slvt_swaps $lvt_swaps]
puts [format "ECO: round %d lists %d swaps to SLVT (%d setup endpoints under %s ps, room %d) and %d to LVT (%d hold endpoints under %s ps); SLVT %d of %d cells" \
  $round [llength $slvt_swaps] $setup_count $setup_target $room [llength $lvt_swaps] $hold_count $hold_target $slvt $cells]
set stream [open [rapla::swap_list $round] w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
