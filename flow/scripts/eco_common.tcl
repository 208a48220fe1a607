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
