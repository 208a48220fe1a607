# ----------------------------------------------------------------------------
# cts_post.tcl: constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------
# POST_CTS hook, with SKIP_CTS_REPAIR_TIMING set. The port budgets count
# from the registers' mean clock arrival once the tree exists, so the SDC is
# read again before repair; ORFS has dropped SDC_FILE by now.

source flow/scripts/setup.tcl
source flow/scripts/cts_arrivals.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# ---------------------------------------------------------------- leaves
# Once the tree is built, and before the SRAM clock pins join it. The
# tree builder sets a buffer at its branch point, and a sparse
# tree can leave that point far from the sinks: on route-8122012 the leaf
# buffer clkbuf_leaf_13_ring_clk_regs drove three registers spread over
# 240 um of height, and the one at the north edge, 118 um away, missed the
# 60 ps clock slew limit (150.6 ps at TT).
#
# A clock buffer whose loads are all sinks (register or clock gate clock
# pins) and one of which lies more than leaf_reach um from it is treated so:
# its sinks are grouped, every sink within leaf_group um of another in its
# group; the largest group keeps the buffer, and each other group gets a
# copy of it fed from the buffer's own input net. Each buffer then moves to
# the centre of its group's bounding box, so that the long wire runs from
# the parent, which drives only buffer inputs. Repair and legalization
# follow below.

set leaf_reach 60.0
set leaf_group 40.0

# Sink groups of a list of {iterm x y}: single linkage at limit DB units
proc rapla::sink_groups {sinks limit} {
  set groups {}
  while { [llength $sinks] > 0 } {
    set group [list [lindex $sinks 0]]
    set sinks [lrange $sinks 1 end]
    set grown 1
    while { $grown } {
      set grown 0
      set rest {}
      foreach sink $sinks {
        lassign $sink - x y
        set near 0
        foreach member $group {
          lassign $member - mx my
          if { abs($x - $mx) + abs($y - $my) <= $limit } {
            set near 1
            break
          }
        }
        if { $near } {
          lappend group $sink
          set grown 1
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
    }
    lappend groups $group
  }
  return [lsort -command {apply {{a b} { expr { [llength $b] - [llength $a] } }}} $groups]
}

# Centre of the bounding box of a group of {iterm x y}
proc rapla::group_centre {group} {
  set xs [lsort -integer [lmap sink $group { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $group { lindex $sink 2 }]]
  return [list [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }] \
    [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }]]
}

proc rapla::relocate_leaves {reach group_limit} {
  set block [ord::get_db_block]
  set dbu [rapla::dbu]
  set moved 0
  set added 0
  set leaves {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
      lappend leaves $inst
    }
  }
  foreach inst $leaves {
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    lassign [$inst getLocation] bx by
    set sinks {}
    set leaf 1
    set far 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match BUF* [[$load getMaster] getName]] || [[$load getMaster] isBlock] } {
        set leaf 0
        break
      }
      lassign [rapla::center $iterm] x y
      lappend sinks [list $iterm $x $y]
      set far [expr { max($far, (abs($x - $bx) + abs($y - $by)) / double($dbu)) }]
    }
    if { !$leaf || [llength $sinks] == 0 || $far <= $reach } {
      continue
    }
    set groups [rapla::sink_groups $sinks [expr { round($group_limit * $dbu) }]]
    set parent [[$inst findITerm A] getNet]
    set index 0
    foreach group $groups {
      lassign [rapla::group_centre $group] x y
      if { $index == 0 } {
        set buffer $inst
      } else {
        set name "[$inst getName]_split_$index"
        set buffer [odb::dbInst_create $block [$inst getMaster] $name]
        set group_net [odb::dbNet_create $block "${name}_net"]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $group_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $group_net
        }
        incr added
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "Clock: %s drives %d of %d sinks from (%.1f, %.1f), %.1f um from (%.1f, %.1f)" \
        [$buffer getName] [llength $group] [llength $sinks] [expr { $x / double($dbu) }] \
        [expr { $y / double($dbu) }] [expr { (abs($x - $bx) + abs($y - $by)) / double($dbu) }] \
        [expr { $bx / double($dbu) }] [expr { $by / double($dbu) }]]
      incr index
    }
    incr moved
  }
  global_connect
  puts "Clock: $moved leaf buffers with sinks beyond $reach um regrouped, $added buffers added"
}

rapla::relocate_leaves $leaf_reach $leaf_group

# ---------------------------------------------------------------- scan order
source flow/scripts/scan_order.tcl
rapla::order_chains [expr { $rapla::core_chains + 1 }]

# ---------------------------------------------------------------- SRAM clocks
source flow/scripts/cts_sram.tcl
rapla::report_arrivals "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
rapla::report_hold_ends $::env(HOLD_SLACK_MARGIN)

# ---------------------------------------------------------------- repair
# The platform bars the HB delay cells with its *xp* pattern. Hold repair
# gets them for this step only: with buffers alone it reached the 20% buffer
# limit (RSZ-0060) before the scan and port hold paths were closed.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper
rapla::report_hold_cells "after repair"
if { [rapla::separate_hold_branches] > 0 } {
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  rapla::report_hold_cells "after separate repair"
}
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- result
estimate_parasitics -placement
rapla::report_arrivals "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
