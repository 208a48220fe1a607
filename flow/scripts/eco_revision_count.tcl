# ----------------------------------------------------------------------------
# eco_revision_count.tcl: cells and clock tree against the base
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make eco-count). Fails when more than
# ECO_COUNT_MAX logic cells are added or moved, or when the clock tree's cells,
# places, sinks or wires differ from the base other than by a register
# that the ECO adds on an existing leaf.

source flow/scripts/setup.tcl

# ---------------------------------------------------------------- selftest
# A copy of the database whose first clock buffer has moved by one site
if { [info exists ::env(ECO_STEP)] && $::env(ECO_STEP) == "move_clock" } {
  read_db $::env(ECO_COUNT_ODB)
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf* [$inst getName]] } {
      lassign [$inst getLocation] x y
      set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
      $inst setLocation [expr { $x + $site }] $y
      puts "ECO selftest: [$inst getName] moved from $x to [expr { $x + $site }]"
      break
    }
  }
  write_db $::env(ECO_WORK)/selftest_moved_clock.odb
  exit 0
}

set report_path $::env(ECO_COUNT_REPORT)
set limit       $::env(ECO_COUNT_MAX)

proc rapla::open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc rapla::is_spacer_master {master} {
  return [expr { [$master getType] == "CORE_SPACER" }]
}

set base [rapla::open_block $::env(ECO_BASE_ODB)]
set eco  [rapla::open_block $::env(ECO_COUNT_ODB)]

# ---------------------------------------------------------------- cells
set lines {}
set counts [dict create]
foreach kind {added removed resized moved} {
  foreach group {logic spacer} {
    dict set counts $kind $group 0
  }
}
proc rapla::count {kind inst} {
  upvar counts counts lines lines
  set group [expr { [rapla::is_spacer_master [$inst getMaster]] ? "spacer" : "logic" }]
  dict set counts $kind $group [expr { [dict get $counts $kind $group] + 1 }]
  lassign [$inst getLocation] x y
  lappend lines "$kind $group [$inst getName] [[$inst getMaster] getName] $x $y"
}

foreach inst [$eco getInsts] {
  set old [$base findInst [$inst getName]]
  if { $old == "NULL" } {
    rapla::count added $inst
    continue
  }
  if { [[$inst getMaster] getName] != [[$old getMaster] getName] } {
    rapla::count resized $inst
  }
  if { [$inst getLocation] != [$old getLocation] || [$inst getOrient] != [$old getOrient] } {
    rapla::count moved $inst
  }
}
foreach inst [$base getInsts] {
  if { [$eco findInst [$inst getName]] == "NULL" } {
    rapla::count removed $inst
  }
}

# ---------------------------------------------------------------- clock tree
# Clock nets: those of the registers' and clock gates' clock pins, and back
# through the buffers, inverters and clock gates that drive them
proc rapla::clock_nets {block} {
  set nets [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] } {
      continue
    }
    set pin [$inst findITerm CLK]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      lappend frontier [$pin getNet]
    }
  }
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      foreach name {A CLK} {
        set input [$driver findITerm $name]
        if { $input != "NULL" && [$input getNet] != "NULL" } {
          lappend frontier [$input getNet]
          break
        }
      }
    }
  }
  return $nets
}

# A wire's encoding, opcode and value of each entry
proc rapla::wire_data {wire} {
  if { $wire == "NULL" } {
    return none
  }
  set data {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

proc rapla::describe {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  return [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

set base_clocks [rapla::clock_nets $base]
set eco_clocks  [rapla::clock_nets $eco]
set clock_faults {}
set joined {}
dict for {name net} $base_clocks {
  if { ![dict exists $eco_clocks $name] } {
    lappend clock_faults "clock net $name is gone"
    continue
  }
  set other [dict get $eco_clocks $name]
  set old_terms [dict create]
  set new_terms [dict create]
  foreach iterm [$net getITerms] {
    dict set old_terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [rapla::describe $iterm]
  }
  foreach iterm [$other getITerms] {
    dict set new_terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [rapla::describe $iterm]
  }
  # A register that the ECO adds may take a leaf pin in the place of one
  # that the ECO removed (a spare flop renamed), or join a leaf
  dict for {term description} $old_terms {
    if { [dict exists $new_terms $term] } {
      if { [dict get $new_terms $term] != $description } {
        lappend clock_faults "clock pin $term on $name changed: $description to [dict get $new_terms $term]"
      }
      continue
    }
    set taken 0
    dict for {new_term new_description} $new_terms {
      if { ![dict exists $old_terms $new_term] && [$base findInst [lindex $new_description 0]] == "NULL"
           && [lrange $new_description 1 end] == [lrange $description 1 end] } {
        set taken 1
        lappend joined "$new_term on $name in the place of $term"
      }
    }
    if { !$taken } {
      lappend clock_faults "clock pin $term left $name"
    }
  }
  dict for {term description} $new_terms {
    if { ![dict exists $old_terms $term] } {
      if { [$base findInst [lindex $description 0]] != "NULL" } {
        lappend clock_faults "clock pin $term of a base cell joined $name"
      } elseif { [lsearch -glob $joined "$term on *"] < 0 } {
        lappend joined "$term joins $name"
      }
    }
  }
  if { [rapla::wire_data [$net getWire]] != [rapla::wire_data [$other getWire]] } {
    lappend clock_faults "clock net $name wiring changed"
  }
}
dict for {name net} $eco_clocks {
  if { ![dict exists $base_clocks $name] } {
    lappend clock_faults "clock net $name is new"
  }
}

# ---------------------------------------------------------------- scan chains
# Each chain from its scan input, through buffers and hold cells, to the
# scan input of the next register
proc rapla::next_scan {net} {
  set found {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match SDFH* [$master getName]] } {
        if { [[$iterm getMTerm] getName] == "SI" } {
          lappend found $inst
        }
      } elseif { ![$master isSequential] && [llength [$inst getITerms]] <= 4 } {
        set output [$inst findITerm Y]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $found
}

proc rapla::chains {block} {
  set chains {}
  for { set chain 0 } { $chain <= $rapla::ring_chain } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set members {}
    set net [expr { $port == "NULL" ? "NULL" : [$port getNet] }]
    while { $net != "NULL" && [llength $members] < 100000 } {
      set next [rapla::next_scan $net]
      if { [llength $next] != 1 } {
        break
      }
      lappend members [[lindex $next 0] getName]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend chains $members
  }
  return $chains
}

set base_chains [rapla::chains $base]
set eco_chains  [rapla::chains $eco]
set chain_lines {}
set index 0
foreach before $base_chains after $eco_chains {
  set line [format "scan chain %2d: %4d registers before, %4d after" $index [llength $before] [llength $after]]
  foreach member $after {
    if { [$base findInst $member] == "NULL" } {
      set position [lsearch -exact $after $member]
      set previous [expr { $position > 0 ? [lindex $after [expr { $position - 1 }]] : "scan_in" }]
      set next [expr { $position + 1 < [llength $after] ? [lindex $after [expr { $position + 1 }]] : "scan_out" }]
      append line [string map {\\ {}} ", $member at position [expr { $position + 1 }] between $previous and $next"]
    }
  }
  lappend chain_lines $line
  incr index
}

# ---------------------------------------------------------------- report
# Spacers are listed but not counted against the limit, as sign-off's
# cells_added and cells_moved leave them out too
set changed [expr { [dict get $counts added logic] + [dict get $counts moved logic] }]
set summary {}
lappend summary [format "%-8s %6s %6s" cells logic spacer]
foreach kind {added removed resized moved} {
  lappend summary [format "%-8s %6d %6d" $kind [dict get $counts $kind logic] [dict get $counts $kind spacer]]
}
lappend summary "logic cells added and moved: $changed, limit $limit"
lappend summary "clock nets: [dict size $base_clocks] in the base, [dict size $eco_clocks] after the ECO"
set summary [concat $summary $chain_lines]
foreach line $joined {
  lappend summary "clock leaf: $line"
}
foreach line $clock_faults {
  lappend summary "FAIL $line"
}
if { $changed > $limit } {
  lappend summary "FAIL $changed cells added or moved, more than $limit"
}

set stream [open $report_path w]
foreach line [concat $summary $lines] {
  puts $stream $line
}
close $stream
foreach line $summary {
  puts "ECO count: $line"
}
if { $clock_faults != {} || $changed > $limit } {
  utl::error FLW 940 "ECO count failed, see $report_path"
}
puts "ECO count: PASS, report in $report_path"
