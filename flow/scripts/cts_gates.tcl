# ----------------------------------------------------------------------------
# cts_gates.tcl: clock gates that drive their registers directly
# ----------------------------------------------------------------------------
# PRE_CTS hook of the speed grade, in place of cts_pre.tcl, which it runs
# first. Every gate copy clocks at most 32 registers lying together, yet
# the tree builder gave each gated net a two-level tree of its own, which
# clocked the gate about 80 ps ahead of its registers at SS and took as
# much from its enable path. The tree is built on the root nets alone
# instead. A gate of up to CTS_GATE_DIRECT registers drives them itself,
# since an ICGx5 on 28 to 32 registers left their clock pins at up to 94 ps
# of slew at TT. A larger one drives a BUFx24 at their centre, or one for
# each half where they are more than CTS_GATE_GROUP over more than
# CTS_GATE_SPAN um (clock_split.tcl): in route-1ghz-703670d a single BUFx24
# under 29 registers over 60.6 um left 20 of them at 64.2 ps of slew at TT.
# Leaf buffers reaching beyond 60 um are regrouped by cts_post.tcl.

source flow/scripts/cts_pre.tcl
source flow/scripts/clock_split.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set gate_direct $::env(CTS_GATE_DIRECT)
set gate_group $::env(CTS_GATE_GROUP)
set gate_span [expr { round($::env(CTS_GATE_SPAN) * [rapla::dbu]) }]
set buffers [dict create]
set leaf_master [$db findMaster BUFx24_ASAP7_75t_L]
set sized [dict create]
set buffered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match ICG* $master] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks [rapla::net_loads $net]
  if { [llength $sinks] <= 8 } {
    set size ICGx2
  } else {
    set size ICGx3
  }
  set twin [$db findMaster [regsub {^ICGx[0-9]+} $master $size]]
  if { $twin == "NULL" } {
    error "Clock: no $size twin of $master"
  }
  $inst swapMaster $twin
  dict incr sized [$twin getName]

  # Above gate_direct registers the gate drives a BUFx24 at their centre;
  # registers that are both more than CTS_GATE_GROUP and spread over more
  # than CTS_GATE_SPAN um of half perimeter are halved, each half with a
  # BUFx24 of its own. Smaller groups are not cut further: in a trial that
  # cut every group to 40 um, a gate's 17 registers over 113 um took five
  # buffers, and the long wires from the gate to them clocked those
  # registers 67 ps after the mean at SS.
  if { [llength $sinks] <= $gate_direct } {
    continue
  }
  set groups [rapla::halve_loads $sinks $gate_group $gate_span both]
  set index 0
  foreach group $groups {
    set name "clkbuf_gate_[$inst getName][expr { $index > 0 ? "_$index" : "" }]"
    rapla::drive_group $leaf_master $name $net $group
    incr index
  }
  dict incr buffers [llength $groups]
  incr buffered
}
global_connect
dict for {master count} $sized {
  puts "Clock: $count gates sized to $master"
}
puts "Clock: $buffered gates with more than $gate_direct registers drive them through BUFx24s"
dict for {count gates} $buffers {
  puts "Clock: $gates of them through $count"
}

# Root nets of the clock ports, where the tree is built
set roots {}
foreach port {clk ring_clk} {
  lappend roots [[$block findBTerm $port] getNet]
}
lappend ::env(CTS_ARGS) -clk_nets [lmap net $roots { $net getName }]
puts "Clock: tree on [lmap net $roots { $net getName }] only"
