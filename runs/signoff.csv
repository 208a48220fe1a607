name,figure,value
rapla_asm,bench_chain_cycles_per_kupdate,3205.44
rapla_asm,bench_cycles_per_kupdate,3013.43
rapla_asm,bench_workload_from_ns,4001.8
rapla_asm,bench_workload_to_ns,31428
rapla_asm,cell_area_um2,10873.7
rapla_asm,core_area_um2,43076.6
rapla_asm,die_area_um2,43300.6
rapla_asm,excepted_endpoints,1168
rapla_asm,exceptions,14
rapla_asm,hold_slack_ns,0.00182
rapla_asm,max_delays_ns,1.111
rapla_asm,period_ns,1.111
rapla_asm,power_mw,82.0913
rapla_asm,setup_slack_ns,0.013239
rapla_asm,synth_cells,62518
rapla_asm,timed_endpoints,57320
rapla_asm,wire_length_um,575558
rapla_asm_1ghz,bench_chain_cycles_per_kupdate,3205.44
rapla_asm_1ghz,bench_cycles_per_kupdate,3013.43
rapla_asm_1ghz,bench_workload_from_ns,3639
rapla_asm_1ghz,bench_workload_to_ns,28325
rapla_asm_1ghz,cell_area_um2,10278.8
rapla_asm_1ghz,core_area_um2,43076.6
rapla_asm_1ghz,die_area_um2,43300.6
rapla_asm_1ghz,excepted_endpoints,1168
rapla_asm_1ghz,exceptions,14
rapla_asm_1ghz,hold_slack_ns,0.004367
rapla_asm_1ghz,max_delays_ns,1
rapla_asm_1ghz,period_ns,1
rapla_asm_1ghz,power_mw,89.1863
rapla_asm_1ghz,setup_slack_ns,0.012315
rapla_asm_1ghz,synth_cells,62518
rapla_asm_1ghz,timed_endpoints,57322
rapla_asm_1ghz,wire_length_um,565735
rapla_asm_eco,bench_chain_cycles_per_kupdate,3201.29
rapla_asm_eco,bench_cycles_per_kupdate,3013.43
rapla_asm_eco,bench_workload_from_ns,4001.8
rapla_asm_eco,bench_workload_to_ns,31428
rapla_asm_eco,cell_area_um2,10876.4
rapla_asm_eco,core_area_um2,43076.6
rapla_asm_eco,die_area_um2,43300.6
rapla_asm_eco,eco_cells_changed,31
rapla_asm_eco,excepted_endpoints,1168
rapla_asm_eco,exceptions,14
rapla_asm_eco,hold_slack_ns,0.001816
rapla_asm_eco,max_delays_ns,1.111
rapla_asm_eco,period_ns,1.111
rapla_asm_eco,power_mw,82.0917
rapla_asm_eco,setup_slack_ns,0.013238
rapla_asm_eco,synth_cells,62382
rapla_asm_eco,timed_endpoints,57322
rapla_asm_eco,wire_length_um,576173
rapla_asm_eco_metal,bench_chain_cycles_per_kupdate,3201.29
rapla_asm_eco_metal,bench_cycles_per_kupdate,3013.43
rapla_asm_eco_metal,bench_workload_from_ns,4001.8
rapla_asm_eco_metal,bench_workload_to_ns,31428
rapla_asm_eco_metal,cell_area_um2,10873.7
rapla_asm_eco_metal,core_area_um2,43076.6
rapla_asm_eco_metal,die_area_um2,43300.6
rapla_asm_eco_metal,eco_base_cells_changed,0
rapla_asm_eco_metal,excepted_endpoints,1168
rapla_asm_eco_metal,exceptions,14
rapla_asm_eco_metal,hold_slack_ns,0.00182
rapla_asm_eco_metal,max_delays_ns,1.111
rapla_asm_eco_metal,period_ns,1.111
rapla_asm_eco_metal,power_mw,82.0822
rapla_asm_eco_metal,setup_slack_ns,0.013238
rapla_asm_eco_metal,synth_cells,62382
rapla_asm_eco_metal,timed_endpoints,57322
rapla_asm_eco_metal,wire_length_um,575613
