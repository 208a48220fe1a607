# ----------------------------------------------------------------------------
# eco_common.tcl: procedures shared by the ECO scripts
# ----------------------------------------------------------------------------

proc rapla::write_lines {path lines} {
  set stream [open $path w]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
}

# Spacers give way around each new cell, in its row and the rows beside it.
# Every other instance is locked while the new cells are legalized, and gets
# its own status back afterwards. Returns the names of the removed spacers.
proc rapla::place_new_cells {cells} {
  set block [ord::get_db_block]
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set spacers_removed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x1 [expr { $x - $width - $margin }]
    set y1 [expr { $y - $height }]
    set x2 [expr { $x + 2 * $width + $margin }]
    set y2 [expr { $y + 2 * $height }]
    foreach spacer [$block getInsts] {
      if { [[$spacer getMaster] getType] != "CORE_SPACER" } {
        continue
      }
      set box [$spacer getBBox]
      if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
        lappend spacers_removed [$spacer getName]
        odb::dbInst_destroy $spacer
      }
    }
  }

  set statuses [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $cells $inst] >= 0 } {
      continue
    }
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] ni {NONE UNPLACED} } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [dict exists $statuses [$inst getName]] } {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  check_placement -verbose
  return $spacers_removed
}

proc rapla::is_spacer {inst} {
  return [expr { [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} }]
}

# Instances, pins, ports and masters as lines for scripts/eco_cones.py;
# names maps an instance to the name written for it
proc rapla::write_netlist {path {names {}}} {
  set block [ord::get_db_block]
  set stream [open $path w]
  puts $stream "U [$block getDbUnitsPerMicron]"
  foreach library $::env(LIB_FILES) {
    puts $stream "L $library"
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    if { [rapla::is_spacer $inst] } {
      continue
    }
    set master [$inst getMaster]
    dict set masters [$master getName] $master
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if { [dict exists $names $name] } {
      set name [dict get $names $name]
    }
    puts $stream "I $name [$master getName] $x $y"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        puts $stream "C $name [[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        puts $stream "T $name [$mterm getName] [$mterm getIoType]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net != "NULL" } {
      puts $stream "B [$bterm getName] [$net getName] [$bterm getIoType]"
    }
  }
  close $stream
}

# Shapes of a wire: {via VIA X Y} and {rect LAYER X1 Y1 X2 Y2}
# The path iterator gives segments and vias but skips the router's patches
# (RECT), and the decoder cannot return a patch in Tcl. Each patch's offsets
# are therefore read from the wire's raw data, in order, and placed at the
# decoder's point on the decoder's layer.
namespace eval rapla {
  variable paths   [odb::dbWirePathItr]
  variable path    [odb::dbWirePath]
  variable piece   [odb::dbWirePathShape]
  variable decoder [odb::dbWireDecoder]
}

proc rapla::wire_shapes {wire} {
  variable paths
  variable path
  variable piece
  variable decoder
  set shapes {}
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set patches {}
  set layer ""
  set point {}
  $decoder begin $wire
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                             $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
    } elseif { $opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif { $opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] } {
      set via [expr { $opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      set layer [expr { [$layer getName] == [[$via getBottomLayer] getName]
                        ? [$via getTopLayer] : [$via getBottomLayer] }]
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      lappend patches [list $layer {*}$point]
    }
  }

  # Raw opcode 0x0e is a patch, its four offsets in the data from there on
  set index 0
  set count [$wire length]
  foreach patch $patches {
    while { $index < $count && ([$wire getOpcode $index] & 0x1f) != 0x0e } {
      incr index
    }
    if { $index + 3 >= $count } {
      error "ECO route: patches of net [[$wire getNet] getName] not found in its wire data"
    }
    lassign $patch layer x y
    set offsets {}
    foreach offset {0 1 2 3} {
      lappend offsets [$wire getData [expr { $index + $offset }]]
    }
    lassign $offsets dx1 dy1 dx2 dy2
    lappend shapes [list rect $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] \
                      [expr { $x + $dx2 }] [expr { $y + $dy2 }]]
    incr index
  }
  return $shapes
}

# Box of a wire shape on one layer, or {} where it has none
proc rapla::shape_box {shape layer} {
  if { [lindex $shape 0] == "via" } {
    lassign $shape kind via x y
    foreach box [$via getBoxes] {
      if { [$box getTechLayer] == $layer } {
        return [list [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
                     [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
      }
    }
    return {}
  }
  lassign $shape kind shape_layer x1 y1 x2 y2
  return [expr { $shape_layer == $layer ? [list $x1 $y1 $x2 $y2] : {} }]
}

# A patch appended to a net's wire
proc rapla::append_patch {net layer x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addRect 0 0 [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]
  $encoder end
}

# 1 if the M1 pad of a via at x y lies inside one M1 shape of the pin, so
# that the via can go without changing the M1 mask
proc rapla::pad_inside {iterm via x y} {
  set pad [rapla::shape_box [list via $via $x $y] [$via getBottomLayer]]
  if { $pad == {} } {
    return 0
  }
  lassign $pad x1 y1 x2 y2
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if { $layer == [$via getBottomLayer] && [$rect xMin] <= $x1 && $x2 <= [$rect xMax]
         && [$rect yMin] <= $y1 && $y2 <= [$rect yMax] } {
      return 1
    }
  }
  return 0
}

proc rapla::find_net {block name} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 930 "ECO: net $name is not in the database"
  }
  return $net
}

proc rapla::find_inst {block name} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 931 "ECO: instance $name is not in the database"
  }
  return $inst
}
