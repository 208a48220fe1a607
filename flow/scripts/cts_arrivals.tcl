# ----------------------------------------------------------------------------
# cts_arrivals.tcl: clock arrival spread at registers, gates and SRAMs
# ----------------------------------------------------------------------------
# Sourced by cts_post.tcl. Sign-off holds the registers on port paths within
# 30 ps of the mean arrival at every corner; this report gives the same
# figures at each stage of the tree hook.

source /opt/signoff/sdc.tcl

# Clock pins of the registers on timed paths from and to the named ports
proc rapla::port_register_pins {patterns} {
  set pins {}
  set inputs  [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set ends {}
  if { $inputs != "" } {
    foreach path [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
  }
  if { $outputs != "" } {
    foreach path [find_timing_paths -to $outputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 4] {
      lappend ends [get_property $path startpoint]
    }
  }
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell != "" && [string match *DF* [get_property $cell ref_name]] } {
      dict set pins [get_full_name $cell]/CLK 1
    }
  }
  return [dict keys $pins]
}

# Arrival in ps at one clock pin, {corner ps} for the clock named
proc rapla::pin_arrival {name clock} {
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if { ![dict exists $times $clock] } {
    return {}
  }
  return [dict map {corner time} [dict get $times $clock] { expr { $time * 1e12 } }]
}

proc rapla::spread {label times} {
  if { $times == {} } {
    return
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %-22s %6d pins  mean %6.1f  min %6.1f  max %6.1f  spread %+6.1f %+6.1f ps" \
    $label [llength $times] $mean $low $high [expr { $low - $mean }] [expr { $high - $mean }]]
  return $mean
}

# Registers, port registers, clock gates and SRAMs of clk at each corner
proc rapla::report_arrivals {stage} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set groups {
    "port registers" {upd_* sts_* axi_*}
    "  north upd_*"  {upd_*}
    "  north sts_*"  {sts_*}
    "  south axi_*"  {axi_*}
  }
  set ports {}
  foreach {label patterns} $groups {
    dict set ports $label [rapla::port_register_pins $patterns]
  }
  set gates {}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gates [get_full_name $inst]/CLK
  }
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst findITerm clk] != "NULL" && [[$inst findITerm clk] getNet] != "NULL" } {
      lappend srams [$inst getName]/clk
    }
  }
  puts "Clock arrivals of clk, $stage"
  foreach corner [lsort [dict keys [lindex [dict values $registers] 0]]] {
    puts "Corner $corner"
    set all {}
    dict for {pin corners} $registers {
      lappend all [expr { [dict get $corners $corner] * 1e12 }]
    }
    set mean [rapla::spread "registers" $all]
    dict for {label names} $ports {
      set times {}
      foreach name $names {
        set found [rapla::pin_arrival $name clk]
        if { [dict exists $found $corner] } {
          lappend times [dict get $found $corner]
        }
      }
      if { $times != {} } {
        set low  [expr { [tcl::mathfunc::min {*}$times] - $mean }]
        set high [expr { [tcl::mathfunc::max {*}$times] - $mean }]
        puts [format "  %-22s %6d pins  from the register mean %+6.1f to %+6.1f ps" $label [llength $times] $low $high]
      }
    }
    foreach {label names} [list "clock gates" $gates "SRAMs" $srams] {
      set times {}
      foreach name $names {
        set found [rapla::pin_arrival $name clk]
        if { [dict exists $found $corner] } {
          lappend times [dict get $found $corner]
        }
      }
      rapla::spread $label $times
    }
  }
}

# Hold endpoints under the margin, by kind, and the worst paths in full
proc rapla::report_hold_ends {margin} {
  set ports [dict create]
  foreach name [rapla::port_register_pins {upd_* sts_* axi_*}] {
    dict set ports [file dirname $name] 1
  }
  set counts [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell == "" } {
        set kind "output port"
      } elseif { [string match fakeram* [get_property $cell ref_name]] } {
        set kind "SRAM input"
      } elseif { [get_property $pin lib_pin_name] == "SI" } {
        set kind "scan input"
      } elseif { [dict exists $ports [get_full_name $cell]] } {
        set kind "port register"
      } else {
        set kind "register"
      }
      dict incr counts "$corner $kind"
    }
  }
  dict for {key count} $counts {
    puts [format "Hold under %.0f ps: %-26s %6d endpoints" $margin $key $count]
  }
  foreach corner {fast slow} {
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1
  }
}
