# ----------------------------------------------------------------------------
# rapla_asm.toml: sign-off configuration of the base revision
# ----------------------------------------------------------------------------
include  = "signoff/rapla_asm.limits.toml"
design   = "design.json"
patience = 4

# ---------------------------------------------------------------- built files
[files]
synth = "build/flow/results/asap7/rapla_asm/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rapla_asm/base/6_final.odb"
gds   = "build/flow/results/asap7/rapla_asm/base/6_final.gds"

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
