name,figure,value
spc,bench_hit_latency_cycles,6
spc,bench_program_interval_cycles,4
spc,cell_area_um2,8107.59
spc,core_area_um2,35907
spc,die_area_um2,37940.1
spc,excepted_endpoints,340
spc,exceptions,9
spc,hold_slack_ns,0.008738
spc,max_delays_ns,11.111
spc,period_ns,1.111
spc,power_mw,61.7627
spc,setup_slack_ns,0.157415
spc,synth_cells,47867
spc,timed_endpoints,40832
spc,wire_length_um,597381
spc_1g,bench_hit_latency_cycles,6
spc_1g,bench_program_interval_cycles,4
spc_1g,cell_area_um2,8107.59
spc_1g,core_area_um2,35907
spc_1g,die_area_um2,37940.1
spc_1g,excepted_endpoints,340
spc_1g,exceptions,9
spc_1g,hold_slack_ns,0.008738
spc_1g,max_delays_ns,11
spc_1g,period_ns,1
spc_1g,power_mw,68.3495
spc_1g,setup_slack_ns,0.046415
spc_1g,synth_cells,47867
spc_1g,timed_endpoints,40832
spc_1g,wire_length_um,597381
