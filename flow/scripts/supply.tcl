# ----------------------------------------------------------------------------
# supply.tcl: the supply rules of every instance's VDD and VSS pins
# ----------------------------------------------------------------------------
# Sourced by the power grid script and by the tape-out database restore: a
# database keeps these rules, a DEF does not, and an ECO's global_connect
# ties the cells it adds by them.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
