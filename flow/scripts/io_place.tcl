# ----------------------------------------------------------------------------
# io_place.tcl: pin regions on the north and south edges
# ----------------------------------------------------------------------------
# PRE_IO_PLACEMENT hook. The placer that follows (place_pins, on M5 and M7,
# with the east and west edges excluded) orders the pins inside each region
# by the cells they drive.

source flow/scripts/setup.tcl

set block [ord::get_db_block]
set dbu   [rapla::dbu]
set die   [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]

# The read-channel registers feed the read staging macros, whose pins face
# the channel. With the pins under a macro, the registers sat in the strip
# below it and their nets crossed that strip sideways until M2, M4 and M6
# overflowed, so the read channel starts 4 um west of the macro's edge.
set staging_east 0.0
foreach inst [rapla::macros $rapla::rdstage] {
  set staging_east [expr { max($staging_east, [[$inst getBBox] xMax] / double($dbu)) }]
}
set read_from [expr { ($staging_east - 4.0) / $width }]

# Region, as fractions of the edge from its west end, and the ports in it
set regions {
  top    0.030 0.360 {upd_*}
  top    0.360 0.470 {scan_in* scan_out* scan_en test_mode}
  top    0.470 0.494 {rst_n}
  top    0.496 0.504 {clk}
  top    0.506 0.740 {sts_*}
  top    0.740 0.970 {ring_*}
  bottom read   0.490 {axi_ar* axi_r*}
  bottom 0.510 0.980 {axi_aw* axi_w* axi_b*}
}

set assigned {}
foreach {edge low high patterns} $regions {
  if { $low == "read" } {
    set low $read_from
  }
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} || $name in $assigned } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  if { $names == {} } {
    utl::error FLW 903 "No port matches $patterns"
  }
  set from [expr { $low * $width }]
  set to   [expr { $high * $width }]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
  lappend assigned {*}$names
  puts [format "Pins %-6s %7.2f to %7.2f um: %4d ports %s" $edge $from $to [llength $names] $patterns]
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned } {
    utl::error FLW 904 "Port [$bterm getName] has no pin region"
  }
}
