# ----------------------------------------------------------------------------
# views_abstract.tcl: LEF abstract and netlist of a final database
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# ---------------------------------------------------------------- netlist
# Masters without a signal pin (fillers, taps, decaps) are left out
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
puts "Left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# ---------------------------------------------------------------- abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
