# ----------------------------------------------------------------------------
# pdn_pins.tcl: supply pins only on the full-height M9 straps
# ----------------------------------------------------------------------------
# POST_PDN hook. The core meets the die on the east and west edges, so
# pdngen also pins every rail and strap end there; those edges abut the
# neighbouring engines and carry no pins, so only the M9 straps stay.

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set layer [$box getTechLayer]
      if { [$layer getName] == "M9" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
        lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    lassign $strap layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  puts "Supply pins: $name keeps [llength $straps] full-height M9 pins of $boxes shapes"
}
