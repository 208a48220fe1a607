# ----------------------------------------------------------------------------
# tapeout_restore.tcl: database of the tape-out DEF
# ----------------------------------------------------------------------------
# Run by make base-tapeout through ORFS's run target, which names the kit's
# technology and cell LEFs. The DEF holds the design's own placement,
# wiring and generated vias; the kit's LEFs give the masters. The database
# has the DEF's objects in the DEF's order.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TAPEOUT_DEF)

# The power grid's supply rules, which a database keeps and a DEF does
# not: the ECO's global_connect ties the cells it adds by them
source flow/scripts/supply.tcl

set block [ord::get_db_block]
set insts [llength [$block getInsts]]
set nets [llength [$block getNets]]
if { $insts == 0 || $nets == 0 } {
  error "tapeout_restore: $::env(TAPEOUT_DEF) gave $insts instances and $nets nets"
}
write_db $::env(TAPEOUT_ODB)
puts "tapeout_restore: $insts instances, $nets nets, $::env(TAPEOUT_ODB)"
