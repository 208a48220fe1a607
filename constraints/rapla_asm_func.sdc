# ----------------------------------------------------------------------------
# rapla_asm_func.sdc: mission-mode constraints (ps, fF)
# ----------------------------------------------------------------------------

current_design rapla_asm

# ---------------------------------------------------------------- clocks
create_clock -name clk      -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Mission mode: reset synchronizers in use, scan shift off. The flow sets
# FLOW_SCAN_FREE to leave both pins free so that repair also sees the
# shift paths; every timing mode holds them.
if { ![info exists ::env(FLOW_SCAN_FREE)] } {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- design rules
# The flow sets FLOW_MAX_FANOUT so that repair builds a tree for a wide net
# from placement on. Routed, single drivers of 85 and 92 loads missed the
# slew limit.
if { [info exists ::env(FLOW_MAX_FANOUT)] } {
  set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
}

# ---------------------------------------------------------------- ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# North edge: ingress and summary streams
set north_inputs  [get_ports {upd_valid upd_data[*] sts_ready}]
set north_outputs [get_ports {upd_ready upd_credit sts_valid sts_data[*] sts_busy}]
set_input_delay  {*}$core_clock -max 500 $north_inputs
set_input_delay  {*}$core_clock -min   0 $north_inputs
set_output_delay {*}$core_clock -max 500 $north_outputs
set_output_delay {*}$core_clock -min   0 $north_outputs

# North edge: register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 2500 $ring_inputs
set_input_delay  {*}$ring_clock -min    0 $ring_inputs
set_output_delay {*}$ring_clock -max 2500 $ring_outputs
set_output_delay {*}$ring_clock -min    0 $ring_outputs

# North edge: scan ports. They carry no mission data, but the first and
# last register of each chain still see them, so they get the budgets of
# their neighbours on the edge: the core chains at clk, chain 16 at ring_clk.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_clock -max  500 $scan_core_inputs
set_input_delay  {*}$core_clock -min    0 $scan_core_inputs
set_output_delay {*}$core_clock -max  500 $scan_core_outputs
set_output_delay {*}$core_clock -min    0 $scan_core_outputs
set_input_delay  {*}$ring_clock -max 2500 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_clock -min    0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min    0 [get_ports {scan_out[16]}]

# South edge: AXI4 master
set axi_inputs  [get_ports {axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready}]
set_input_delay  {*}$core_clock -max 390 $axi_inputs
set_input_delay  {*}$core_clock -min   0 $axi_inputs
set_output_delay {*}$core_clock -max 390 $axi_outputs
set_output_delay {*}$core_clock -min   0 $axi_outputs

# ---------------------------------------------------------------- crossings
# clk and ring_clk have no fixed phase. Every crossing passes a two-flop
# synchronizer behind a four-phase handshake, so its data path is bounded
# to one core period and its hold check, which has no meaning here, is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n and ring_rst_n are asynchronous pins sampled by each domain's reset
# synchronizer: the pin to first stage wire is bounded to one core period,
# and it has no hold check because the pin has no clock. In shift the
# synchronizers are bypassed and both pins are data of their domain with no
# hold time outside (scan shift constraints), so the flow, which repairs with
# these constraints alone, gets that hold check here.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
if { [info exists ::env(FLOW_SCAN_FREE)] } {
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
} else {
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# ---------------------------------------------------------------- derates
# Five percent on-chip variation on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
