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
set width  [expr { $right - $left }]
set height [expr { $top - $bottom }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ---------------------------------------------------------------- pin grid
# The macro pins lie on a multiple of the M4 pitch from the macro's origin,
# so an origin on the M4 track grid puts every pin on a track.
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_pitch [$m4 getPitch]
set m4_origin [lindex [[$block findTrackGrid $m4] getGridY] 0]

proc on_track {y} {
  upvar dbu dbu m4_pitch pitch m4_origin origin
  set units [expr { round($y * $dbu) }]
  set units [expr { $origin + int(ceil(double($units - $origin) / $pitch)) * $pitch }]
  return [expr { $units / double($dbu) }]
}

# ---------------------------------------------------------------- unit areas
# Synthesized cell area of each unit, from the unit report of synthesis
set unit_area [dict create]
set report [open $::env(REPORTS_DIR)/synth_units.txt]
gets $report
while { [gets $report line] >= 0 } {
  dict set unit_area [lindex $line 0] [lindex $line 2]
}
close $report

proc band_area {units} {
  upvar unit_area unit_area
  set sum 0.0
  foreach unit $units {
    set sign 1.0
    if { [string index $unit 0] == "-" } {
      set sign -1.0
      set unit [string range $unit 1 end]
    }
    if { ![dict exists $unit_area $unit] } {
      utl::error FLW 910 "Unit $unit is missing from the synthesis unit report"
    }
    set sum [expr { $sum + $sign * [dict get $unit_area $unit] }]
  }
  return $sum
}

# Logic of each band, north to south
set north_area   [band_area {u_ingress u_sort_path.u_former u_ring_station u_cfg_core u_block_path.u_summary}]
set runbuf_area  [band_area {u_sort_path.u_tree u_sort_path.u_port_a u_sort_path.u_port_b}]
set merge_area   [band_area {u_sort_path.u_cancel u_sort_path.u_pass_ctrl u_block_path.u_parker u_block_path.u_freelist}]
set south_area   [band_area {u_block_path -u_block_path.u_parker -u_block_path.u_freelist -u_block_path.u_summary}]

# ---------------------------------------------------------------- band heights
# Every band gets the same density of logic over its free area, and the
# heights add up to the core. The macros and the band minimums bound each
# band from below: a band held at its minimum is less dense than the rest.
set banks_a [rapla::macros $rapla::runbuf_a]
set banks_b [rapla::macros $rapla::runbuf_b]
set rows [llength $banks_a]
lassign [rapla::size [lindex $banks_a 0]] bank_width bank_height
lassign [rapla::size [lindex [rapla::macros $rapla::rdstage] 0]] stage_width stage_height
lassign [rapla::size [lindex [rapla::macros $rapla::freelist] 0]] freelist_width freelist_height
set stage_count [llength [rapla::macros $rapla::rdstage]]

set runbuf_channel [expr { $width - 2 * ($bank_width + $halo_x) }]
set stage_channel  [expr { $width - 2 * ($stage_width + $halo_x) }]
set freelist_area  [expr { ($freelist_width + $halo_x) * ($freelist_height + 2 * $halo_y) }]
set merge_min      [expr { $freelist_height + 4 * $halo_y }]
set stage_gap_min  [expr { 2 * $halo_y }]

proc band_heights {density} {
  foreach name {width north_area runbuf_area merge_area south_area rows bank_height stage_height
                stage_count runbuf_channel stage_channel freelist_area merge_min stage_gap_min} {
    upvar $name $name
  }
  set north [expr { max($rapla::north_band, $north_area / $density / $width) }]
  set runbuf_gap [expr { max($rapla::runbuf_gap,
    ($runbuf_area / $density - $runbuf_channel * $rows * $bank_height) / (($rows - 1) * $width)) }]
  set merge [expr { max($merge_min, ($merge_area / $density + $freelist_area) / $width) }]
  set stage_gap [expr { max($stage_gap_min,
    ($south_area / $density - $rapla::axi_band * $width - $stage_channel * $stage_count * $stage_height)
    / (($stage_count - 1) * $width)) }]
  set total [expr { $rapla::axi_band + $stage_count * $stage_height + ($stage_count - 1) * $stage_gap
    + $merge + $rows * $bank_height + ($rows - 1) * $runbuf_gap + $north }]
  return [list $total $north $runbuf_gap $merge $stage_gap]
}

if { [lindex [band_heights 1.0] 0] > $height } {
  utl::error FLW 911 "The bands need more than the core's [format %.2f $height] um even at full density"
}
set low 0.01
set high 1.0
for { set step 0 } { $step < 40 } { incr step } {
  set density [expr { ($low + $high) / 2 }]
  if { [lindex [band_heights $density] 0] > $height } {
    set low $density
  } else {
    set high $density
  }
}
lassign [band_heights $high] total north runbuf_gap merge stage_gap
set density $high
puts [format "Bands: logic %.1f um2 north, %.1f run buffers, %.1f merge, %.1f south, density %.3f of the free area" \
  $north_area $runbuf_area $merge_area $south_area $density]

# Place a column of macros from y upwards on one core edge, gap apart
proc place_stack {instances edge y gap} {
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
    set y [uplevel 1 [list on_track $y]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr { $y + $height + $gap }]
  }
  return [expr { $y - $gap }]
}

proc report_band {name low high} {
  puts [format "Band %-30s %7.2f to %7.2f um" $name $low $high]
}

# ---------------------------------------------------------------- south band
# Read staging on the west edge, write staging on the east edge, the block
# merger between and above them and the AXI port registers below, by the
# pins. Stacked macros keep a gap: abutted, the lower one's top edge stood
# within M4 spacing of the upper one's first pin.
set staging_bottom [expr { $bottom + $rapla::axi_band }]
# Sorted by name, hi comes first: lo (bytes 0-31) goes at the bottom
set read_top  [place_stack [lreverse [rapla::macros $rapla::rdstage]] west $staging_bottom $stage_gap]
set write_top [place_stack [lreverse [rapla::macros $rapla::wrstage]] east $staging_bottom $stage_gap]
set staging_top [expr { max($read_top, $write_top) }]
report_band "AXI port registers" $bottom $staging_bottom
report_band "staging, block merger" $staging_bottom $staging_top

# ---------------------------------------------------------------- merge band
# Tree root, cancel unit, parker and merger control, with the free list on
# the east edge in the middle of the band.
set runbuf_bottom [expr { $staging_top + $merge }]
set freelist_bottom [expr { ($staging_top + $runbuf_bottom - $freelist_height) / 2 }]
place_stack [rapla::macros $rapla::freelist] east $freelist_bottom 0.0
report_band "tree root, cancel, parker, free list" $staging_top $runbuf_bottom

# ---------------------------------------------------------------- run buffers
# Bank i of A on the west edge and bank i of B on the east edge, bank 0
# nearest the merge band; the tree and the buses fill the channel and gaps.
set y $runbuf_bottom
foreach bank_a $banks_a bank_b $banks_b {
  place_stack [list $bank_a] west $y 0.0
  place_stack [list $bank_b] east $y 0.0
  set y [expr { $y + $bank_height + $runbuf_gap }]
}
set runbuf_top [expr { $y - $runbuf_gap }]
report_band "run buffers, merge tree" $runbuf_bottom $runbuf_top
report_band "ingress, run former, ring" $runbuf_top $top
puts [format "Bands: staging gap %.2f um, run buffer gap %.2f um" $stage_gap $runbuf_gap]

if { $top - $runbuf_top < $rapla::north_band - 0.5 } {
  utl::error FLW 901 "The north band is [format %.2f [expr { $top - $runbuf_top }]] um, less than $rapla::north_band"
}

# ---------------------------------------------------------------- ring fence
# The ring clock registers stay under the ring pins (the north edge's east
# quarter). Left free, the placer drew the holding registers south towards
# their loads in the core, and one leaf of the ring clock spanned 235 um.
set ring_members {}
set ring_area 0.0
foreach inst [$block getInsts] {
  foreach pattern $rapla::ring_registers {
    if { [string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock] } {
      lappend ring_members $inst
      set master [$inst getMaster]
      set ring_area [expr { $ring_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
      break
    }
  }
}
set fence_west [expr { $left + 0.74 * $width }]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set fence_depth [expr { $ring_area / $rapla::ring_density / ($right - $fence_west) }]
set fence_depth [expr { ceil($fence_depth / (2 * $row_height)) * 2 * $row_height }]
set region [odb::dbRegion_create $block ring_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr { round($fence_west * $dbu) }] [expr { round(($top - $fence_depth) * $dbu) }] \
  [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
set group [odb::dbGroup_create $region ring_registers]
foreach inst $ring_members {
  $group addInst $inst
}
puts [format "Fence ring_registers: %d registers, %.1f um2, %.2f to %.2f um east, %.2f um deep" \
  [llength $ring_members] $ring_area $fence_west $right $fence_depth]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    puts [format "Macro %-22s %-6s at %7.2f %7.2f" [$inst getName] [$inst getOrient] \
      [expr { [lindex [$inst getLocation] 0] / double($dbu) }] \
      [expr { [lindex [$inst getLocation] 1] / double($dbu) }]]
  }
}
