# ----------------------------------------------------------------------------
# config.mk: ORFS design configuration of rapla_asm
# ----------------------------------------------------------------------------
# Paths count from the project root, where the top-level Makefile runs ORFS.

export PLATFORM             = asap7
export DESIGN_NAME          = rapla_asm
export DESIGN_NICKNAME      = rapla_asm

export VERILOG_FILES       ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE             = constraints/rapla_asm_func.sdc
export SHIFT_SDC_FILE       = constraints/rapla_asm_shift.sdc

# ORFS drops SDC_FILE after synthesis; the clock tree hook reads this one
export FLOW_SDC_FILE        = $(SDC_FILE)

# The test pins stay free in the flow so that repair also sees the shift
# paths; the mode SDCs hold them by case analysis everywhere else.
export FLOW_SCAN_FREE       = 1

# Fanout limit of repair, from placement on (read by the SDC)
export FLOW_MAX_FANOUT      = 32

# ---------------------------------------------------------------- macros
MACRO_NAMES                 = fakeram_256x64 fakeram7_64x256 fakeram7_256x32
MACRO_LEFS                  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS                  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS      = $(MACRO_LEFS)
export ADDITIONAL_LIBS      = $(MACRO_LIBS)

# ---------------------------------------------------------------- libraries
# LVT gives the flops and clock buffers; SLVT is left to timing repair
# (synthesis bars it, scripts/check_floorplan.tcl holds its share to 25%).
export ASAP7_USE_VT         = LVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_SCRIPT         = flow/scripts/synth.tcl
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export ADDER_MAP_FILE       =
export SYNTH_SLVT_CELLS     = *_ASAP7_75t_SL
export SYNTH_CLOCK_GATE     = ICGx1_ASAP7_75t_L
export SYNTH_CLOCK_GATE_MIN = 8
export POST_SYNTH_TCL       = flow/scripts/scan_swap.tcl

# ---------------------------------------------------------------- floorplan
export FLOORPLAN_UTILIZATION = 50
export FLOORPLAN_ASPECT      = 4
export PRE_FLOORPLAN_TCL     = flow/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL   = flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export TAPCELL_TCL           = flow/scripts/tapcell.tcl
export PDN_TCL               = flow/scripts/pdn.tcl
export POST_PDN_TCL          = flow/scripts/pdn_pins.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------- placement
export PRE_IO_PLACEMENT_TCL  = flow/scripts/io_place.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5 M7
export PLACE_PINS_ARGS       = -exclude left:* -exclude right:*
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/detail_place_post.tcl
export SPARE_FRACTION        = 0.01
export SPARE_TIE_CELL        = $(TIELO_CELL_AND_PORT)

# ---------------------------------------------------------------- clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = flow/scripts/cts_post.tcl
# Margins over the routed and extracted result of route-8122012, which lost
# 39 ps of setup and 14 ps of hold from global route to sign-off, and where
# one net that met the slew limit at global route missed it by 15% routed.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 20
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 15

# ---------------------------------------------------------------- reports
export PRE_FINAL_REPORT_TCL   = flow/scripts/final_report_pre.tcl
