# ----------------------------------------------------------------------------
# cts_gates.tcl: clock gates that drive their registers directly
# ----------------------------------------------------------------------------
# PRE_CTS hook of the speed grade, in place of cts_pre.tcl, which it runs
# first. Every gate copy clocks at most 32 registers lying together, yet
# the tree builder gave each gated net a two-level tree of its own, which
# clocked the gate about 80 ps ahead of its registers at SS and took as
# much from its enable path. The tree is built on the root nets alone
# instead. A gate of up to CTS_GATE_DIRECT registers drives them itself;
# a larger one drives a single BUFx24 at their centre, since an ICGx5 on 28
# to 32 registers left their clock pins at up to 94 ps of slew at TT.
# Leaf buffers reaching beyond 60 um are regrouped by cts_post.tcl.

source flow/scripts/cts_pre.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set gate_direct $::env(CTS_GATE_DIRECT)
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
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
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

  # Above gate_direct registers the gate drives one buffer at their centre
  if { [llength $sinks] <= $gate_direct } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [rapla::center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set name "clkbuf_gate_[$inst getName]"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  $buffer setLocation [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
dict for {master count} $sized {
  puts "Clock: $count gates sized to $master"
}
puts "Clock: $buffered gates with more than $gate_direct registers drive them through one BUFx24"

# Root nets of the clock ports, where the tree is built
set roots {}
foreach port {clk ring_clk} {
  lappend roots [[$block findBTerm $port] getNet]
}
lappend ::env(CTS_ARGS) -clk_nets [lmap net $roots { $net getName }]
puts "Clock: tree on [lmap net $roots { $net getName }] only"
