# ----------------------------------------------------------------------------
# global_place_post.tcl: spare cells and scan chains after placement
# ----------------------------------------------------------------------------
# POST_GLOBAL_PLACE hook. Both need the cells' locations; the resizer and
# the detailed placer that follow buffer scan_en and legalize the new cells.

source flow/scripts/setup.tcl
source flow/scripts/spare_cells.tcl
source flow/scripts/scan_stitch.tcl
