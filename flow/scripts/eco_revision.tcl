# ----------------------------------------------------------------------------
# eco_revision.tcl: ECO revision edits on the routed base
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make eco-layout) once for each step,
# ECO_STEP netlist, edit or fill.

source flow/scripts/setup.tcl
source flow/scripts/eco_common.tcl

set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
file mkdir $work

# ---------------------------------------------------------------- netlist
if { $step == "netlist" } {
  read_db $::env(ECO_BASE_ODB)
  rapla::write_netlist $work/base_netlist.txt
  puts "ECO netlist: [llength [[ord::get_db_block] getInsts]] instances, written to $work/base_netlist.txt"
}

# ---------------------------------------------------------------- edit
# The plan of scripts/eco_cones.py: spare flops renamed to new registers,
# spare gates taken, new gates made, pins connected, register D pins moved.
# Gates whose output drives nothing afterwards are removed, back to the
# registers, ports and macros.
proc rapla::is_removable {inst} {
  set master [$inst getMaster]
  return [expr { [$master getType] == "CORE" && ![$master isSequential] && ![$inst isDoNotTouch]
                 && ![string match TIE* [$master getName]] && ![string match spare_* [$inst getName]] }]
}

if { $step == "edit" } {
  read_db $::env(ECO_BASE_ODB)
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set touched [dict create]
  set renamed [dict create]
  set new_gates {}
  set lost {}

  set stream [open $work/eco_plan.txt]
  set plan [split [string trimright [read $stream] "\n"] "\n"]
  close $stream

  foreach line $plan {
    set fields [split $line " "]
    set kind [lindex $fields 0]
    switch -- $kind {
      rename {
        lassign $fields kind old new
        set inst [rapla::find_inst $block $old]
        $inst rename $new
        dict set renamed $old $new
      }
      spare {
        lassign $fields kind name net_name
        set inst [rapla::find_inst $block $name]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
            dict set touched [$net getName] 1
            $iterm disconnect
          }
        }
        odb::dbNet_create $block $net_name
        lappend new_gates $inst
      }
      gate {
        lassign $fields kind name master_name x y net_name
        set master [$db findMaster $master_name]
        if { $master == "NULL" } {
          utl::error FLW 932 "ECO plan: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        odb::dbNet_create $block $net_name
        lappend new_gates $inst
      }
      pin {
        lassign $fields kind name pin net_name
        set iterm [[rapla::find_inst $block $name] findITerm $pin]
        set net [rapla::find_net $block $net_name]
        if { [$iterm getNet] != "NULL" } {
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        dict set touched $net_name 1
      }
      reconnect {
        lassign $fields kind name pin net_name
        set iterm [[rapla::find_inst $block $name] findITerm $pin]
        set old [$iterm getNet]
        if { $old != "NULL" } {
          dict set touched [$old getName] 1
          lappend lost $old
          $iterm disconnect
        }
        $iterm connect [rapla::find_net $block $net_name]
        dict set touched $net_name 1
      }
      default {
        utl::error FLW 933 "ECO plan: unknown line '$line'"
      }
    }
  }

  # Dead gates
  set removed {}
  while { [llength $lost] > 0 } {
    set net [lindex $lost 0]
    set lost [lrange $lost 1 end]
    if { [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "" || ![rapla::is_removable $driver] } {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if { [$iterm isInputSignal] && $input != "NULL" } {
        dict set touched [$input getName] 1
        lappend lost $input
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  rapla::write_lines $work/eco_removed.txt $removed
  puts "ECO edit: [llength $new_gates] gates placed or taken from spares, [dict size $renamed] spare flops renamed,\
 [llength $removed] dead gates removed"

  global_connect

  # ---------------------------------------------------------------- place
  set placed_new {}
  foreach inst $new_gates {
    if { [$inst getPlacementStatus] == "PLACED" && ![string match spare_* [$inst getName]] } {
      lappend placed_new $inst
    }
  }
  set spacers_removed [rapla::place_new_cells $placed_new]
  rapla::write_lines $work/eco_spacers_removed.txt $spacers_removed

  set places {}
  foreach inst $placed_new {
    lassign [$inst getLocation] x y
    lappend places [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  rapla::write_lines $work/eco_new_gates.txt $places
  puts "ECO edit: [llength $placed_new] new gates legalized, [llength $spacers_removed] spacers removed"

  # ---------------------------------------------------------------- nets
  # Nets that gained or lost pins
  set route_nets {}
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend route_nets $name
  }
  rapla::write_lines $work/eco_route_nets.txt $route_nets
  rapla::write_netlist $work/eco_netlist.txt
  write_db $work/eco_placed.odb
  puts "ECO edit: [llength $route_nets] nets to route, written to $work/eco_route_nets.txt"
}

# ---------------------------------------------------------------- fill
# The routed ECO database gets spacers in the gaps that the new gates left,
# under a prefix of its own so that no name of the base is taken again.
if { $step == "fill" } {
  read_db $::env(ECO_ROUTED_ODB)
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set added [expr { [llength [$block getInsts]] - $before }]
  puts "ECO fill: $added spacers placed"
  write_db $::env(ECO_FILL_ODB)
}
