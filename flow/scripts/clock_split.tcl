# ----------------------------------------------------------------------------
# clock_split.tcl: clock nets shared out between copies of their driver
# ----------------------------------------------------------------------------
# Sourced by the speed grade's clock hooks, cts_gates.tcl before the tree
# is built and cts_post_1ghz.tcl after. A clock net whose loads spread too
# far, or are too many, for one driver is cut into groups, and each group
# gets a buffer of its own at the centre of its bounding box, so that the
# long wire runs ahead of the buffer, where it carries one input pin.

# Loads of a net other than its driver, as a list of {iterm x y}
proc rapla::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [concat [list $iterm] [rapla::center $iterm]]
    }
  }
  return $loads
}

# Bounding box {x0 y0 x1 y1} of a list of {iterm x y}
proc rapla::load_box {loads} {
  set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Groups of a list of {iterm x y}: the list is halved across the longer
# side of its bounding box until each group has at most max_count loads and
# a half perimeter of at most max_span DB units, or with rule "both" until
# each group keeps within one of the two limits
proc rapla::halve_loads {loads max_count max_span {rule either}} {
  lassign [rapla::load_box $loads] x0 y0 x1 y1
  set count [llength $loads]
  set many [expr { $count > $max_count }]
  set wide [expr { ($x1 - $x0) + ($y1 - $y0) > $max_span }]
  if { $count < 2 || ($rule == "both" ? !($many && $wide) : !($many || $wide)) } {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr { $x1 - $x0 >= $y1 - $y0 ? 1 : 2 }] $loads]
  set half [expr { $count / 2 }]
  return [concat \
    [rapla::halve_loads [lrange $sorted 0 [expr { $half - 1 }]] $max_count $max_span $rule] \
    [rapla::halve_loads [lrange $sorted $half end] $max_count $max_span $rule]]
}

# A buffer of master at the centre of the group's bounding box, fed from
# input_net, that takes over the group's loads on a clock net of its own
proc rapla::drive_group {master name input_net group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  rapla::place_at_group $buffer $group
  return $buffer
}

proc rapla::place_at_group {inst group} {
  lassign [rapla::load_box $group] x0 y0 x1 y1
  $inst setLocation [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
  $inst setPlacementStatus PLACED
}

# The tree's last branch buffers: clkbuf_ instances whose loads are all
# leaf buffers (clkbuf_ instances that drive no clkbuf_ instance), the
# tree builder's dummy loads included. One that drives more than max_loads
# of them, or whose loads spread over more than max_span um of half
# perimeter, keeps the largest share of them and moves to its centre; each
# other group gets a copy fed from the buffer's own input net.
proc rapla::split_branches {max_loads max_span} {
  set block [ord::get_db_block]
  set limit [expr { round($max_span * [rapla::dbu]) }]
  set drives_buffer [dict create]
  set buffers {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] } {
        dict set drives_buffer [$inst getName] 1
      }
    }
  }
  set split 0
  set added 0
  foreach inst $buffers {
    if { ![dict exists $drives_buffer [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads [rapla::net_loads $net]
    set branch 1
    foreach load $loads {
      set name [[[lindex $load 0] getInst] getName]
      if { [dict exists $drives_buffer $name] } {
        set branch 0
        break
      }
    }
    if { !$branch } {
      continue
    }
    set groups [rapla::halve_loads $loads $max_loads $limit]
    if { [llength $groups] < 2 } {
      continue
    }
    set groups [lsort -command {apply {{a b} { expr { [llength $b] - [llength $a] } }}} $groups]
    set input [[$inst findITerm A] getNet]
    rapla::place_at_group $inst [lindex $groups 0]
    set index 1
    foreach group [lrange $groups 1 end] {
      rapla::drive_group [$inst getMaster] "[$inst getName]_branch_$index" $input $group
      incr index
      incr added
    }
    puts "Clock: [$inst getName] shares [llength $loads] loads out in [llength $groups] groups of [lmap group $groups { llength $group }]"
    incr split
  }
  global_connect
  puts "Clock: $split branch buffers of more than $max_loads loads or $max_span um split, $added buffers added"
}

# Delay of the ungated register tree: count more buffers of master after
# the buffer that drives net_name, each driving the next, so that the
# registers on it come later by as many buffer delays
proc rapla::delay_net {net_name master count} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "Clock: no net $net_name to delay"
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    set loads [rapla::net_loads $net]
    set name "clkbuf_delay_${index}_$net_name"
    set buffer [rapla::drive_group $master $name $net $loads]
    $buffer setLocation $x $y
    set net [[$buffer findITerm Y] getNet]
  }
  global_connect
  puts "Clock: $count $master after [$driver getName] on $net_name"
}
