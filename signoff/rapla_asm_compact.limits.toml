# rapla_asm_compact.limits.toml: the specification's sign-off limits of
# the area derivative, the frozen RTL in a shorter outline at the base's
# width and pin positions

kind = "block"
kit  = "asap7"

# Planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power at full rate, for the drop analysis
[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# Crossings between clk and ring_clk, and the asynchronous resets
[timing]
max_delay_ns = 1.111

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- north edge
[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------- south edge
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------- clocks, resets and test pins
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ---------------------------------------------------------------- scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------- throughput
# Eight merge ways sort a batch in three passes: one update per three cycles,
# from the workload run's FIGURE cycles_per_kupdate
[[goal]]
figure = "bench_cycles_per_kupdate"
max    = 3000

# ---------------------------------------------------------------- outline
# The base's width with the height cut: about 60% starting utilization,
# 17% less area than the base's die
[[goal]]
figure = "die_area_um2"
max    = 36000
