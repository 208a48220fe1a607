# ----------------------------------------------------------------------------
# hold.tcl: hold delay cells on scan inputs of the routed block
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make hold) once for each step, HOLD_STEP
# insert or fill. Between them, make eco-route routes the nets that the
# insert step lists, with every other wire held.
#
# The threshold swaps of the ECO stage cannot mend a scan shift path, since
# it holds no logic cell. A scan input whose hold slack at either corner
# lies under HOLD_SCAN_MARGIN gets a delay cell on its own branch, so that
# no functional path sees the delay.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/setup.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/cts_arrivals.tcl

set step   $::env(HOLD_STEP)
set work   $::env(HOLD_WORK)
set margin $::env(HOLD_SCAN_MARGIN)
set cell   HB4xp67_ASAP7_75t_L
file mkdir $work

proc rapla::read_timing {spef} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Scan input pins under the margin at any corner, with the worst slack
proc rapla::scan_inputs_under {margin} {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if { [get_cells -quiet -of_objects $pin] == "" || [get_property $pin lib_pin_name] != "SI" } {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if { ![dict exists $found $name] || $slack < [dict get $found $name] } {
        dict set found $name $slack
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------- insert
# The ECO stage's SPEF serves, since its swaps leave the wires as they are.
if { $step == "insert" } {
  load_design 5_4_eco.odb 5_1_grt.sdc
  rapla::read_timing $::env(RESULTS_DIR)/5_4_eco.spef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends [rapla::scan_inputs_under $margin]
  puts "Hold: [dict size $ends] scan inputs under $margin ps"
  if { [dict size $ends] == 0 } {
    error "Hold: no scan input under $margin ps, so this stage has nothing to do"
  }

  set cells {}
  set nets {}
  set lines {}
  foreach name [lsort [dict keys $ends]] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [[$iterm getNet] getName]
    lassign [rapla::center $iterm] x y
    insert_buffer -buffer_cell $cell -load_pins $pin -location \
      [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name hold_si_ -net_name hold_si_net_

    # The tool may append a number to the names, so the cell is found as
    # the driver of the scan input's new net
    set inst NULL
    foreach term [[$iterm getNet] getITerms] {
      if { [$term isOutputSignal] } {
        set inst [$term getInst]
      }
    }
    if { $inst == "NULL" || [[$inst getMaster] getName] != $cell } {
      error "Hold: no $cell drives $name after insert_buffer"
    }
    set buffer [$inst getName]
    lappend cells $inst
    lappend nets $net [[[$inst findITerm Y] getNet] getName]
    lappend lines [format "%-60s %7.1f ps  %s" $name [dict get $ends $name] $buffer]
  }
  rapla::write_lines $work/hold_cells.txt $lines

  set spacers [rapla::place_new_cells $cells]
  puts "Hold: [llength $cells] $cell cells placed, [llength $spacers] spacers removed"
  foreach line $lines {
    puts "Hold: $line"
  }
  foreach name [lsort [dict keys $ends]] {
    puts [format "Hold: %-60s %7.1f ps after, the new net unextracted" $name \
      [get_property [get_pins $name] slack_min]]
  }
  rapla::write_lines $work/hold_nets.txt [lsort -unique $nets]
  write_db $work/hold_placed.odb
}

# ---------------------------------------------------------------- fill
# Spacers go back into the gaps under a prefix of their own. The routed
# block is then extracted and timed, and a scan input still under 0 ps
# fails the stage.
if { $step == "fill" } {
  load_design 5_5_hold_routed.odb 5_1_grt.sdc
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  filler_placement -prefix FILLER_HOLD_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "Hold: [expr { [llength [$block getInsts]] - $before }] spacers placed"

  # Written before any parasitics, as in the ECO stage
  orfs_write_db $::env(RESULTS_DIR)/5_5_hold.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/hold.spef
  rapla::read_timing $work/hold.spef
  puts "Hold: routed and extracted"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  rapla::report_hold_ends 0
  set ends [rapla::scan_inputs_under 0]
  if { [dict size $ends] > 0 } {
    error "Hold: [dict size $ends] scan inputs still under 0 ps: [join [lrange [dict keys $ends] 0 9] {, }]"
  }
  puts "Hold: PASS, no scan input under 0 ps"
}
