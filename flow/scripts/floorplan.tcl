# ----------------------------------------------------------------------------
# floorplan.tcl: die size from the synthesized area
# ----------------------------------------------------------------------------
# PRE_FLOORPLAN hook. The core is a rectangle FLOORPLAN_ASPECT times as tall
# as wide (north edge short), sized so that cells and macros fill
# FLOORPLAN_UTILIZATION percent of it.

source flow/scripts/setup.tcl

set block [ord::get_db_block]
set dbu   [rapla::dbu]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set aspect      $::env(FLOORPLAN_ASPECT)
set core_area   [expr { ($cell_area + $macro_area) / $utilization }]
set width       [expr { sqrt($core_area / $aspect) }]

# ---------------------------------------------------------------- channels
# Facing macros of a row keep channel_min between them, so the narrowest
# core holds the widest row of macros plus that channel.
set rows [list \
  [list $rapla::rdstage $rapla::wrstage] \
  [list $rapla::runbuf_a $rapla::runbuf_b]]
set narrowest 0.0
foreach row $rows {
  lassign $row west east
  set west_width [lindex [rapla::size [lindex [rapla::macros $west] 0]] 0]
  set east_width [lindex [rapla::size [lindex [rapla::macros $east] 0]] 0]
  set narrowest [expr { max($narrowest, $west_width + $east_width + $rapla::channel_min) }]
}
if { $width < $narrowest } {
  puts "Floorplan: channels need [format %.2f $narrowest] um of width, more than the area asks"
  set width $narrowest
}

# ---------------------------------------------------------------- grid
# Width on the site grid, height on whole row pairs so that the rails alternate
set site        ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set site_width  [expr { [$site getWidth] / double($dbu) }]
set row_height  [expr { [$site getHeight] / double($dbu) }]
set width       [expr { ceil($width / $site_width) * $site_width }]
set height      [expr { ceil($width * $aspect / (2 * $row_height)) * 2 * $row_height }]

# North and south keep a margin for the pins; the long edges have none, so
# the macros there stand on the core edge.
set margin      [expr { 4 * $row_height }]
set die_height  [expr { $height + 2 * $margin }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $margin $width [expr { $margin + $height }]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
