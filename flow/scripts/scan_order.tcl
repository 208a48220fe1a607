# ----------------------------------------------------------------------------
# scan_order.tcl: scan chains reordered by clock leaf
# ----------------------------------------------------------------------------
# Sourced by cts_post.tcl once the leaves are final. A chain keeps its
# registers, its first and its last; between them it takes the registers of
# one clock net after another, so that shift paths run between registers of
# one leaf, whose clocks arrive together and need no hold delay.

proc rapla::is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc rapla::is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# The register or port that drives a scan input, through buffers
proc rapla::scan_source {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return {}
    }
    set inst [$driver getInst]
    if { [rapla::is_scan_flop $inst] } {
      return [list flop $inst]
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Buffers left with nothing to drive go, up to the first that still drives
proc rapla::drop_unloaded {net} {
  set block [ord::get_db_block]
  while { $net != "NULL" } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver == "" || [rapla::is_scan_flop $driver] } {
      return
    }
    set input [$driver findITerm A]
    set next [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc rapla::distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Nearest neighbour tour through flops from inst
proc rapla::tour {from flops} {
  set order {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [rapla::distance $from $flop]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set from [lindex $flops $best]
    lappend order $from
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc rapla::leaf_changes {flops} {
  set changes 0
  set length 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if { [[$previous findITerm CLK] getNet] != [[$flop findITerm CLK] getNet] } {
      incr changes
    }
    incr length [rapla::distance $previous $flop]
  }
  return [list $changes [expr { $length / double([rapla::dbu]) }]]
}

proc rapla::order_chains {chains} {
  set block [ord::get_db_block]

  # Successor of each port and register along the chains
  set next [dict create]
  foreach inst [$block getInsts] {
    if { ![rapla::is_scan_flop $inst] } {
      continue
    }
    set source [rapla::scan_source [$inst findITerm SI]]
    if { $source == {} } {
      utl::error FLW 912 "The scan input of [$inst getName] has no register or port behind it"
    }
    lassign $source kind from
    set key [expr { $kind == "port" ? $from : [$from getName] }]
    if { [dict exists $next $key] } {
      utl::error FLW 913 "$key drives two scan inputs"
    }
    dict set next $key $inst
  }

  set before_changes 0
  set after_changes 0
  set before_length 0.0
  set after_length 0.0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set key "scan_in\[$chain\]"
    set flops {}
    while { [dict exists $next $key] } {
      set flop [dict get $next $key]
      lappend flops $flop
      set key [$flop getName]
    }
    if { [llength $flops] < 3 } {
      continue
    }
    lassign [rapla::leaf_changes $flops] changes length
    set before_changes [expr { $before_changes + $changes }]
    set before_length [expr { $before_length + $length }]

    # Registers of each clock net, the nets in a tour from the first register
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set by_leaf [dict create]
    foreach flop [lrange $flops 1 end-1] {
      dict lappend by_leaf [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [list $first]
    set here $first
    while { [dict size $by_leaf] > 0 } {
      set best ""
      set best_distance inf
      dict for {leaf members} $by_leaf {
        foreach flop $members {
          set distance [rapla::distance $here $flop]
          if { $distance < $best_distance } {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      set members [rapla::tour $here [dict get $by_leaf $best]]
      dict unset by_leaf $best
      lappend order {*}$members
      set here [lindex $members end]
    }
    lappend order $last

    # Stitch anew behind the first register
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
      set input [$flop findITerm SI]
      set old [$input getNet]
      set qn [[$previous findITerm QN] getNet]
      if { $old == $qn } {
        continue
      }
      $input disconnect
      $input connect $qn
      rapla::drop_unloaded $old
    }
    lassign [rapla::leaf_changes $order] changes length
    set after_changes [expr { $after_changes + $changes }]
    set after_length [expr { $after_length + $length }]
  }
  puts [format "Scan order: clock net changes along the chains %d before, %d after; scan wire %.0f um before, %.0f um after" \
    $before_changes $after_changes $before_length $after_length]
}

# ---------------------------------------------------------------- hold cells
# Loads reached from a net through hold cells: scan inputs and the rest
proc rapla::hold_loads {net} {
  set scan 0
  set other 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [rapla::is_hold_cell $inst] } {
      lassign [rapla::hold_loads [[$inst findITerm Y] getNet]] more_scan more_other
      incr scan $more_scan
      incr other $more_other
    } elseif { [rapla::is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SI" } {
      incr scan
    } else {
      incr other
    }
  }
  return [list $scan $other]
}

proc rapla::report_hold_cells {when} {
  set scan 0
  set functional 0
  set both 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![rapla::is_hold_cell $inst] } {
      continue
    }
    lassign [rapla::hold_loads [[$inst findITerm Y] getNet]] to_scan to_other
    if { $to_scan > 0 && $to_other > 0 } {
      incr both
    } elseif { $to_scan > 0 } {
      incr scan
    } else {
      incr functional
    }
  }
  puts [format "Hold cells %s: %d serve scan inputs only, %d other pins only, %d both" $when $scan $functional $both]
}

# Pins other than scan inputs behind hold cells that also delay a scan
# input go back to the net ahead of the first hold cell. Hold repair that
# follows delays them on a branch of their own where they need it.
proc rapla::separate_hold_branches {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [rapla::is_hold_cell $inst] } {
      lappend names [$inst getName]
    }
  }
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set input [$inst findITerm A]
    set source [$input getNet]
    while { 1 } {
      set driver ""
      foreach iterm [$source getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || ![rapla::is_hold_cell $driver] } {
        break
      }
      set source [[$driver findITerm A] getNet]
    }
    set output [[$inst findITerm Y] getNet]
    lassign [rapla::hold_loads $output] to_scan to_other
    if { $to_scan == 0 || $to_other == 0 } {
      continue
    }
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if { [$iterm isOutputSignal] || [rapla::is_hold_cell $load] } {
        continue
      }
      if { [rapla::is_scan_flop $load] && [[$iterm getMTerm] getName] == "SI" } {
        continue
      }
      $iterm disconnect
      $iterm connect $source
      incr moved
    }
    rapla::drop_unloaded $output
  }
  puts "Hold cells: $moved pins other than scan inputs moved ahead of the hold cells that delay scan inputs"
  return $moved
}
