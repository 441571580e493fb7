name,figure,value
rob_release,bench_completions_per_kcycle,1000
rob_release,bench_cycles,10676
rob_release,bench_descriptors_per_kcycle,1000
rob_release,bench_head_latency_cycles,15
rob_release,bench_march_cycles,1290
rob_release,cell_area_um2,3549.02
rob_release,core_area_um2,8061.17
rob_release,die_area_um2,8486.08
rob_release,excepted_endpoints,0
rob_release,exceptions,5
rob_release,hold_slack_ns,0.006701
rob_release,period_ns,0.941
rob_release,power_mw,23.2337
rob_release,setup_slack_ns,0.011016
rob_release,synth_cells,21627
rob_release,timed_endpoints,28748
rob_release,wire_length_um,118529
rob_release_1125,bench_completions_per_kcycle,1000
rob_release_1125,bench_cycles,10870
rob_release_1125,bench_descriptors_per_kcycle,1000
rob_release_1125,bench_head_latency_cycles,15
rob_release_1125,bench_march_cycles,1290
rob_release_1125,cell_area_um2,3418.92
rob_release_1125,core_area_um2,8061.17
rob_release_1125,die_area_um2,8486.08
rob_release_1125,excepted_endpoints,0
rob_release_1125,exceptions,5
rob_release_1125,hold_slack_ns,0.008345
rob_release_1125,period_ns,0.888
rob_release_1125,power_mw,23.7713
rob_release_1125,setup_slack_ns,0.039782
rob_release_1125,synth_cells,21358
rob_release_1125,timed_endpoints,28757
rob_release_1125,wire_length_um,115965
rob_release_eco,bench_completions_per_kcycle,1000
rob_release_eco,bench_cycles,10692
rob_release_eco,bench_descriptors_per_kcycle,1000
rob_release_eco,bench_head_latency_cycles,15
rob_release_eco,bench_march_cycles,1290
rob_release_eco,cell_area_um2,3550.35
rob_release_eco,core_area_um2,8061.17
rob_release_eco,die_area_um2,8486.08
rob_release_eco,excepted_endpoints,0
rob_release_eco,exceptions,5
rob_release_eco,hold_slack_ns,0.006695
rob_release_eco,period_ns,0.941
rob_release_eco,power_mw,23.1973
rob_release_eco,setup_slack_ns,0.009106
rob_release_eco,synth_cells,21616
rob_release_eco,timed_endpoints,28757
rob_release_eco,wire_length_um,118976
rob_release_metal,bench_completions_per_kcycle,1000
rob_release_metal,bench_cycles,10870
rob_release_metal,bench_descriptors_per_kcycle,1000
rob_release_metal,bench_head_latency_cycles,15
rob_release_metal,bench_march_cycles,1290
rob_release_metal,cell_area_um2,3418.92
rob_release_metal,core_area_um2,8061.17
rob_release_metal,die_area_um2,8486.08
rob_release_metal,excepted_endpoints,0
rob_release_metal,exceptions,4
rob_release_metal,hold_slack_ns,0.008345
rob_release_metal,period_ns,0.888
rob_release_metal,power_mw,23.772
rob_release_metal,setup_slack_ns,0.039782
rob_release_metal,synth_cells,21516
rob_release_metal,timed_endpoints,33295
rob_release_metal,wire_length_um,116196
rob_slice,bench_completions_per_kcycle,1000
rob_slice,bench_cycles,10692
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
rob_slice,power_mw,33.5353
rob_slice,setup_slack_ns,0.011828
rob_slice,synth_cells,22355
rob_slice,timed_endpoints,25592
rob_slice,wire_length_um,169763
rob_slice_1125,bench_completions_per_kcycle,1000
rob_slice_1125,bench_cycles,10870
rob_slice_1125,bench_descriptors_per_kcycle,1000
rob_slice_1125,bench_head_latency_cycles,15
rob_slice_1125,bench_march_cycles,1290
rob_slice_1125,cell_area_um2,3532.53
rob_slice_1125,core_area_um2,10779.3
rob_slice_1125,die_area_um2,11244.6
rob_slice_1125,excepted_endpoints,0
rob_slice_1125,exceptions,5
rob_slice_1125,hold_slack_ns,0.010925
rob_slice_1125,period_ns,0.888
rob_slice_1125,power_mw,34.8963
rob_slice_1125,setup_slack_ns,0.034663
rob_slice_1125,synth_cells,22343
rob_slice_1125,timed_endpoints,25592
rob_slice_1125,wire_length_um,172214
rob_slice_metal,bench_completions_per_kcycle,1000
rob_slice_metal,bench_cycles,10870
rob_slice_metal,bench_descriptors_per_kcycle,1000
rob_slice_metal,bench_head_latency_cycles,15
rob_slice_metal,bench_march_cycles,1290
rob_slice_metal,cell_area_um2,3532.53
rob_slice_metal,core_area_um2,10779.3
rob_slice_metal,die_area_um2,11244.6
rob_slice_metal,excepted_endpoints,0
rob_slice_metal,exceptions,4
rob_slice_metal,hold_slack_ns,0.010925
rob_slice_metal,period_ns,0.888
rob_slice_metal,power_mw,34.8963
rob_slice_metal,setup_slack_ns,0.034663
rob_slice_metal,synth_cells,22343
rob_slice_metal,timed_endpoints,29462
rob_slice_metal,wire_length_um,172211
rob_top,bench_completions_per_kcycle,1000
rob_top,bench_cycles,10676
rob_top,bench_descriptors_per_kcycle,1000
rob_top,bench_head_latency_cycles,15
rob_top,bench_march_cycles,1290
rob_top,cell_area_um2,1100.7
rob_top,core_area_um2,72463.9
rob_top,die_area_um2,74954.2
rob_top,excepted_endpoints,414
rob_top,exceptions,14
rob_top,hold_slack_ns,0.007482
rob_top,max_delays_ns,0.941
rob_top,period_ns,0.941
rob_top,power_mw,160.634
rob_top,setup_slack_ns,0.101276
rob_top,synth_cells,2257
rob_top,timed_endpoints,9133
rob_top,wire_length_um,208048
rob_top_1125,bench_completions_per_kcycle,1000
rob_top_1125,bench_cycles,10870
rob_top_1125,bench_descriptors_per_kcycle,1000
rob_top_1125,bench_head_latency_cycles,15
rob_top_1125,bench_march_cycles,1290
rob_top_1125,cell_area_um2,1265.73
rob_top_1125,core_area_um2,72463.9
rob_top_1125,die_area_um2,74954.2
rob_top_1125,excepted_endpoints,414
rob_top_1125,exceptions,14
rob_top_1125,hold_slack_ns,0.008205
rob_top_1125,max_delays_ns,0.888
rob_top_1125,period_ns,0.888
rob_top_1125,power_mw,166.917
rob_top_1125,setup_slack_ns,0.107666
rob_top_1125,synth_cells,2261
rob_top_1125,timed_endpoints,9139
rob_top_1125,wire_length_um,209626
rob_top_eco,bench_completions_per_kcycle,1000
rob_top_eco,bench_cycles,10692
rob_top_eco,bench_descriptors_per_kcycle,1000
rob_top_eco,bench_head_latency_cycles,15
rob_top_eco,bench_march_cycles,1290
rob_top_eco,cell_area_um2,1102.5
rob_top_eco,core_area_um2,72463.9
rob_top_eco,die_area_um2,74954.2
rob_top_eco,excepted_endpoints,414
rob_top_eco,exceptions,14
rob_top_eco,hold_slack_ns,0.007482
rob_top_eco,max_delays_ns,0.941
rob_top_eco,period_ns,0.941
rob_top_eco,power_mw,160.537
rob_top_eco,setup_slack_ns,0.103406
rob_top_eco,synth_cells,2267
rob_top_eco,timed_endpoints,9139
rob_top_eco,wire_length_um,208537
rob_top_metal,bench_completions_per_kcycle,1000
rob_top_metal,bench_cycles,10870
rob_top_metal,bench_descriptors_per_kcycle,1000
rob_top_metal,bench_head_latency_cycles,15
rob_top_metal,bench_march_cycles,1290
rob_top_metal,cell_area_um2,1265.73
rob_top_metal,core_area_um2,72463.9
rob_top_metal,die_area_um2,74954.2
rob_top_metal,excepted_endpoints,1179
rob_top_metal,exceptions,13
rob_top_metal,hold_slack_ns,0.008249
rob_top_metal,max_delays_ns,0.888
rob_top_metal,period_ns,0.888
rob_top_metal,power_mw,166.918
rob_top_metal,setup_slack_ns,0.107644
rob_top_metal,synth_cells,2265
rob_top_metal,timed_endpoints,9972
rob_top_metal,wire_length_um,210010
