# ----------------------------------------------------------------------------
# macro_place.tcl: SRAM placement in bands along the data flow
# ----------------------------------------------------------------------------
# MACRO_PLACEMENT_TCL hook. Records flow from the north pins through the run
# buffers and the merge tree to the staging macros and the AXI pins in the
# south. Each macro stands on the west or east core edge with its pin edge
# facing the channel: west macros are mirrored (MY), east ones unmirrored.

source flow/scripts/setup.tcl

set block [ord::get_db_block]
set dbu   [rapla::dbu]
set core  [$block getCoreArea]
set left   [expr { [$core xMin] / double($dbu) }]
set right  [expr { [$core xMax] / double($dbu) }]
set bottom [expr { [$core yMin] / double($dbu) }]
set top    [expr { [$core yMax] / double($dbu) }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Place a column of macros from y upwards, abutting, on one core edge
proc place_stack {instances edge y} {
  upvar left left right right
  foreach inst $instances {
    lassign [rapla::size $inst] width height
    if { $edge == "west" } {
      set x $left
      set orientation MY
    } else {
      set x [expr { $right - $width }]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr { $y + $height }]
  }
  return $y
}

proc report_band {name low high} {
  puts [format "Band %-30s %7.2f to %7.2f um" $name $low $high]
}

# ---------------------------------------------------------------- south band
# Read staging on the west edge, write staging on the east edge, the block
# merger between them and the AXI port registers below, by the pins.
set staging_bottom [expr { $bottom + $rapla::axi_band }]
# Sorted by name, hi comes first: lo (bytes 0-31) goes at the bottom
set read_top  [place_stack [lreverse [rapla::macros $rapla::rdstage]] west $staging_bottom]
set write_top [place_stack [lreverse [rapla::macros $rapla::wrstage]] east $staging_bottom]
report_band "AXI port registers" $bottom $staging_bottom
report_band "staging, block merger" $staging_bottom [expr { max($read_top, $write_top) }]

# ---------------------------------------------------------------- merge band
# The free list stands on the east edge above write staging; the merge tree,
# cancel unit and merger control take the rest of the band.
set freelist_bottom [expr { $write_top + 2 * $halo_y }]
set freelist_top [place_stack [rapla::macros $rapla::freelist] east $freelist_bottom]

# ---------------------------------------------------------------- run buffers
# Four rows, bank i of A on the west edge and bank i of B on the east edge,
# bank 0 nearest the merge tree; the buses run in the channel between them.
set banks_a [rapla::macros $rapla::runbuf_a]
set banks_b [rapla::macros $rapla::runbuf_b]
set bank_height [lindex [rapla::size [lindex $banks_a 0]] 1]
set rows [llength $banks_a]
set runbuf_top [expr { $top - $rapla::north_band }]
set runbuf_bottom [expr { $runbuf_top - $rows * $bank_height - ($rows - 1) * $rapla::runbuf_gap }]
set y $runbuf_bottom
foreach bank_a $banks_a bank_b $banks_b {
  place_stack [list $bank_a] west $y
  place_stack [list $bank_b] east $y
  set y [expr { $y + $bank_height + $rapla::runbuf_gap }]
}

report_band "merge tree, cancel, free list" [expr { max($read_top, $write_top) }] $runbuf_bottom
report_band "run buffers" $runbuf_bottom $runbuf_top
report_band "ingress, run former, ring" $runbuf_top $top

if { $freelist_top + 2 * $halo_y > $runbuf_bottom } {
  utl::error FLW 901 "The free list reaches into the run buffer rows: the core is too short"
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    puts [format "Macro %-22s %-6s at %7.2f %7.2f" [$inst getName] [$inst getOrient] \
      [expr { [lindex [$inst getLocation] 0] / double($dbu) }] \
      [expr { [lindex [$inst getLocation] 1] / double($dbu) }]]
  }
}
