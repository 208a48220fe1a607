# ----------------------------------------------------------------------------
# spare_cells.tcl: tied spare gates and scan flops for the ECO
# ----------------------------------------------------------------------------
# Sourced after global placement. Groups of one NAND2, NOR2, INV, AOI22, BUF
# and scan flop, about SPARE_FRACTION of the cells in all, are spread on a
# grid over the rows and clustered around the cancel unit. Each group's gate
# inputs hang on one tie cell. Gates and ties are dont_touch; the flops are
# not (a dont_touch flop stops the tree builder, ODB-0370), and they join the
# clk tree and the scan chains like any register.

set block [ord::get_db_block]
set db    [ord::get_db]

set spare_masters {
  NAND2x1_ASAP7_75t_L {A B}
  NOR2x1_ASAP7_75t_L  {A B}
  INVx1_ASAP7_75t_L   {A}
  AOI22x1_ASAP7_75t_L {A1 A2 B1 B2}
  BUFx2_ASAP7_75t_L   {A}
  SDFHx1_ASAP7_75t_L  {D}
}
set tie_master [$db findMaster [lindex $::env(SPARE_TIE_CELL) 0]]
set tie_pin    [lindex $::env(SPARE_TIE_CELL) 1]

set logic_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    incr logic_cells
  }
}
set group_size [expr { [llength $spare_masters] / 2 }]
set groups [expr { int(ceil($::env(SPARE_FRACTION) * $logic_cells / $group_size)) }]
set cancel_groups [expr { $groups / 4 }]
set spread_groups [expr { $groups - $cancel_groups }]

# ---------------------------------------------------------------- sites
# Rows free of macros, as boxes; a spare site must lie inside one
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [$row getBBox]
}
proc on_rows {x y} {
  upvar row_boxes row_boxes
  foreach box $row_boxes {
    if { $x >= [$box xMin] && $x < [$box xMax] - 4000 && $y >= [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

# Grid points over the core, kept where rows are
set core [$block getCoreArea]
set columns 4
set lines [expr { int(ceil(double($spread_groups) / $columns)) + 1 }]
set sites {}
for { set line 0 } { $line < $lines } { incr line } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + ($column + 0.5) * [$core dx] / $columns }]
    set y [expr { [$core yMin] + ($line + 0.5) * [$core dy] / $lines }]
    # Sites off the rows (over a macro) move towards the centre line
    while { ![on_rows $x $y] && abs($x - [$core xCenter]) > 2000 } {
      set x [expr { $x + ($x < [$core xCenter] ? 1000 : -1000) }]
    }
    if { [on_rows $x $y] && [llength $sites] < $spread_groups } {
      lappend sites [list [expr { int($x) }] [expr { int($y) }]]
    }
  }
}

# Around the cancel unit, at the centre of its registers
set cancel_x 0
set cancel_y 0
set cancel_count 0
foreach inst [$block getInsts] {
  if { [string match $rapla::cancel_unit [$inst getName]] } {
    lassign [$inst getLocation] x y
    incr cancel_x $x
    incr cancel_y $y
    incr cancel_count
  }
}
if { $cancel_count == 0 } {
  utl::warn FLW 905 "No cell matches $rapla::cancel_unit: cancel spares go to the core centre"
  set cancel_x [$core xCenter]
  set cancel_y [$core yCenter]
} else {
  set cancel_x [expr { $cancel_x / $cancel_count }]
  set cancel_y [expr { $cancel_y / $cancel_count }]
}
set pi 3.14159265
for { set index 0 } { $index < $cancel_groups } { incr index } {
  set angle [expr { 2 * $pi * $index / max($cancel_groups, 1) }]
  set radius [expr { 4000 + 1500 * ($index % 3) }]
  lappend sites [list [expr { int($cancel_x + $radius * cos($angle)) }] \
    [expr { int($cancel_y + $radius * sin($angle)) }]]
}

# ---------------------------------------------------------------- cells
set clock_net [[$block findBTerm clk] getNet]
set created 0
set index 0
set untouchable {}
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend untouchable $tie
  set x [expr { $x + [[$tie getMaster] getWidth] }]

  foreach {master_name inputs} $spare_masters {
    set master [$db findMaster $master_name]
    set kind [string tolower [regsub {x[0-9]+_ASAP7.*$} $master_name ""]]
    set inst [odb::dbInst_create $block $master "spare_${index}_${kind}"]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $tie_net
    }
    if { [string match SDFH* $master_name] } {
      [$inst findITerm CLK] connect $clock_net
    } else {
      lappend untouchable $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr { $x + [$master getWidth] }]
    incr created
  }
  incr index
}

# global_connect passes over dont_touch cells, so supplies come first
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

puts "Spare cells: $created in $index groups ($spread_groups spread, $cancel_groups by the cancel unit),\
 [format %.2f [expr { 100.0 * $created / $logic_cells }]]% of $logic_cells cells"
