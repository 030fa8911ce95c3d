name,figure,value
spc,bench_hit_latency_cycles,6
spc,bench_program_interval_cycles,4
spc,cell_area_um2,8081.55
spc,core_area_um2,35907
spc,die_area_um2,37940.1
spc,excepted_endpoints,340
spc,exceptions,9
spc,hold_slack_ns,0.007746
spc,max_delays_ns,11.111
spc,period_ns,1.111
spc,power_mw,61.5942
spc,setup_slack_ns,0.103817
spc,synth_cells,47956
spc,timed_endpoints,40832
spc,wire_length_um,592947
