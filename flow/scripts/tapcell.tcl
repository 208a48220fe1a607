# ----------------------------------------------------------------------------
# tapcell.tcl: well taps and row cuts around the macros
# ----------------------------------------------------------------------------
# Rows stop MACRO_ROWS_HALO short of each macro, which is the keep-out for
# standard cells. Taps every 25 um keep every cell within the kit's 30 um.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
