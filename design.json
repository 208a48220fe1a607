{
 "top": "rapla_asm",
 "files": [
  "rtl/rapla_asm.v",
  "rtl/rapla_axi_read.v",
  "rtl/rapla_axi_write.v",
  "rtl/rapla_block_adder.v",
  "rtl/rapla_block_compare.v",
  "rtl/rapla_block_merge.v",
  "rtl/rapla_block_path.v",
  "rtl/rapla_block_update.v",
  "rtl/rapla_cancel.v",
  "rtl/rapla_cfg_core.v",
  "rtl/rapla_freelist.v",
  "rtl/rapla_ingress.v",
  "rtl/rapla_merge_leaf.v",
  "rtl/rapla_merge_node.v",
  "rtl/rapla_merge_tree.v",
  "rtl/rapla_parker.v",
  "rtl/rapla_pass_ctrl.v",
  "rtl/rapla_reset_sync.v",
  "rtl/rapla_ring_station.v",
  "rtl/rapla_run_former.v",
  "rtl/rapla_runbuf_port.v",
  "rtl/rapla_sort_compare.v",
  "rtl/rapla_sort_fifo2.v",
  "rtl/rapla_sort_path.v",
  "rtl/rapla_sram_256x32.v",
  "rtl/rapla_sram_256x64.v",
  "rtl/rapla_sram_64x256.v",
  "rtl/rapla_stage_ctrl.v",
  "rtl/rapla_summary.v",
  "rtl/rapla_sync2.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rapla_asm_tb",
  "files": [
   "tb/rapla_asm_tb.sv",
   "tb/rapla_tb_host.sv",
   "tb/rapla_tb_memory.sv",
   "tb/rapla_tb_ring.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=2",
   "+test=axi_random +seed=3",
   "+test=splits +seed=4",
   "+test=freelist +seed=5",
   "+test=batch_sizes +seed=6",
   "+test=reset_start +seed=7 +verilator+rand+reset+2",
   "+test=reset_core +seed=8",
   "+test=reset_ring +seed=9",
   "+test=reset_both +seed=10",
   "+test=ring_cut +seed=11",
   "+test=ring +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rapla_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/rapla_asm_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_kupdate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
