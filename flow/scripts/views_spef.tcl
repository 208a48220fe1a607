# ----------------------------------------------------------------------------
# views_spef.tcl: parasitics of a final database
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# The via resistances come from the database, where the flow's RC script
# stored them. The technology LEF has none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
