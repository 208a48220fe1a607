# ----------------------------------------------------------------------------
# ci_check.tcl: constraints, macros and supplies after global placement
# ----------------------------------------------------------------------------
# Run through ORFS's run target, one session for each mode (CHECK_MODE), on
# the globally placed database. Fails on a query of the mode's SDC that
# matches nothing, an illegal macro or a supply that is not connected. The
# mode's unconstrained endpoints go to a list; the Makefile fails on those
# that no mode constrains (scan_out, say, is timed in shift only).

source flow/scripts/setup.tcl

set mode     $::env(CHECK_MODE)
set sdc_file [expr { $mode == "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE) }]
set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb" }]
set failures {}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database
puts "Check $mode: $database with $sdc_file"

# ---------------------------------------------------------------- SDC
# Every name or pattern in an object query of the SDC must find something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if { [llength $args] && ![string match -* [lindex $args end]] &&
         [lsearch -regexp [lrange $args 0 end-1] {^-(of_objects|filter)$}] < 0 } {
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if { [::ci_COMMAND -quiet {*}$options $pattern] == {} } {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    } elseif { $found == {} } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Read as the timing modes read it, with the test pins held
unset -nocomplain ::env(FLOW_SCAN_FREE)
if { [catch { read_sdc $sdc_file } message] } {
  lappend failures "read_sdc: $message"
}
foreach query $unmatched {
  lappend failures "SDC query matches nothing: $query"
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every gated register of the shift mode unclocked (sign-off
# times them). Here the scan flops keep SE at 1 and the gates keep a live
# clock, as in silicon.
if { $mode == "shift" } {
  unset_case_analysis [ci_get_ports scan_en]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set_case_analysis 1 [ci_get_pins [$inst getName]/SE]
    } elseif { [string match ICG* $master] } {
      set_case_analysis 0 [ci_get_pins [$inst getName]/SE]
    }
  }
}

# An endpoint that check_setup lists is still constrained if a bound times
# it (the reset synchronizers' first stages, under set_max_delay)
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set heading ""
set unconstrained {}
foreach line [split $setup_report "\n"] {
  if { [string trim $line] == "" } {
    continue
  }
  if { ![string match " *" $line] } {
    set heading $line
    if { ![string match "*unconstrained endpoints*" $line] } {
      lappend failures "check_setup: $line"
    }
    continue
  }
  set item [string trim $line]
  if { [string match "*unconstrained endpoints*" $heading] } {
    set pin [sta::find_pin $item]
    if { $pin == "NULL" || $pin == "" } {
      set pin [ci_get_ports -quiet $item]
    }
    if { $pin == {} || ![llength [find_timing_paths -to $pin -path_delay max]] } {
      lappend unconstrained $item
    }
    continue
  }
  lappend failures "check_setup: $item ($heading)"
}
set stream [open $::env(LOG_DIR)/ci_check_$mode.unconstrained w]
foreach item [lsort $unconstrained] {
  puts $stream $item
}
close $stream
puts "Check $mode: [llength $unconstrained] endpoints unconstrained in this mode"

# ---------------------------------------------------------------- macros
# Inside the core, on the manufacturing grid, placed for good and apart
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 13 } {
  lappend failures "[llength $macros] macros, 13 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other getName] > $name &&
         min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
         min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin]) } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# ---------------------------------------------------------------- supplies
# Every instance's supply pins on VDD or VSS, the grid whole, both nets pinned
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $wanted } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}

# The kit gives M8 and M9 no resistance, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
    lappend failures "supply $name has no block pin"
    continue
  }
  if { [catch { check_power_grid -net $name -floorplanning } message] } {
    lappend failures "supply $name: $message"
  }
}

# ---------------------------------------------------------------- verdict
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if { [llength $failures] > 50 } {
  puts "FAIL ... [expr { [llength $failures] - 50 }] more"
}
if { [llength $failures] } {
  utl::error FLW 910 "ci_check $mode: [llength $failures] failures"
}
puts "ci_check $mode: clean"
