# ----------------------------------------------------------------------------
# eco.tcl: timing and slew repair on the routed block
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make eco) on the router's database. The
# block is extracted, repaired at both corners with the SDC read again,
# legalized, and only the nets whose pins changed or moved lose their
# wires and keep their guides for the incremental global and detailed route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/scripts/setup.tcl
source flow/scripts/cts_arrivals.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------- extraction
# ASAP7 has one set of extraction rules; each corner reads the SPEF itself,
# since one read_spef leaves the fast corner's hold a few ps off.
proc rapla::extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc rapla::report_eco {title} {
  puts "ECO: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  rapla::report_arrivals $title
  rapla::report_hold_ends $::env(HOLD_SLACK_MARGIN)
}

rapla::extract 5_4_eco_before
rapla::report_eco "routed, before repair"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# ---------------------------------------------------------------- snapshot
# Master, place and orientation of every instance, and the pins of every net
proc rapla::inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc rapla::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

remove_fillers
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [rapla::inst_state $inst]
}
set before_net [dict create]
foreach net [$block getNets] {
  dict set before_net [$net getName] [rapla::net_pins $net]
}

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design_helper

# The HB delay cells serve hold repair only, as at the clock tree
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells

# Only new and resized cells move: the others are locked while the new ones
# are legalized, so that their wires stay. A trial on the globally routed
# database without the lock moved 7,031 instances for 582 new buffers.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before_inst $name] &&
       [lindex [dict get $before_inst $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- changed nets
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_inst $name] ||
       [dict get $before_inst $name] != [rapla::inst_state $inst] } {
    lappend moved $inst
  }
}
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $before_net $name] ||
       [dict get $before_net $name] != [rapla::net_pins $net] } {
    dict set changed $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
# Nets that the router left with a violation are routed again too
set drc_nets 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  foreach name [regexp -all -inline {net:\S+} [read $stream]] {
    # The report escapes brackets as the database may store them
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set name [string map {\\ ""} $name]
      set net [$block findNet $name]
    }
    if { $net == "NULL" } {
      error "ECO: net $name of $drc_report not found"
    }
    if { ![dict exists $changed $name] } {
      dict set changed $name $net
      incr drc_nets
    }
  }
  close $stream
}
puts "ECO: $drc_nets more nets from the router's violations in $drc_report"

set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts [format "ECO: %d instances new, resized or moved, %d nets changed, %d wires removed" \
  [llength $moved] [dict size $changed] $destroyed]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The global router saves a guide for every net, and the detailed router
# routes every net that has one, over the wires that it keeps: the first
# version of this stage, with all guides, laid a second route on every net
# and reported 1.1 million violations. Only the changed nets keep theirs.
set cleared 0
foreach net [$block getNets] {
  if { ![dict exists $changed [$net getName]] && [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr cleared
  }
}
puts "ECO: guides cleared on $cleared nets that keep their wires"

# ---------------------------------------------------------------- detailed route
# With no cell added, resized or moved, every wire stands and the router is
# not run again
if { [llength $moved] > 0 || [dict size $changed] > 0 } {
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
} else {
  puts "ECO: nothing changed, detailed routing not run"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

rapla::extract 5_4_eco_after
rapla::report_eco "routed, after repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
