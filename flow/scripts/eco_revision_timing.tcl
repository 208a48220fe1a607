# ----------------------------------------------------------------------------
# eco_revision_timing.tcl: timing of the paths that the ECO changed
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make eco-timing), one session for each
# corner and mode: setup at SS, hold at FF, with the SPEF extracted from the
# database. The changed paths end at the changed registers' D pins (scan
# inputs in shift) or start at their clock pins.

source flow/scripts/setup.tcl

proc rapla::write_lines {path lines} {
  set stream [open $path w]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
}

set revision $::env(ECO_TIMING_REVISION)
set corner $::env(ECO_TIMING_CORNER)
set mode   $::env(ECO_TIMING_MODE)
set work   $::env(ECO_WORK)
set delay  [expr { $corner == "SS" ? "max" : "min" }]

foreach library [expr { $corner == "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }] {
  read_liberty $library
}
read_db $::env(ECO_TIMING_ODB)

# Read as the sign-off modes read it, with the test pins held
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc [expr { $mode == "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE) }]
read_spef $::env(ECO_TIMING_SPEF)
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose SE is held at 1. In
# shift the scan flops keep SE at 1 and the gates a live clock, as in
# ci_check.tcl.
set block [ord::get_db_block]
if { $mode == "shift" } {
  unset_case_analysis [get_ports scan_en]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set_case_analysis 1 [get_pins [$inst getName]/SE]
    } elseif { [string match ICG* $master] } {
      set_case_analysis 0 [get_pins [$inst getName]/SE]
    }
  }
}

# ---------------------------------------------------------------- paths
set stream [open $work/eco_changed.txt]
set registers [split [string trim [read $stream]] "\n"]
close $stream

set summary {}
set report $work/timing_${revision}_${corner}_${mode}.rpt
set summary_path $work/timing_${revision}_${corner}_${mode}.txt
file delete $report
foreach register $registers {
  set found ""
  foreach inst [$block getInsts] {
    if { [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] == $register } {
      set found $inst
      break
    }
  }
  if { $found == "" } {
    lappend summary [format "%-4s %-4s %-6s %-5s %-60s not in this database" $revision $corner $mode $delay $register]
    continue
  }
  set name [$found getName]
  set input [expr { $mode == "func" ? "D" : "SI" }]
  foreach {direction pin_name} [list -to $name/$input -from $name/CLK] {
    set pin [get_pins $pin_name]
    set path [lindex [find_timing_paths -path_delay $delay $direction $pin] 0]
    set label [string map {\\ {}} "[expr { $direction == "-to" ? "to" : "from" }] $pin_name"]
    if { $path == "" } {
      lappend summary [format "%-4s %-4s %-6s %-5s %-62s unconstrained" $revision $corner $mode $delay $label]
      continue
    }
    set other [expr { $direction == "-to" ? [get_property $path startpoint] : [get_property $path endpoint] }]
    lappend summary [format "%-4s %-4s %-6s %-5s %-62s %9.1f ps %s %s" $revision $corner $mode $delay $label \
      [get_property $path slack] [expr { $direction == "-to" ? "from" : "to" }] [get_full_name $other]]
    report_checks -path_delay $delay $direction $pin -digits 1 -fields {slew cap fanout} >> $report
  }
}

rapla::write_lines $summary_path $summary
foreach line $summary {
  puts "ECO timing: $line"
}
