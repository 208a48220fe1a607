# ----------------------------------------------------------------------------
# views_liberty.tcl: timing model of one corner
# ----------------------------------------------------------------------------

foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ---------------------------------------------------------------- insertion delay
set report [open $::env(VIEWS_ARRIVALS) w]
foreach clock {clk ring_clk} {
  puts $report [format "%-9s %-3s %7.1f ps" $clock $::env(VIEWS_CORNER) [mean_clock_arrival $clock]]
}
close $report

# ---------------------------------------------------------------- model
write_timing_model -library_name rapla_asm_$::env(VIEWS_CORNER) -cell_name rapla_asm $::env(VIEWS_LIBERTY)
