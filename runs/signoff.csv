name,figure,value
rapla_asm,bench_chain_cycles_per_kupdate,3205.44
rapla_asm,bench_cycles_per_kupdate,3013.43
rapla_asm,bench_workload_from_ns,4001.8
rapla_asm,bench_workload_to_ns,31428
rapla_asm,cell_area_um2,10872.1
rapla_asm,core_area_um2,43076.6
rapla_asm,die_area_um2,43300.6
rapla_asm,excepted_endpoints,1168
rapla_asm,exceptions,14
rapla_asm,hold_slack_ns,-0.01291
rapla_asm,max_delays_ns,1.111
rapla_asm,period_ns,1.111
rapla_asm,power_mw,82.0912
rapla_asm,setup_slack_ns,0.013238
rapla_asm,synth_cells,62518
rapla_asm,timed_endpoints,57320
rapla_asm,wire_length_um,575548
