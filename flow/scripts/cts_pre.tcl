# ----------------------------------------------------------------------------
# cts_pre.tcl: clock wire model, SRAM clock pins, tree options
# ----------------------------------------------------------------------------
# PRE_CTS hook. The SRAM clock pins leave the clock net here and
# cts_post.tcl joins them to the register tree once it is built.

source flow/scripts/setup.tcl

# ---------------------------------------------------------------- wire model
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- SRAM clock pins
# On the clock net the builder gives the SRAMs a macro tree of their own,
# which clocked them far from their registers.
set ::rapla_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  lappend ::rapla_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock: [llength $::rapla_sram_clocks] SRAM clock pins left off the tree"

# ---------------------------------------------------------------- tree options
set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -repair_clock_nets \
  -balance_levels \
  -root_buf   BUFx24_ASAP7_75t_L \
  -buf_list   {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
