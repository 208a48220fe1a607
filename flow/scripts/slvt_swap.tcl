# ----------------------------------------------------------------------------
# slvt_swap.tcl: threshold swap lists of the placement and ECO stages
# ----------------------------------------------------------------------------

# SLVT cells and all standard cells of the block
proc rapla::slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE" } {
      incr cells
      incr slvt [string match *_ASAP7_75t_SL [$master getName]]
    }
  }
  return [list $slvt $cells]
}

proc rapla::swappable {inst} {
  set master [[$inst getMaster] getName]
  return [expr { ![string match *DFF* $master] && ![string match SDF* $master] &&
                 ![string match ICG* $master] && ![string match clkbuf* [$inst getName]] &&
                 ![string match TAP* $master] && ![string match FILL* $master] &&
                 ![string match DECAP* $master] }]
}

# Output pins on the paths that miss a target, with the instance behind each
proc rapla::path_outputs {ends} {
  set outputs [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell == "" } {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      dict set outputs [$inst getName] [list $inst $pin]
    }
  }
  return $outputs
}

# The twin of inst's master in flavour suffix to, if inst may be swapped
# and its master has suffix from; NULL otherwise
proc rapla::slvt_twin {inst from to} {
  set master [[$inst getMaster] getName]
  if { ![rapla::swappable $inst] || ![string match *_ASAP7_75t$from $master] } {
    return NULL
  }
  return [[ord::get_db] findMaster [regsub "${from}\$" $master $to]]
}

# Swaps from flavour suffix from to suffix to for the cells on the paths
# of ends, at most limit, where the output pin's guard_property (the other
# check's slack) is at least guard
proc rapla::list_swaps {ends from to guard_property guard limit} {
  set swaps {}
  dict for {name entry} [rapla::path_outputs $ends] {
    lassign $entry inst pin
    if { [llength $swaps] >= $limit } {
      continue
    }
    set twin [rapla::slvt_twin $inst $from $to]
    if { $twin != "NULL" && [get_property $pin $guard_property] >= $guard } {
      lappend swaps [list $name [$twin getName]]
    }
  }
  return $swaps
}
