# ----------------------------------------------------------------------------
# eco_metal.tcl: ECO revision from spare cells of the base
# ----------------------------------------------------------------------------
# Run through ORFS's run target by make eco-metal-layout. No instance is
# made, removed, resized, moved or swapped, since each of those would change
# a base layer; a base gate that drives nothing afterwards keeps its place
# with its output open.

source flow/scripts/setup.tcl
source flow/scripts/eco_common.tcl

set step $::env(ECO_METAL_STEP)
set work $::env(ECO_METAL_WORK)
file mkdir $work

set rapla::spare_inputs {
  nand2 {A B} nor2 {A B} inv {A} aoi22 {A1 A2 B1 B2} buf {A} sdfh {D}
}

# A spare cell is free while every input listed above is on its group's tie
# net and its output drives nothing
proc rapla::spare_free {inst kind group} {
  foreach pin [dict get $rapla::spare_inputs $kind] {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [$net getName] != "spare_${group}_low" } {
      return 0
    }
  }
  if { $kind != "sdfh" && [[$inst findITerm Y] getNet] != "NULL" } {
    return 0
  }
  return 1
}

proc rapla::centre {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Free spares as {name kind group x y}
proc rapla::free_spares {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if { [regexp {^spare_(\d+)_(nand2|nor2|inv|aoi22|buf|sdfh)$} [$inst getName] -> group kind] &&
         [rapla::spare_free $inst $kind $group] } {
      lappend spares [list [$inst getName] $kind $group {*}[rapla::centre $inst]]
    }
  }
  return [lsort -index 0 $spares]
}

# Spares left, by type, in the cluster beside the cancel unit and in each
# quarter of the core's height for the spread groups
proc rapla::spares_left {block path} {
  set core [$block getCoreArea]
  set cluster [expr { $::env(ECO_METAL_CLUSTER_FIRST) }]
  set counts [dict create]
  foreach spare [rapla::free_spares $block] {
    lassign $spare name kind group x y
    if { $group >= $cluster } {
      set region "cancel cluster"
    } else {
      set quarter [expr { min(3, int(4.0 * ($y - [$core yMin]) / [$core dy])) }]
      set region "spread, quarter [expr { $quarter + 1 }] from the south"
    }
    dict incr counts "$region|$kind"
  }
  set lines [list "# spare cells left after the change, by region and type (flow/scripts/eco_metal.tcl)"]
  foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] region kind
    lappend lines [format "%-36s %-6s %3d" $region $kind [dict get $counts $key]]
  }
  rapla::write_lines $path $lines
}

# Places each gate's spare is judged from: the driver of each base input
# net, spares already given, the pins its output will reach
proc rapla::anchors {block gate given flops reconnects} {
  set points {}
  set role [lindex $gate 0]
  foreach assignment [lrange $gate 2 end] {
    lassign [split $assignment =] pin name
    if { [dict exists $given $name] } {
      lappend points [list $name {*}[dict get $given $name]]
      continue
    }
    foreach iterm [[rapla::find_net $block $name] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend points [list $name {*}[rapla::centre [$iterm getInst]]]
      }
    }
  }
  foreach flop $flops {
    lassign $flop spare register d
    if { $d == "D=eco_$role" } {
      lappend points [list $spare {*}[rapla::centre [rapla::find_inst $block $spare]]]
    }
  }
  foreach reconnect $reconnects {
    lassign $reconnect inst pin name
    if { $name == "eco_$role" } {
      lappend points [list $inst {*}[rapla::centre [rapla::find_inst $block $inst]]]
    }
  }
  return $points
}

# ---------------------------------------------------------------- edit
if { $step == "edit" } {
  read_db $::env(ECO_METAL_BASE_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before [llength [$block getInsts]]

  # The change: flop, gate and reconnect lines
  set stream [open $::env(ECO_METAL_CHANGE)]
  set flops {}
  set gates {}
  set reconnects {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      flop      { lappend flops [lrange $fields 1 end] }
      gate      { lappend gates [lrange $fields 1 end] }
      reconnect { lappend reconnects [lrange $fields 1 end] }
      default   { utl::error FLW 940 "ECO metal: unread line '$line' in $::env(ECO_METAL_CHANGE)" }
    }
  }
  close $stream

  # New nets of the gates, made first, since a gate may feed one above it
  set touched [dict create]
  foreach gate $gates {
    set role [lindex $gate 0]
    if { [$block findNet eco_$role] != "NULL" } {
      utl::error FLW 941 "ECO metal: net eco_$role is already in the database"
    }
    odb::dbNet_create $block eco_$role
    dict set touched eco_$role 1
  }

  set given [dict create]
  set free [rapla::free_spares $block]
  set report [list "# spares given to the gates of $::env(ECO_METAL_CHANGE), nearest first (flow/scripts/eco_metal.tcl)" \
                   "# role type spare x_um y_um: distance in um (Manhattan) to each cell it connects"]
  foreach gate $gates {
    set role [lindex $gate 0]
    set kind [lindex $gate 1]
    set points [rapla::anchors $block $gate $given $flops $reconnects]
    if { $points == {} } {
      utl::error FLW 944 "ECO metal: gate $role connects no placed cell"
    }
    set best {}
    set best_cost 0
    foreach spare $free {
      lassign $spare name spare_kind group x y
      if { $spare_kind != $kind } {
        continue
      }
      set cost 0
      foreach point $points {
        incr cost [expr { abs($x - [lindex $point 1]) + abs($y - [lindex $point 2]) }]
      }
      if { $best == {} || $cost < $best_cost } {
        set best $spare
        set best_cost $cost
      }
    }
    if { $best == {} } {
      utl::error FLW 945 "ECO metal: no free $kind spare for gate $role"
    }
    lassign $best name spare_kind group x y
    set free [lsearch -all -inline -not -exact $free $best]
    dict set given eco_$role [list $x $y]
    set distances {}
    foreach point $points {
      lassign $point what px py
      lappend distances [format "%s %.2f" $what [expr { (abs($x - $px) + abs($y - $py)) / double($dbu) }]]
    }
    lappend report [format "%-12s %-6s %-16s %7.2f %7.2f: %s" $role $kind $name \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [join $distances ", "]]

    # Inputs off the tie net, onto the nets named; the output onto eco_ROLE
    set inst [rapla::find_inst $block $name]
    $inst setDoNotTouch 0
    set pins [dict get $rapla::spare_inputs $kind]
    set named {}
    foreach assignment [lrange $gate 2 end] {
      lassign [split $assignment =] pin net_name
      if { [lsearch -exact $pins $pin] < 0 } {
        utl::error FLW 946 "ECO metal: $kind has no input pin $pin (gate $role)"
      }
      set iterm [$inst findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect [rapla::find_net $block $net_name]
      dict set touched $net_name 1
      lappend named $pin
    }
    if { [llength $named] != [llength $pins] } {
      utl::error FLW 947 "ECO metal: gate $role names [llength $named] of the [llength $pins] inputs of a $kind"
    }
    [$inst findITerm Y] connect [rapla::find_net $block eco_$role]
    $inst setDoNotTouch 1
  }

  # Spare flops become the new registers, their D pins off the tie net. A
  # flop keeps its instance name, since the names of the base's instances
  # stay; the proof's netlist gives it the register's name.
  set registers [dict create]
  foreach flop $flops {
    lassign $flop spare register d
    set inst [rapla::find_inst $block $spare]
    if { ![regexp {^spare_(\d+)_sdfh$} $spare -> group] || ![rapla::spare_free $inst sdfh $group] } {
      utl::error FLW 948 "ECO metal: $spare is not a free spare scan flop"
    }
    set net_name [lindex [split $d =] 1]
    set iterm [$inst findITerm D]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [rapla::find_net $block $net_name]
    dict set touched $net_name 1
    dict set registers $spare $register
    lappend report [format "%-12s %-6s %-16s %7.2f %7.2f: register %s, D on %s" flop sdfh $spare \
      {*}[lmap v [rapla::centre $inst] { expr { $v / double($dbu) } }] $register $net_name]
  }

  # Base pins moved; the nets they leave keep their drivers
  foreach reconnect $reconnects {
    lassign $reconnect inst_name pin net_name
    set iterm [[rapla::find_inst $block $inst_name] findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 949 "ECO metal: $inst_name has no pin $pin"
    }
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [rapla::find_net $block $net_name]
    dict set touched $net_name 1
    lappend report "reconnect    $inst_name/$pin to $net_name"
  }

  # Nothing may have been made or removed
  if { [llength [$block getInsts]] != $before } {
    utl::error FLW 950 "ECO metal: [llength [$block getInsts]] instances after the edit, $before before"
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
      incr drivers [$iterm isOutputSignal]
    }
    if { $drivers != 1 } {
      utl::error FLW 951 "ECO metal: net $name has $drivers drivers after the edit"
    }
  }

  # Registers whose next state changed: the new ones and those that the
  # moved pins reach through logic, by their RTL names (make eco-timing)
  set changed [dict keys $registers]
  set queue {}
  foreach reconnect $reconnects {
    lappend queue [rapla::find_inst $block [lindex $reconnect 0]]
  }
  set seen [dict create]
  while { $queue != {} } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    if { [[$inst getMaster] isSequential] } {
      lappend changed [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isInputSignal] } {
            lappend queue [$load getInst]
          }
        }
      }
    }
  }
  rapla::write_lines $work/eco_changed.txt \
    [lsort -unique [lmap name $changed { string map {\\ {}} [lindex [split $name \$] 0] }]]

  rapla::write_lines $work/eco_metal_spares.txt $report
  rapla::spares_left $block $work/eco_metal_spares_left.txt
  rapla::write_lines $work/eco_route_nets.txt [lsort [dict keys $touched]]
  rapla::write_netlist $work/eco_netlist.txt $registers
  write_db $work/eco_placed.odb
  foreach line $report {
    puts "ECO metal: $line"
  }
  puts "ECO metal: [llength $gates] spare gates and [llength $flops] spare flops taken, [llength $reconnects] base pins moved,\
 [dict size $touched] nets to route, $before instances before and after"
}
