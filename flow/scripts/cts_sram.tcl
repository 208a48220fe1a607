# ----------------------------------------------------------------------------
# cts_sram.tcl: SRAM clock pins joined to the built register tree
# ----------------------------------------------------------------------------
# Sourced by cts_post.tcl with the tree built and clocks propagated.
# SRAM inputs need about 50 ps of hold at every corner, so each SRAM takes
# its clock from a point of the tree near it whose arrival at the fast corner
# lies sram_early before the register mean, rather than from a leaf. Beyond
# sram_reach each um of distance counts as one ps of error.

set sram_early         80.0
set sram_reach         20.0
set sram_buffer        BUFx4f_ASAP7_75t_L
set sram_buffer_delay  15.0
set block              [ord::get_db_block]
set dbu                [rapla::dbu]

# The net a clock buffer chain starts from, through buffers only
proc rapla::buffer_root {net} {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# ---------------------------------------------------------------- candidates
# Every input pin of the ungated tree above the register leaves (buffer
# inputs and clock gate clocks) by its root net, with its place and its
# arrival at the fast corner. An SRAM joined next to such a pin is clocked
# about as early as that pin.
estimate_parasitics -placement
set register_mean {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict for {corner time} $corners {
    dict lappend register_mean $corner [expr { $time * 1e12 }]
  }
}
set register_mean [dict map {corner values} $register_mean {
  expr { [tcl::mathop::+ {*}$values] / [llength $values] }
}]
set fast [lindex [lsort [dict keys $register_mean]] 0]
foreach corner [dict keys $register_mean] {
  if { [string match *fast* $corner] } {
    set fast $corner
  }
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match BUF* $master] } {
    set iterm [$inst findITerm A]
  } elseif { [string match ICG* $master] } {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set arrival [rapla::pin_arrival [$inst getName]/[[$iterm getMTerm] getName] clk]
  if { ![dict exists $arrival $fast] } {
    continue
  }
  dict lappend candidates [[rapla::buffer_root $net] getName] \
    [list [$net getName] {*}[rapla::center $iterm] [dict get $arrival $fast]]
}

# ---------------------------------------------------------------- join
# A buffer at the chosen pin drives the SRAM, so the tree net sees only its
# input and the registers on that net keep their arrival.
set target [expr { [dict get $register_mean $fast] - $sram_early }]
set buffer_master [[ord::get_db] findMaster $sram_buffer]
set index 0
foreach entry $::rapla_sram_clocks {
  lassign $entry name original
  set inst  [$block findInst $name]
  set iterm [$inst findITerm clk]
  set root  [rapla::buffer_root [$block findNet $original]]
  lassign [rapla::center $iterm] x y
  set best ""
  set best_error 1e9
  if { [dict exists $candidates [$root getName]] } {
    foreach candidate [dict get $candidates [$root getName]] {
      lassign $candidate net_name pin_x pin_y arrival
      set distance [expr { (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu) }]
      set error [expr { abs($arrival + $sram_buffer_delay - $target) + max(0.0, $distance - $sram_reach) }]
      if { $error < $best_error } {
        set best [list $net_name $pin_x $pin_y]
        set best_error $error
      }
    }
  }
  if { $best == "" } {
    set best [list $original $x $y]
  }
  lassign $best net_name pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set net    [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr index
  puts [format "Clock: %-28s from %-28s %6.1f ps from the fast target" $name $net_name $best_error]
}
global_connect
estimate_parasitics -placement
