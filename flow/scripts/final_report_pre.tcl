# ----------------------------------------------------------------------------
# final_report_pre.tcl: M8 and M9 resistance for the final report
# ----------------------------------------------------------------------------
# PRE_FINAL_REPORT hook. The platform gives M8 and M9 no resistance, which
# stops the power grid analysis (PSM-0021); these are the extraction rules'.

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
