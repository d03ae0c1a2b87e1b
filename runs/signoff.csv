name,figure,value
csu,bench_cells_per_cycle,2
csu,bench_cells_per_cycle_16,1.958
csu,bench_cells_per_cycle_8,1.083
csu,bench_idle_end_ns,4175
csu,bench_idle_start_ns,175.4
csu,bench_latency_cycles_1,36
csu,bench_latency_cycles_2,36
csu,bench_latency_cycles_255,290
csu,bench_latency_cycles_30,64
csu,bench_latency_cycles_8,43
csu,bench_load_end_ns,12979
csu,bench_load_start_ns,66
csu,bench_partial_cells_per_cycle,0.499
csu,bench_partial_end_ns,12594
csu,bench_partial_start_ns,66
csu,bench_ready_after_core_reset,21
csu,cell_area_um2,15154.1
csu,core_area_um2,42942.2
csu,die_area_um2,44789.8
csu,excepted_endpoints,347
csu,exceptions,11
csu,hold_slack_ns,0.005071
csu,max_delays_ns,1.5
csu,period_ns,1
csu,power_mw,48.8379
csu,setup_slack_ns,0.017065
csu,synth_cells,97613
csu,timed_endpoints,68624
csu,wire_length_um,711268
csu_1100,bench_cells_per_cycle,2
csu_1100,bench_idle_end_ns,3850.2
csu_1100,bench_idle_start_ns,210.3
csu_1100,bench_latency_cycles_1,36
csu_1100,bench_latency_cycles_2,36
csu_1100,bench_latency_cycles_255,290
csu_1100,bench_latency_cycles_30,64
csu_1100,bench_latency_cycles_8,43
csu_1100,bench_load_end_ns,11858.2
csu_1100,bench_load_start_ns,102.8
csu_1100,bench_partial_cells_per_cycle,0.499
csu_1100,bench_partial_end_ns,11503.3
csu_1100,bench_partial_start_ns,102.8
csu_1100,bench_ready_after_core_reset,7
csu_1100,cell_area_um2,15088.6
csu_1100,core_area_um2,42942.2
csu_1100,die_area_um2,44789.8
csu_1100,excepted_endpoints,347
csu_1100,exceptions,11
csu_1100,hold_slack_ns,0.002925
csu_1100,max_delays_ns,1.8635
csu_1100,period_ns,0.909
csu_1100,power_mw,53.8161
csu_1100,setup_slack_ns,-0.019711
csu_1100,synth_cells,96166
csu_1100,timed_endpoints,67677
csu_1100,wire_length_um,722775
csu_eco1,bench_cells_per_cycle,2
csu_eco1,bench_idle_end_ns,4217
csu_eco1,bench_idle_start_ns,217.9
csu_eco1,bench_latency_cycles_1,36
csu_eco1,bench_latency_cycles_2,36
csu_eco1,bench_latency_cycles_255,290
csu_eco1,bench_latency_cycles_30,64
csu_eco1,bench_latency_cycles_8,43
csu_eco1,bench_load_end_ns,13021
csu_eco1,bench_load_start_ns,103
csu_eco1,bench_partial_cells_per_cycle,0.499
csu_eco1,bench_partial_end_ns,12631
csu_eco1,bench_partial_start_ns,103
csu_eco1,bench_ready_after_core_reset,8
csu_eco1,cell_area_um2,15080
csu_eco1,core_area_um2,42942.2
csu_eco1,die_area_um2,44789.8
csu_eco1,excepted_endpoints,347
csu_eco1,exceptions,11
csu_eco1,hold_slack_ns,0.004411
csu_eco1,max_delays_ns,1.5
csu_eco1,period_ns,1
csu_eco1,power_mw,48.8707
csu_eco1,setup_slack_ns,0.020452
csu_eco1,synth_cells,96166
csu_eco1,timed_endpoints,67677
csu_eco1,wire_length_um,726871
