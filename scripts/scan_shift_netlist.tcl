# ----------------------------------------------------------------------------
# scan_shift_netlist.tcl: gate-level netlist from a database
# ----------------------------------------------------------------------------
# openroad -no_init -exit scripts/scan_shift_netlist.tcl with SCAN_ODB and
# SCAN_NETLIST in the environment. Masters with no signal pin (fillers, taps,
# decaps) are left out, as the flow's own final netlist does.

read_db $::env(SCAN_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

puts "Left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
