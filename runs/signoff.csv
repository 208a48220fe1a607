name,figure,value
rapla_asm,bench_chain_cycles_per_kupdate,2205.44
rapla_asm,bench_cycles_per_kupdate,2013.43
rapla_asm,bench_workload_from_ns,2901.9
rapla_asm,bench_workload_to_ns,21226.8
rapla_asm,cell_area_um2,12851.4
rapla_asm,core_area_um2,46063
rapla_asm,die_area_um2,46294.8
rapla_asm,excepted_endpoints,1168
rapla_asm,exceptions,14
rapla_asm,hold_slack_ns,-0.00294
rapla_asm,max_delays_ns,1.111
rapla_asm,period_ns,1.111
rapla_asm,power_mw,83.122
rapla_asm,setup_slack_ns,0.011254
rapla_asm,synth_cells,73465
rapla_asm,timed_endpoints,63930
rapla_asm,wire_length_um,617451
