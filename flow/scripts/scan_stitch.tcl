# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ----------------------------------------------------------------------------
# Sourced after global placement and the spare cells. The clk registers are
# cut by x into core_chains stripes of equal count; each chain runs south
# through the west half of its stripe and back north through the east half,
# so it starts and ends near its pins on the north edge. The ring_clk
# registers form chain ring_chain alone. No chain mixes clocks, and none
# ends on a synchronizer's first stage. SDFH has only QN, so each chain
# inverts at every stage, which the shift test expects.

set block [ord::get_db_block]

# ---------------------------------------------------------------- enables
# Every scan flop's SE, and each clock gate's SE (tied low by synthesis),
# goes on scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set enables 0
set tie_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] || [string match ICG* $master] } {
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $scan_enable
    incr enables
    if { $old != "NULL" && $old != $scan_enable } {
      lappend tie_nets $old
    }
  }
}

# A buffer tree for scan_en, clustered by location, about enable_fanout loads
# a buffer. Left to the resizer, the net became a chain 98 buffers deep.
set enable_fanout 24
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set level 0
set loads {}
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
}
while { [llength $loads] > $enable_fanout } {
  incr level
  set groups [expr { int(ceil(double([llength $loads]) / $enable_fanout)) }]
  set columns [expr { max(1, int(round(sqrt($groups * double([$core dx]) / [$core dy])))) }]
  set loads [lsort -integer -index 1 $loads]
  set next {}
  set index 0
  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr { $column * [llength $loads] / $columns }]
    set last  [expr { ($column + 1) * [llength $loads] / $columns - 1 }]
    set band  [lsort -integer -index 2 [lrange $loads $first $last]]
    for { set start 0 } { $start < [llength $band] } { incr start $enable_fanout } {
      set group [lrange $band $start [expr { $start + $enable_fanout - 1 }]]
      set name "scan_en_${level}_${index}"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $enable_buffer "${name}_buffer"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $scan_enable
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
  }
  set loads $next
}
global_connect

# Tie cells left with nothing to drive go. The order of removal decides
# which slots the objects made after it take (a removed object's slot is
# the next one handed out), and with them the order of pins on nets from
# here to the route, so it is fixed: that of the level's record,
# flow/tie_order/<level>.txt, read off its released build, or with
# TIE_ORDER=id the nets' id order (for a level with no released build, and
# to make a record). Sorting the object handles, whose text holds memory
# addresses, gave another order, and another base, in some runs of the same
# stage key.
set removable [dict create]
foreach net $tie_nets {
  if { [dict exists $removable [$net getName]] } {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    dict set removable [$net getName] [list [$net getId] $net $ties]
  }
}
set tie_record flow/tie_order/[regsub {^config} [file rootname [file tail $::env(DESIGN_CONFIG)]] rapla_asm].txt
if { [info exists ::env(TIE_ORDER)] && $::env(TIE_ORDER) == "id" } {
  set tie_record ""
}
if { $tie_record != "" } {
  if { ![file readable $tie_record] } {
    utl::error FLW 910 "no tie order record $tie_record (TIE_ORDER=id removes the tie cells in net id order)"
  }
  set stream [open $tie_record r]
  set order {}
  foreach line [split [read $stream] \n] {
    if { ![regexp {^\s*(#|$)} $line] } {
      lappend order [string trim $line]
    }
  }
  close $stream
  if { [lsort $order] ne [lsort [dict keys $removable]] } {
    utl::error FLW 909 "the unused tie nets are not those of $tie_record"
  }
  set how "in the order of $tie_record"
} else {
  set order [lmap pair [lsort -integer -index 0 [lmap {name entry} $removable { list [lindex $entry 0] $name }]] {
    lindex $pair 1
  }]
  set how "in net id order"
}
set removed {}
foreach name $order {
  lassign [dict get $removable $name] id net ties
  set line [list $name $id]
  foreach tie $ties {
    lappend line [$tie getName] [$tie getId]
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
  lappend removed $line
}
if { [info exists ::env(TIE_ORDER_OUT)] && $::env(TIE_ORDER_OUT) != "" } {
  set stream [open $::env(TIE_ORDER_OUT) w]
  puts $stream [join $removed \n]
  close $stream
}
puts "Tie cells: [llength $removed] unused tie nets removed with their cells, $how"

# ---------------------------------------------------------------- registers
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set root [rapla::clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk      { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default  { utl::error FLW 906 "[$inst getName] is clocked by '$root', not by clk or ring_clk" }
  }
}

# South down the west half, north up the east half
proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr { [llength $flops] / 2 }]
  set down [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr { $half - 1 }]]]
  set up   [lsort -integer -index 2 [lrange $flops $half end]]
  return [lmap flop [concat $down $up] { lindex $flop 0 }]
}

# ---------------------------------------------------------------- nets
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc signal_iterms {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if { ($direction == "in" && [$iterm isInputSignal]) || ($direction == "out" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  return $found
}

# The net a scan input reaches through the buffer that buffer_ports may add
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  set loads [signal_iterms $net in]
  while { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [signal_iterms $net in]
  }
  return $net
}

# The scan output was tied low in the RTL. Its tie cell goes, and the one
# load it drove (the port or the port's buffer) moves to the last QN net.
proc drive_port {name net} {
  set old [[[ord::get_db_block] findBTerm $name] getNet]
  set drivers [signal_iterms $old out]
  while { [llength $drivers] == 1 && [is_buffer [[lindex $drivers 0] getInst]] } {
    set old [[[[lindex $drivers 0] getInst] findITerm A] getNet]
    set drivers [signal_iterms $old out]
  }
  if { [llength [signal_iterms $old in]] + [llength [$old getBTerms]] != 1 } {
    utl::error FLW 907 "$name: the tie net [$old getName] has more than one load"
  }
  foreach driver $drivers {
    if { ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 909 "$name is driven by [[$driver getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$driver getInst]
  }
  foreach iterm [signal_iterms $old in] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $old
  buffer_port $name
}

# The flow buffers the ports before the chains exist, and a tied output gets
# no buffer then: a scan output that the last flop drives straight gets one
# here, at the pin, so that no port meets logic without a buffer between.
proc buffer_port {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  set drivers [signal_iterms $net out]
  if { [llength $drivers] == 1 && [is_buffer [[lindex $drivers 0] getInst]]
       && [llength [signal_iterms $net in]] == 0 } {
    return
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${base}_port_buffer"]
  set port_net [odb::dbNet_create $block "${base}_port"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set height [[$buffer getMaster] getHeight]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - $height) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch {chain flops} {
  set last [lindex $flops end]
  if { [string match $rapla::sync_first [$last getName]] } {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  if { [string match $rapla::sync_first [[lindex $flops end] getName]] } {
    utl::error FLW 908 "Chain $chain ends on a synchronizer's first stage"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $flop]
  }
  drive_port "scan_out\[$chain\]" $previous
}

# ---------------------------------------------------------------- chains
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set lengths {}
for { set chain 0 } { $chain < $rapla::core_chains } { incr chain } {
  set first [expr { $chain * $count / $rapla::core_chains }]
  set next  [expr { ($chain + 1) * $count / $rapla::core_chains }]
  set flops [chain_order [lrange $core_flops $first [expr { $next - 1 }]]]
  stitch $chain $flops
  lappend lengths [llength $flops]
}
stitch $rapla::ring_chain [chain_order $ring_flops]
lappend lengths [llength $ring_flops]
global_connect

puts "Scan chains: [llength $lengths] stitched, lengths $lengths; $enables enables on scan_en through $level buffer levels"
