name,figure,value
rob_slice,bench_completions_per_kcycle,1000
rob_slice,bench_cycles,9223
rob_slice,bench_descriptors_per_kcycle,1000
rob_slice,bench_head_latency_cycles,15
rob_slice,bench_march_cycles,1290
rob_slice,cell_area_um2,3526.68
rob_slice,core_area_um2,10779.3
rob_slice,die_area_um2,11244.6
rob_slice,excepted_endpoints,0
rob_slice,exceptions,5
rob_slice,hold_slack_ns,0.006311
rob_slice,period_ns,0.941
rob_slice,power_mw,33.7267
rob_slice,setup_slack_ns,0.011828
rob_slice,synth_cells,22355
rob_slice,timed_endpoints,25592
rob_slice,wire_length_um,169763
