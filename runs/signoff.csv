name,figure,value
spc,bench_hit_latency_cycles,6
spc,bench_program_interval_cycles,4
spc,cell_area_um2,8097.56
spc,core_area_um2,35907
spc,die_area_um2,37940.1
spc,excepted_endpoints,340
spc,exceptions,9
spc,hold_slack_ns,0.006054
spc,max_delays_ns,11.111
spc,period_ns,1.111
spc,power_mw,37.2397
spc,setup_slack_ns,0.240819
spc,synth_cells,48081
spc,timed_endpoints,41142
spc,wire_length_um,612092
spc_1g,bench_hit_latency_cycles,6
spc_1g,bench_program_interval_cycles,4
spc_1g,cell_area_um2,8097.56
spc_1g,core_area_um2,35907
spc_1g,die_area_um2,37940.1
spc_1g,excepted_endpoints,340
spc_1g,exceptions,9
spc_1g,hold_slack_ns,0.006054
spc_1g,max_delays_ns,11
spc_1g,period_ns,1
spc_1g,power_mw,40.8959
spc_1g,setup_slack_ns,0.129819
spc_1g,synth_cells,48081
spc_1g,timed_endpoints,41142
spc_1g,wire_length_um,612092
spc_1g1,bench_hit_latency_cycles,6
spc_1g1,bench_program_interval_cycles,4
spc_1g1,cell_area_um2,8097.56
spc_1g1,core_area_um2,35907
spc_1g1,die_area_um2,37940.1
spc_1g1,excepted_endpoints,340
spc_1g1,exceptions,9
spc_1g1,hold_slack_ns,0.006054
spc_1g1,max_delays_ns,10.909
spc_1g1,period_ns,0.909
spc_1g1,power_mw,44.5493
spc_1g1,setup_slack_ns,0.038819
spc_1g1,synth_cells,48081
spc_1g1,timed_endpoints,41142
spc_1g1,wire_length_um,612092
spc_1g_eco,bench_hit_latency_cycles,6
spc_1g_eco,bench_program_interval_cycles,4
spc_1g_eco,cell_area_um2,8189
spc_1g_eco,core_area_um2,35907
spc_1g_eco,die_area_um2,37940.1
spc_1g_eco,excepted_endpoints,340
spc_1g_eco,exceptions,9
spc_1g_eco,hold_slack_ns,0.006257
spc_1g_eco,max_delays_ns,11
spc_1g_eco,period_ns,1
spc_1g_eco,power_mw,68.4957
spc_1g_eco,setup_slack_ns,0.064081
spc_1g_eco,synth_cells,47867
spc_1g_eco,timed_endpoints,41066
spc_1g_eco,wire_length_um,607136
spc_eco,bench_hit_latency_cycles,6
spc_eco,bench_program_interval_cycles,4
spc_eco,cell_area_um2,8189
spc_eco,core_area_um2,35907
spc_eco,die_area_um2,37940.1
spc_eco,excepted_endpoints,340
spc_eco,exceptions,9
spc_eco,hold_slack_ns,0.006257
spc_eco,max_delays_ns,11.111
spc_eco,period_ns,1.111
spc_eco,power_mw,61.8946
spc_eco,setup_slack_ns,0.175081
spc_eco,synth_cells,47867
spc_eco,timed_endpoints,41066
spc_eco,wire_length_um,607136
spc_sq,bench_hit_latency_cycles,6
spc_sq,bench_program_interval_cycles,4
spc_sq,cell_area_um2,8172.4
spc_sq,core_area_um2,35925.4
spc_sq,die_area_um2,37581.7
spc_sq,excepted_endpoints,340
spc_sq,exceptions,9
spc_sq,hold_slack_ns,0.004077
spc_sq,max_delays_ns,11.111
spc_sq,period_ns,1.111
spc_sq,power_mw,37.3332
spc_sq,setup_slack_ns,0.109035
spc_sq,synth_cells,48081
spc_sq,timed_endpoints,41142
spc_sq,wire_length_um,570613
