# ----------------------------------------------------------------------------
# check_floorplan.tcl: floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make check-floorplan), so the flow's
# settings are in the environment. CHECK_ODB names the placed database,
# by default the globally placed one; the floorplan database gives the
# starting utilization.

set results   $::env(RESULTS_DIR)
set placed    [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_3_place_gp.odb" }]
set floorplan "$results/2_floorplan.odb"
set failures  {}
set passes    0

proc expect {condition item} {
  upvar failures failures passes passes
  if { [uplevel 1 [list expr $condition]] } {
    incr passes
  } else {
    lappend failures $item
  }
}

proc um {value} {
  return [expr { $value / 1000.0 }]
}

# ---------------------------------------------------------------- settings
expect {$::env(MAX_ROUTING_LAYER) == "M7"} "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
expect {$::env(FLOORPLAN_UTILIZATION) == 50} "FLOORPLAN_UTILIZATION is $::env(FLOORPLAN_UTILIZATION)"
expect {$::env(FLOORPLAN_ASPECT) == 4} "FLOORPLAN_ASPECT is $::env(FLOORPLAN_ASPECT)"
expect {[lsort $::env(IO_PLACER_V)] == {M5 M7}} "pin layers are $::env(IO_PLACER_V), not M5 M7"
expect {[string match "*-exclude left:\\**" $::env(PLACE_PINS_ARGS)] &&
        [string match "*-exclude right:\\**" $::env(PLACE_PINS_ARGS)]} \
  "PLACE_PINS_ARGS does not exclude the east and west edges"

# ---------------------------------------------------------------- utilization
# Cells, taps and macros over the core, as the floorplan stage left them
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan
set block [[$start getChip] getBlock]
set core  [$block getCoreArea]
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match CORE* [$master getType]] } {
    set used [expr { $used + [$master getWidth] * double([$master getHeight]) }]
  }
}
set utilization [expr { 100.0 * $used / ([$core dx] * double([$core dy])) }]
puts [format "Floorplan: core %.3f x %.3f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $utilization]
expect {abs($utilization - 50.0) <= 2.0} \
  [format "utilization at the floorplan is %.1f%%, not 50%% within 2" $utilization]
set aspect [expr { double([$core dy]) / [$core dx] }]
expect {abs($aspect - 4.0) <= 0.04} [format "the core is %.3f times as tall as wide, not 4" $aspect]
odb::dbDatabase_destroy $start

# ---------------------------------------------------------------- placed design
read_db $placed
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "Placed: $placed"

# ---------------------------------------------------------------- macros
# West column mirrored with pins east, east column unmirrored with pins west,
# both on the core edge; staging lowest, the free list above write staging,
# run buffer banks above both in bank order.
set sides {
  u_runbuf_a_bank* west MY
  u_rdstage_*      west MY
  u_runbuf_b_bank* east R0
  u_wrstage_*      east R0
  u_freelist*      east R0
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
expect {[llength $macros] == 13} "[llength $macros] macros, not 13"
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set rule ""
  foreach {pattern side orientation} $sides {
    if { [string match $pattern $name] } {
      set rule [list $side $orientation]
      break
    }
  }
  expect {$rule != ""} "macro $name has no side"
  if { $rule == "" } {
    continue
  }
  lassign $rule side orientation
  expect {[$inst getOrient] == $orientation} "macro $name is [$inst getOrient], not $orientation"
  if { $side == "west" } {
    expect {[$box xMin] == [$core xMin]} "macro $name is not on the west core edge"
  } else {
    expect {[$box xMax] == [$core xMax]} "macro $name is not on the east core edge"
  }
  set low($name) [$box yMin]
  set high($name) [$box yMax]
  set left($name) [$box xMin]
  set right($name) [$box xMax]
}

proc first {pattern} {
  upvar low low
  return [lindex [lsort [array names low $pattern]] 0]
}
set stage_top [expr { max($high([first u_rdstage_hi*]), $high([first u_wrstage_hi*])) }]
expect {$low([first u_freelist*]) >= $high([first u_wrstage_hi*])} "the free list is not above write staging"
expect {$low([first u_runbuf_a_bank0*]) > $high([first u_freelist*])} "run buffers are not above the free list"
for { set bank 0 } { $bank < 4 } { incr bank } {
  set a [first u_runbuf_a_bank$bank*]
  set b [first u_runbuf_b_bank$bank*]
  expect {$low($a) == $low($b)} "banks $bank of A and B are not in one row"
  expect {[um [expr { $left($b) - $right($a) }]] >= 30.0} "the channel of row $bank is under 30 um"
  if { $bank > 0 } {
    expect {$low($a) > $low([first u_runbuf_a_bank[expr { $bank - 1 }]*])} "bank $bank is not above bank [expr { $bank - 1 }]"
  }
}
foreach west [array names low u_rdstage_*] {
  foreach east [array names low u_wrstage_*] {
    if { $low($west) == $low($east) } {
      expect {[um [expr { $left($east) - $right($west) }]] >= 30.0} "the staging channel is under 30 um"
    }
  }
}

# ---------------------------------------------------------------- keep-outs
# No row, and no legally placed cell, inside a macro's halo
set halo_x [expr { int($::env(MACRO_ROWS_HALO_X) * 1000) }]
set halo_y [expr { int($::env(MACRO_ROWS_HALO_Y) * 1000) }]
proc in_halo {box} {
  upvar macros macros halo_x halo_x halo_y halo_y
  foreach macro $macros {
    set keep [$macro getBBox]
    if { min([$box xMax], [$keep xMax] + $halo_x) > max([$box xMin], [$keep xMin] - $halo_x) &&
         min([$box yMax], [$keep yMax] + $halo_y) > max([$box yMin], [$keep yMin] - $halo_y) } {
      return [$macro getName]
    }
  }
  return ""
}
set rows_in 0
foreach row [$block getRows] {
  if { [in_halo [$row getBBox]] != "" } {
    incr rows_in
  }
}
expect {$rows_in == 0} "$rows_in rows reach into a macro halo"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
set cells_in 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height } {
    set legal 0
  }
  if { [in_halo [$inst getBBox]] != "" } {
    incr cells_in
  }
}
if { $legal } {
  expect {$cells_in == 0} "$cells_in cells inside a macro halo"
} else {
  puts "Keep-outs: cells are not legalized yet, only the rows are checked"
}

# ---------------------------------------------------------------- threshold voltage
set share [expr { 100.0 * $slvt / $cells }]
puts [format "Cells: %d, SLVT %d (%.1f%%)" $cells $slvt $share]
expect {$share <= 25.0} [format "SLVT is %.1f%% of the cells, over 25%%" $share]

# ---------------------------------------------------------------- pins
# North: clock at the centre, resets, test, ingress, summary, ring and scan.
# South: AXI read channel on the west half, write channel on the east half.
# Signals on M5 or M7; VDD and VSS on M9 over the full height.
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] in {POWER GROUND} } {
        expect {$layer == "M9"} "supply pin $name on $layer"
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      if { [$box yMax] >= [$die yMax] } {
        set edge north
      } elseif { [$box yMin] <= [$die yMin] } {
        set edge south
      } else {
        set edge side
      }
      expect {$layer in {M5 M7}} "pin $name on $layer"
      if { [string match axi_* $name] } {
        set half [expr { [regexp {^axi_(ar|r)} $name] ? "west" : "east" }]
        expect {$edge == "south"} "pin $name on the $edge edge, not the south"
        expect {($half == "west") == ($x < $middle)} "pin $name is not on the $half half of the south edge"
      } else {
        expect {$edge == "north"} "pin $name on the $edge edge, not the north"
      }
      if { $name == "clk" } {
        expect {abs($x - $middle) <= 1000} [format "clk is %.2f um from the north edge centre" [um [expr { $x - $middle }]]]
      }
    }
  }
}
foreach name {VDD VSS} {
  set tall 0
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax] } {
        incr tall
      }
    }
  }
  expect {$tall > 0} "$name has no pin over the full height"
}

# ---------------------------------------------------------------- wires
# Signal wiring stays on M1 to M7; M8 and M9 carry only the supplies
# (CHECK_SUPPLY_LAYERS replaces the list, for the check's own test)
set supply_layers [expr { [info exists ::env(CHECK_SUPPLY_LAYERS)] ? $::env(CHECK_SUPPLY_LAYERS) : {M8 M9} }]
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                           $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      lappend layers [[$decoder getLayer] getName]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
set routed_nets 0
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  set wire [$net getWire]
  if { !$supply && $wire != "NULL" } {
    incr routed_nets
    foreach layer [wire_layers $wire] {
      expect {$layer ni $supply_layers} "signal net [$net getName] routed on $layer"
    }
  }
  if { !$supply } {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] && [[$shape getTechLayer] getName] in $supply_layers } {
          lappend failures "signal net [$net getName] has special wiring on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}

puts "Routed signal nets: $routed_nets, layers other than $supply_layers"

# ---------------------------------------------------------------- scan
# 17 chains from scan_in[i] to scan_out[i], every scan flop in one of them,
# one clock to a chain (16 for ring_clk), none ending on a synchronizer's
# first stage, and every scan enable on scan_en.
proc root_port {iterm} {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next ""
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        foreach pin {CLK A} {
          if { [[$driver getInst] findITerm $pin] != "NULL" } {
            set next [[$driver getInst] findITerm $pin]
            break
          }
        }
      }
    }
    if { $next == "" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

# The scan input pin that the net drives, past buffers
# Repeaters that a chain may pass: buffers, inverters and the hold cells
# that repair puts on the shift paths
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match INV* $master] || [string match HB* $master] }]
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      lappend found $inst
    } elseif { [is_repeater $inst] } {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $name } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      if { [is_repeater $inst] && ![string match INV* [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $name] } {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
    expect {[root_port [$inst findITerm SE]] == "scan_en"} "[$inst getName]/SE is not on scan_en"
  } elseif { [string match ICG* $master] } {
    expect {[root_port [$inst findITerm SE]] == "scan_en"} "clock gate [$inst getName]/SE is not on scan_en"
  } elseif { [string match DFF* $master] } {
    lappend failures "[$inst getName] is a $master, not a scan flop"
  }
}

set chained 0
for { set chain 0 } { $chain < 17 } { incr chain } {
  set clock [expr { $chain == 16 ? "ring_clk" : "clk" }]
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while { [llength $loads] == 1 && $length <= $scan_flops } {
    set flop [lindex $loads 0]
    incr length
    expect {[root_port [$flop findITerm CLK]] == $clock} "chain $chain: [$flop getName] is not clocked by $clock"
    set last $flop
    set output [[$flop findITerm QN] getNet]
    if { $output == "NULL" } {
      break
    }
    set loads [scan_loads $output]
  }
  expect {[llength $loads] <= 1} "chain $chain forks after $length flops"
  expect {$last != "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} \
    "chain $chain does not end on scan_out\[$chain\]"
  if { $last != "" } {
    expect {![string match *sync_stage1* [$last getName]]} "chain $chain ends on [$last getName]"
  }
  incr chained $length
  lappend lengths $length
}
puts "Scan: $scan_flops scan flops, chains of $lengths"
expect {$chained == $scan_flops} "chains hold $chained of $scan_flops scan flops"

# ---------------------------------------------------------------- verdict
foreach failure [lrange $failures 0 39] {
  puts "FAIL $failure"
}
if { [llength $failures] > 40 } {
  puts "FAIL ... [expr { [llength $failures] - 40 }] more"
}
if { [llength $failures] } {
  utl::error FLW 920 "check_floorplan: [llength $failures] failures, $passes checks passed"
}
puts "check_floorplan: $passes checks passed"
