# ----------------------------------------------------------------------------
# setup.tcl: shared names and queries of the flow hooks
# ----------------------------------------------------------------------------
# ORFS sources each hook inside a procedure, so the hooks reach these values
# through the rapla namespace.

namespace eval rapla {
  # ---------------------------------------------------------------- macros
  # Instance name patterns of the 13 SRAM wrappers (the macro sits inside)
  variable runbuf_a  {u_runbuf_a_bank*}
  variable runbuf_b  {u_runbuf_b_bank*}
  variable rdstage   {u_rdstage_*}
  variable wrstage   {u_wrstage_*}
  variable freelist  {u_freelist*}

  # Gap between facing macros, edge to edge, in um
  variable channel_min 30.0

  # ---------------------------------------------------------------- bands
  # Heights in um: the AXI band's, and the least of the north band and of
  # the gaps between run buffer rows (macro_place.tcl sizes the rest)
  variable axi_band     10.8
  variable north_band   32.0
  variable runbuf_gap    6.0

  # Ring clock registers, fenced by the ring pins at this density
  variable ring_registers {u_ring_station.* u_ring_reset.*}
  variable ring_density   0.35

  # ---------------------------------------------------------------- scan
  variable core_chains  16
  variable ring_chain   16
  variable sync_first   {*sync_stage1*}
  variable cancel_unit  {*u_cancel.*}
}

proc rapla::dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# Macro instances whose name matches pattern, sorted by name
proc rapla::macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command rapla::by_name $found]
}

proc rapla::by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Width and height of an instance's master in um
proc rapla::size {inst} {
  set master [$inst getMaster]
  set dbu [rapla::dbu]
  return [list [expr { [$master getWidth] / double($dbu) }] \
    [expr { [$master getHeight] / double($dbu) }]]
}

# Centre of a pin's shapes, in DB units
proc rapla::center {iterm} {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The register clock pin's root port, through buffers, inverters and
# clock gates; empty for a pin that no port drives
proc rapla::clock_root {iterm} {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set term [$inst findITerm $name]
      if { $term != "NULL" } {
        set next $term
        break
      }
    }
    if { $next == "" } {
      return ""
    }
    set iterm $next
  }
  return ""
}
