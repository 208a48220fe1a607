# ----------------------------------------------------------------------------
# global_place_post.tcl: spare cells and scan chains after placement
# ----------------------------------------------------------------------------
# POST_GLOBAL_PLACE hook. Both need the cells' locations; the resizer and
# the detailed placer that follow buffer scan_en and legalize the new cells.

source flow/scripts/setup.tcl
source flow/scripts/spare_cells.tcl
source flow/scripts/scan_stitch.tcl

# ---------------------------------------------------------------- clock gates
# A clock gate is clocked ahead of its registers by its own delay and that
# of the tree below it, and its enable path loses as much. Each gate is
# copied until every copy gates at most gate_sinks registers lying
# together (the sinks are halved across their longer side), and every copy
# stands at the centre of its registers, so that a gated net needs no
# buffers. Left to the tree builder, gates led trees of up to 546 sinks and
# were clocked about 120 ps ahead of the registers launching their enables.
set gate_sinks 32

proc rapla::split_sinks {sinks limit} {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $spread_x >= $spread_y ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [rapla::split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [rapla::split_sinks [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set copies 0
set largest 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { ![$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { $sinks == {} } {
    continue
  }
  set largest [expr { max($largest, [llength $sinks]) }]
  set index 0
  foreach group [rapla::split_sinks $sinks $gate_sinks] {
    if { $index == 0 } {
      set copy $gate
    } else {
      set name "[$gate getName]_copy_$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gated"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) }]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "Clock gates: [llength $gates] gates, up to $largest registers each, $copies copies added for at most $gate_sinks each"

# ---------------------------------------------------------------- ring fence
# The fence has done its work once the ring registers are placed. The
# placement improver after legalization ignores fences and moved fenced
# registers out of theirs, which fails the placement check.
set group [$block findGroup ring_registers]
if { $group != "NULL" } {
  odb::dbGroup_destroy $group
}
set region [$block findRegion ring_registers]
if { $region != "NULL" } {
  odb::dbRegion_destroy $region
}
