# ----------------------------------------------------------------------------
# rapla_asm_eco_metal.toml: sign-off configuration of the metal-only ECO
# ----------------------------------------------------------------------------
include  = "signoff/rapla_asm_eco_metal.limits.toml"
design   = "design_eco.json"
patience = 4

# ---------------------------------------------------------------- built files
# files.synth is the patched RTL's synthesis, against which equivalence is
# proved; the layout is make eco-metal-layout's (-D layout=FOLDER for a
# trial's results)
[vars]
layout = "build/flow/results/asap7/rapla_asm/eco_metal"

[files]
synth = "build/flow/results/asap7/rapla_asm/eco/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------- frozen layout
# The change is made from the spare cells of release 1.0's tape-out
# database (make base-tapeout, tapeout/base_1.0).
# Every instance keeps its name, master, place and orientation, and the
# clock tree, ports, pins and outline stay. The changed nets are routed
# again on M2 and M3 (make eco-metal-layout), and their old wires go, which
# reached M5; V5 and every layer above are held, and so is M1, which the
# specification keeps with the layers below it.
[frozen]
start  = "build/flow/results/asap7/rapla_asm/base_1.0/6_final.odb"
keep   = ["base_layers", "ports", "clock_tree", "pins", "outline", "placement"]
layers = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ---------------------------------------------------------------- base layers
# No cell is added, removed, resized or moved: a metal-only change
[[goal]]
figure = "eco_base_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rapla_asm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rapla_asm_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"

# ---------------------------------------------------------------- scan ports in func
# The chains are timed in shift. In func scan_en holds the scan inputs off
# the flops, and these budgets only keep every port constrained: the core
# chains against clk like the north ports, the ring chain against ring_clk.
[[timing.port]]
name      = "scan_in[16]"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "scan_out[16]"
modes     = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
          "axi_arlen", "axi_arsize", "axi_arburst",
          "axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_wstrb"]
reason = "blocks are 64-byte aligned two-beat INCR bursts of 32 bytes; writes use ID 0 and full strobes (interface, AXI port)"

[[allow]]
what   = "unread_input"
names  = ["axi_bid", "upd_data[57]", "upd_data[58]", "upd_data[59]", "upd_data[60]", "upd_data[61]"]
reason = "writes use one ID, so the response ID carries nothing; update record bits 61 to 57 are ignored (interface, update record)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.sync_stage1"]
reason = "core reset pin, asserted asynchronously, released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.sync_stage1"]
reason = "ring reset pin, asserted asynchronously, released through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_core.cfg_ack", "u_cfg_core.cfg_request", "u_cfg_core.snap_ack",
          "u_ring_station.cfg_req", "u_ring_station.snap_req"]
reason = "four-phase request and acknowledge levels of the configuration and snapshot handshakes, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_core.snap_updates", "u_cfg_core.snap_splits", "u_cfg_core.snap_free_count",
          "u_cfg_core.snap_chain_reads", "u_cfg_core.snap_blocks_written", "u_cfg_core.snap_blocks_read",
          "u_cfg_core.snap_batches", "u_cfg_core.snap_axi_errors"]
reason = "counter snapshot held from the synchronized request until the request falls; the ring station copies it when its synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_station.hold_edge_base", "u_ring_station.hold_pool_base"]
reason = "holding register loaded only while request and synchronized acknowledge are low; the core captures it on its synchronized request"
