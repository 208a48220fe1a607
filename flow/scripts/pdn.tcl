# ----------------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to M9 block pins
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- nets
source flow/scripts/supply.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M1 and M2 rails under the rows, M5 and M6 straps over logic and macros,
# M8 and M9 straps on top. M9 carries the block pins over the full height.
# Offsets are strap centres. M6 and M8 both run east-west, so each M8 pair
# sits in the 4.7 um gap between M6 pairs (0.37 to 1.04 um of every 5.4),
# where the M5 to M8 stacks meet no M6 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 21.60 -offset 2.340
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 21.60 -offset 4.000 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays above M6 at the pitches the DRC deck asks for (V6 and V7
# spacing 45 nm, V8 arrays 114 nm); the default arrays are too dense.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grid
# The core M5 straps cross the macros' M4 supply pins; these vias join them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macros -layers {M4 M5}
