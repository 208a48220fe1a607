# ----------------------------------------------------------------------------
# cts_post_1ghz.tcl: the speed grade's tree mended, then cts_post.tcl
# ----------------------------------------------------------------------------
# POST_CTS hook of the speed grade. In route-1ghz-703670d the branch buffer
# clkbuf_4_14__f_clk_regs drove 17 leaf buffers over up to 58 um, 63 fF at
# 132 ps of slew at global route, and its 319 registers came 22 ps after
# the ungated registers' mean at SS; the configuration-apply path, which it
# launches, missed setup by 19.8 ps. Branch buffers of more than
# CTS_BRANCH_LOADS leaf buffers, or whose leaf buffers spread over more than
# CTS_BRANCH_SPAN um, now share them out between copies (clock_split.tcl).
# CTS_REGS_DELAY BUFx24s after the root of the ungated register tree bring
# those registers towards the gated ones, which come an ICG and a buffer
# later (27 ps at SS in that run).

source flow/scripts/setup.tcl
source flow/scripts/clock_split.tcl

rapla::split_branches $::env(CTS_BRANCH_LOADS) $::env(CTS_BRANCH_SPAN)
if { $::env(CTS_REGS_DELAY) > 0 } {
  rapla::delay_net clk_regs [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $::env(CTS_REGS_DELAY)
}

source flow/scripts/cts_post.tcl
