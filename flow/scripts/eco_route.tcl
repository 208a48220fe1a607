# ----------------------------------------------------------------------------
# eco_route.tcl: detailed route of changed nets, other wires held
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make eco-route) once for each step,
# ECO_ROUTE_STEP prepare, route, splice, check and markers.
#
# On the whole routed block the router spent 7 minutes in pin access and
# 31 minutes at 30 GB in its first pass for 41 nets (Rapla-ASM runs, section
# 2.9). Here it works in a scratch block read from the input's DEF, where
# each held net is a special net whose wires are special wiring and whose
# pins are disconnected. The router then takes them as fixed metal and
# looks for access only on the pins of the changed nets.
#
# The router and its checker apply no corner spacing between special wiring
# and a net's wiring. Held wires on M2 and above near the changed nets
# therefore get a copy as routing obstructions, which the router keeps
# corner spacing from. The copies stop at M1, where the cells' pins need
# their access.

source flow/scripts/setup.tcl
source flow/scripts/eco_common.tcl

set step     $::env(ECO_ROUTE_STEP)
set work     $::env(ECO_ROUTE_DIR)
set nets_out $work/eco_nets.txt
set scratch  $work/eco_scratch
file mkdir $work

# First word of each line of a list file. Names keep their escaped
# brackets (u_write.b_data\[258\]), so a line is not read as a Tcl list.
proc rapla::read_names {path} {
  set stream [open $path]
  set names {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*([^#\s]\S*)} $line -> name] } {
      lappend names $name
    }
  }
  close $stream
  return $names
}

proc rapla::read_lines {path} {
  set stream [open $path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  return $lines
}

proc rapla::terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc rapla::routable {net} {
  return [expr { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
                 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 }]
}

proc rapla::is_clock {net} {
  if { [$net getSigType] == "CLOCK" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Pin shapes of a master, by pin name, for comparing two masters
proc rapla::pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

# Pins of a net that its wire does not join to the first pin. Shapes that
# touch on one layer are joined, and so are the boxes of one via.
proc rapla::loose_terms {net} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return [rapla::terms $net]
  }
  set shapes {}
  set node 0
  foreach shape [rapla::wire_shapes $wire] {
    if { [lindex $shape 0] == "via" } {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] \
                          [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] \
                          [expr { [$box yMax] + $y }] $node]
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      lappend shapes [list [$layer getName] $x1 $y1 $x2 $y2 $node]
    }
    incr node
  }

  set terms {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    lappend terms [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $node]
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                          [$box xMax] [$box yMax] $node]
      }
    }
    lappend terms [list [$bterm getName] $node]
    incr node
  }

  for { set index 0 } { $index < $node } { incr index } {
    set root($index) $index
  }
  set count [llength $shapes]
  for { set first 0 } { $first < $count } { incr first } {
    lassign [lindex $shapes $first] layer ax1 ay1 ax2 ay2 a
    for { set second [expr { $first + 1 }] } { $second < $count } { incr second } {
      lassign [lindex $shapes $second] other bx1 by1 bx2 by2 b
      if { $layer != $other || $ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2 } {
        continue
      }
      while { $root($a) != $a } { set a $root($a) }
      while { $root($b) != $b } { set b $root($b) }
      set root($b) $a
    }
  }

  set loose {}
  set first_root ""
  foreach term $terms {
    lassign $term name a
    while { $root($a) != $a } { set a $root($a) }
    if { $first_root == "" } {
      set first_root $a
    } elseif { $a != $first_root } {
      lappend loose $name
    }
  }
  return $loose
}

# Markers of a router or checker report, as type|layer|corner|corner|sources
proc rapla::report_markers {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([^)]*)\) - \(([^)]*)\) on Layer (\S+)} $text]
  if { [llength $found] / 6 != [regexp -all {violation type:} $text] } {
    error "ECO route: unparsed markers in $path"
  }
  set markers {}
  foreach {all type sources lower upper layer} $found {
    lappend markers [join [list $type $layer $lower $upper [lsort $sources]] |]
  }
  return $markers
}

# Markers of the checker in each box, each once
proc rapla::drc_markers {boxes report} {
  set markers [dict create]
  set index 0
  foreach box $boxes {
    drt::check_drc -box $box -output_file $report.$index
    foreach marker [rapla::report_markers $report.$index] {
      dict set markers $marker 1
    }
    incr index
  }
  return [dict keys $markers]
}

# Nets of a marker, as the database names them. The checker gives bus bits
# without the escapes of the database.
proc rapla::marker_nets {marker block} {
  set names {}
  foreach source [lindex [split $marker |] end] {
    if { [regexp {^net:(.*)$} $source -> name] } {
      if { [$block findNet $name] == "NULL" } {
        set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
        if { [$block findNet $escaped] != "NULL" } {
          set name $escaped
        }
      }
      if { [$block findNet $name] == "NULL" } {
        error "ECO route: marker net '$name' is not in the database"
      }
      lappend names $name
    }
  }
  return $names
}

# Held nets in a router violation with a changed net join the changed nets
# of the next round, and are written to added. Clock nets are never added.
proc rapla::widen {markers block nets_path added_path} {
  set changed [dict create]
  foreach name [rapla::read_names $nets_path] {
    dict set changed $name 1
  }
  set added [dict create]
  set clocks [dict create]
  foreach marker $markers {
    set names [rapla::marker_nets $marker $block]
    set touched 0
    foreach name $names {
      incr touched [dict exists $changed $name]
    }
    if { !$touched } {
      continue
    }
    foreach name $names {
      if { [dict exists $changed $name] } {
        continue
      } elseif { [rapla::is_clock [$block findNet $name]] } {
        dict set clocks $name 1
      } else {
        dict set added $name [lindex [split $marker |] 0]
      }
    }
  }
  if { [dict size $clocks] > 0 } {
    puts "ECO route: clock nets in markers with changed nets, no net added: [dict keys $clocks]"
    rapla::write_lines $added_path {}
    return
  }
  set stream [open $nets_path a]
  dict for {name type} $added {
    puts $stream "$name $type with a changed net"
  }
  close $stream
  rapla::write_lines $added_path [dict keys $added]
  puts "ECO route: [dict size $added] held nets added to the changed nets: [dict keys $added]"
}

# An obstruction over a shape on M2 or above that touches a tile of near;
# 1 if one was made
proc rapla::copy_near {block layer x1 y1 x2 y2 near tile} {
  if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] < 2 } {
    return 0
  }
  for { set column [expr { $x1 / $tile }] } { $column <= $x2 / $tile } { incr column } {
    for { set row [expr { $y1 / $tile }] } { $row <= $y2 / $tile } { incr row } {
      if { [dict exists $near "$column $row"] } {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        return 1
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------- prepare
if { $step == "prepare" } {
  read_db $::env(ECO_ROUTE_ODB)
  set block [ord::get_db_block]
  set changed [dict create]

  # Listed nets
  if { [info exists ::env(ECO_ROUTE_NETS)] && $::env(ECO_ROUTE_NETS) != "" } {
    foreach name [rapla::read_names $::env(ECO_ROUTE_NETS)] {
      if { [$block findNet $name] == "NULL" } {
        error "ECO route: listed net '$name' is not in $::env(ECO_ROUTE_ODB)"
      }
      dict set changed $name listed
    }
  }

  # Nets with two pins or more and no wire
  foreach net [$block getNets] {
    if { [rapla::routable $net] && [$net getWire] == "NULL" && ![dict exists $changed [$net getName]] } {
      dict set changed [$net getName] "no wire"
    }
  }

  # Pins, places and pin shapes against the reference
  if { [info exists ::env(ECO_ROUTE_REF)] && $::env(ECO_ROUTE_REF) != "" } {
    set reference_db [odb::dbDatabase_create]
    odb::read_db $reference_db $::env(ECO_ROUTE_REF)
    set reference [[$reference_db getChip] getBlock]

    set moved [dict create]
    foreach inst [$block getInsts] {
      set old [$reference findInst [$inst getName]]
      if { $old == "NULL" } {
        continue
      }
      set master [$inst getMaster]
      set old_master [$old getMaster]
      if { [$inst getLocation] != [$old getLocation] || [$inst getOrient] != [$old getOrient] } {
        dict set moved [$inst getName] moved
      } elseif { [$master getName] != [$old_master getName]
                 && [rapla::pin_shapes $master] != [rapla::pin_shapes $old_master] } {
        dict set moved [$inst getName] resized
      }
    }

    foreach net [$block getNets] {
      set name [$net getName]
      if { ![rapla::routable $net] || [dict exists $changed $name] } {
        continue
      }
      set old [$reference findNet $name]
      if { $old == "NULL" } {
        dict set changed $name "new net"
        continue
      }
      if { [rapla::terms $net] != [rapla::terms $old] } {
        dict set changed $name "pins changed"
        continue
      }
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if { [dict exists $moved $inst_name] } {
          dict set changed $name "cell [dict get $moved $inst_name]"
          break
        }
      }
    }
  }

  # Clock nets stay held
  set clocks {}
  dict for {name reason} $changed {
    if { [rapla::is_clock [$block findNet $name]] } {
      lappend clocks "$name ($reason)"
    }
  }
  if { $clocks != {} } {
    error "ECO route: [llength $clocks] clock nets changed, which this route holds: [join [lrange $clocks 0 19] {, }]"
  }
  if { [dict size $changed] == 0 } {
    error "ECO route: no changed net found"
  }

  # List and the input's DEF for the scratch block
  file delete $work/eco_nets_added.txt
  set stream [open $nets_out w]
  set reasons [dict create]
  dict for {name reason} $changed {
    puts $stream "$name $reason"
    dict incr reasons $reason
  }
  close $stream
  dict for {reason count} $reasons {
    puts [format "ECO route: %5d changed nets, %s" $count $reason]
  }
  write_def $work/eco_input.def
}

# ---------------------------------------------------------------- route
if { $step == "route" } {
  file delete $work/eco_nets_added.txt
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $work/eco_input.def
  set block [ord::get_db_block]

  # A metal-only ECO (ECO_ROUTE_METAL) keeps each old via's M1 pad that
  # reached past its pin as an M1 patch of the pin's present net, since M1
  # is a base layer. New vias lie inside their pins only if via in pin on
  # M1 is asked for (VIA_IN_PIN_MIN_LAYER and VIA_IN_PIN_MAX_LAYER).
  set metal [expr { [info exists ::env(ECO_ROUTE_METAL)] && $::env(ECO_ROUTE_METAL) != "" }]
  set patches {}
  if { $metal } {
    set pin_boxes {}
    foreach name [rapla::read_names $nets_out] {
      foreach iterm [[$block findNet $name] getITerms] {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          if { [$layer getRoutingLevel] == 1 } {
            lappend pin_boxes [list $iterm [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
    set vias 0
    foreach name [rapla::read_names $nets_out] {
      set wire [[$block findNet $name] getWire]
      if { $wire == "NULL" } {
        continue
      }
      foreach shape [rapla::wire_shapes $wire] {
        lassign $shape kind via x y
        if { $kind != "via" || [[$via getBottomLayer] getRoutingLevel] != 1 } {
          continue
        }
        incr vias
        lassign [rapla::shape_box $shape [$via getBottomLayer]] px1 py1 px2 py2
        foreach entry $pin_boxes {
          lassign $entry iterm x1 y1 x2 y2
          if { $px1 < $x2 && $x1 < $px2 && $py1 < $y2 && $y1 < $py2 } {
            if { ![rapla::pad_inside $iterm $via $x $y] } {
              lappend patches [list $iterm [$via getBottomLayer] $px1 $py1 $px2 $py2]
            }
            break
          }
        }
      }
    }
    puts "ECO route: $vias old vias onto pins, [llength $patches] of their M1 pads past their pins kept as patches"
  }

  # Changed nets cleared
  set changed [dict create]
  foreach name [rapla::read_names $nets_out] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "ECO route: changed net '$name' is not in $work/eco_input.def"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name 1
  }

  # Tiles of 2 um within 5 um of a changed net's pins and the box they span
  set dbu   [rapla::dbu]
  set reach [expr { 5 * $dbu }]
  set tile  [expr { 2 * $dbu }]
  set near  [dict create]
  foreach name [dict keys $changed] {
    set xs {}
    set ys {}
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if { $xs == {} } {
      continue
    }
    set x1 [expr { ([tcl::mathfunc::min {*}$xs] - $reach) / $tile }]
    set y1 [expr { ([tcl::mathfunc::min {*}$ys] - $reach) / $tile }]
    set x2 [expr { ([tcl::mathfunc::max {*}$xs] + $reach) / $tile }]
    set y2 [expr { ([tcl::mathfunc::max {*}$ys] + $reach) / $tile }]
    for { set column $x1 } { $column <= $x2 } { incr column } {
      for { set row $y1 } { $row <= $y2 } { incr row } {
        dict set near "$column $row" 1
      }
    }
  }

  # Held nets made special, and their shapes near the changed nets copied
  set held   0
  set boxes  0
  set copies 0
  set via_boxes [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [rapla::wire_shapes $wire] {
        if { [lindex $shape 0] == "via" } {
          lassign $shape kind via x y
          odb::dbSBox_create $swire $via $x $y NONE
          if { ![dict exists $via_boxes $via] } {
            set list {}
            foreach box [$via getBoxes] {
              lappend list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            dict set via_boxes $via $list
          }
          foreach box [dict get $via_boxes $via] {
            lassign $box layer x1 y1 x2 y2
            incr copies [rapla::copy_near $block $layer [expr { $x1 + $x }] [expr { $y1 + $y }] \
                           [expr { $x2 + $x }] [expr { $y2 + $y }] $near $tile]
          }
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
          incr copies [rapla::copy_near $block $layer $x1 $y1 $x2 $y2 $near $tile]
        }
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    $net setSpecial
    incr held
  }
  puts "ECO route: $held nets held as special wiring of $boxes shapes, $copies of them near the changed nets copied as obstructions"

  # Global and detailed route of the changed nets. A metal-only ECO keeps
  # them at or below ECO_ROUTE_TOP_LAYER, so that the masks above stay.
  source $::env(FASTROUTE_TCL)
  if { [info exists ::env(ECO_ROUTE_TOP_LAYER)] && $::env(ECO_ROUTE_TOP_LAYER) != "" } {
    set layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_ROUTE_TOP_LAYER)
    set_routing_layers -signal $layers -clock $layers
  }
  global_route -allow_congestion -verbose
  set arguments [list -output_drc $scratch.drc -verbose 1]
  foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                       VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                       DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if { [info exists ::env($name)] && $::env($name) != "" } {
      lappend arguments $flag $::env($name)
    }
  }
  detailed_route {*}$arguments
  set violations [drt::detailed_route_num_drvs]
  puts "ECO route: $violations violations after detailed route"

  # Kept M1 patches into their nets' wires. The router does not see them,
  # since an obstruction on a pin of the same net reads as a short; the
  # checker's markers on the spliced block judge them.
  foreach entry $patches {
    lassign $entry iterm layer x1 y1 x2 y2
    rapla::append_patch [$iterm getNet] $layer $x1 $y1 $x2 $y2
  }

  write_db $scratch.odb
  write_def $scratch.def
  if { $violations != 0 } {
    rapla::widen [rapla::report_markers $scratch.drc] $block $nets_out $work/eco_nets_added.txt
    error "ECO route: the router left $violations violations, see $scratch.drc"
  }
}

# ---------------------------------------------------------------- splice
if { $step == "splice" } {
  read_db $::env(ECO_ROUTE_ODB)
  set block [ord::get_db_block]
  set scratch_db [odb::dbDatabase_create]
  odb::read_db $scratch_db $scratch.odb
  set routed [[$scratch_db getChip] getBlock]

  set unrouted {}
  set spliced 0
  foreach name [rapla::read_names $nets_out] {
    set source_net [$routed findNet $name]
    if { $source_net == "NULL" } {
      error "ECO route: changed net '$name' is not in $scratch.odb"
    }
    set source [$source_net getWire]
    if { $source == "NULL" } {
      lappend unrouted $name
      continue
    }
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $source
    incr spliced
  }
  puts "ECO route: $spliced nets spliced"
  if { $unrouted != {} } {
    error "ECO route: [llength $unrouted] changed nets left unrouted: [join [lrange $unrouted 0 19] {, }]"
  }

  set output $::env(ECO_ROUTE_OUT)
  write_db $output
  write_def [file rootname $output].def
}

# ---------------------------------------------------------------- check
if { $step == "check" } {
  read_db $::env(ECO_ROUTE_OUT)
  set block [ord::get_db_block]
  set names [rapla::read_names $nets_out]

  # Changed nets joined
  set opens {}
  foreach name $names {
    set loose [rapla::loose_terms [$block findNet $name]]
    if { $loose != {} } {
      lappend opens "$name ([join $loose { }])"
    }
  }
  puts "ECO route: [expr { [llength $names] - [llength $opens] }] of [llength $names] changed nets join all their pins"

  # Every net routed, and antennas
  set routed [design_is_routed -verbose]
  set antennas [check_antennas -report_file $work/eco_antennas.rpt]
  puts "ECO route: design_is_routed $routed, check_antennas $antennas"

  # Tiles of 20 um under the changed nets' shapes and pins, each checked
  # with 1 um around it. The checker's memory follows the box, so one box
  # over all changed nets grew with their extent, and the whole block ran
  # out of memory at 46 GB.
  set dbu    [rapla::dbu]
  set margin $dbu
  set tile   [expr { 20 * $dbu }]
  set tiles  [dict create]
  foreach name $names {
    set net   [$block findNet $name]
    set rects {}
    foreach shape [rapla::wire_shapes [$net getWire]] {
      if { [lindex $shape 0] == "via" } {
        lassign $shape kind via x y
        lappend rects [list $x $y $x $y]
      } else {
        lappend rects [lrange $shape 2 5]
      }
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      for { set column [expr { ($x1 - $margin) / $tile }] } { $column <= ($x2 + $margin) / $tile } { incr column } {
        for { set row [expr { ($y1 - $margin) / $tile }] } { $row <= ($y2 + $margin) / $tile } { incr row } {
          dict set tiles [list $column $row] 1
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key column row
    lappend boxes [list [expr { $column * $tile - $margin }] [expr { $row * $tile - $margin }] \
                     [expr { ($column + 1) * $tile + $margin }] [expr { ($row + 1) * $tile + $margin }]]
  }
  rapla::write_lines $work/eco_drc_boxes.txt $boxes

  source $::env(FASTROUTE_TCL)
  set markers [rapla::drc_markers $boxes $work/eco_drc_after.rpt]

  # Each marker checked again in a box 3 um around it. The checker reports
  # some markers for some boxes only: a 2 nm gap between the vias of one M5
  # wire, which the wire itself covers, came and went with the box.
  set grow [expr { 3 * $dbu }]
  set confirmed {}
  set unconfirmed {}
  set index 0
  foreach marker $markers {
    lassign [split $marker |] type layer lower upper
    lassign [split [string map {" " ""} $lower] ,] x1 y1
    lassign [split [string map {" " ""} $upper] ,] x2 y2
    set box [list [expr { round($x1 * $dbu) - $grow }] [expr { round($y1 * $dbu) - $grow }] \
               [expr { round($x2 * $dbu) + $grow }] [expr { round($y2 * $dbu) + $grow }]]
    if { $marker in [rapla::drc_markers [list $box] $work/eco_drc_confirm.rpt.$index] } {
      lappend confirmed $marker
    } else {
      lappend unconfirmed $marker
    }
    incr index
  }
  rapla::write_lines $work/eco_drc_after.txt $confirmed
  rapla::write_lines $work/eco_drc_unconfirmed.txt $unconfirmed
  puts "ECO route: [llength $markers] checker markers in [llength $boxes] tiles under the changed nets, [llength $confirmed] found again alone"
  foreach marker $unconfirmed {
    puts "ECO route: not found again $marker"
  }

  if { $opens != {} } {
    error "ECO route: [llength $opens] changed nets open: [join [lrange $opens 0 9] {, }]"
  }
  if { !$routed } {
    error "ECO route: design_is_routed finds unrouted nets"
  }
  if { $antennas != 0 } {
    error "ECO route: check_antennas finds $antennas violations, see $work/eco_antennas.rpt"
  }
}

# ---------------------------------------------------------------- markers
# The same boxes on the reference, or on the input without one: a marker
# found there too was not made by this route.
if { $step == "markers" } {
  if { [info exists ::env(ECO_ROUTE_REF)] && $::env(ECO_ROUTE_REF) != "" } {
    read_db $::env(ECO_ROUTE_REF)
  } else {
    read_db $::env(ECO_ROUTE_ODB)
  }
  file delete $work/eco_drc_new.txt $work/eco_nets_added.txt
  source $::env(FASTROUTE_TCL)
  set boxes [rapla::read_lines $work/eco_drc_boxes.txt]
  set before [rapla::drc_markers $boxes $work/eco_drc_before.rpt]
  rapla::write_lines $work/eco_drc_before.txt $before

  set known [dict create]
  foreach marker $before {
    dict set known $marker 1
  }
  set new {}
  foreach marker [rapla::read_lines $work/eco_drc_after.txt] {
    if { $marker != "" && ![dict exists $known $marker] } {
      lappend new $marker
    }
  }
  rapla::write_lines $work/eco_drc_new.txt $new
  puts "ECO route: [llength $before] checker markers before, [llength $new] new after the route"

  foreach marker [lrange $new 0 19] {
    puts "ECO route: new marker $marker"
  }
  if { $new != {} } {
    rapla::widen $new [ord::get_db_block] $nets_out $work/eco_nets_added.txt
    error "ECO route: [llength $new] new checker markers, see $work/eco_drc_new.txt"
  }
}
