name,figure,value
hzc_remap,bench_cycles,4392
hzc_remap,bench_latency_max_cycles,14
hzc_remap,bench_prims_per_kcycle,750
hzc_remap,cell_area_um2,824.032
hzc_remap,core_area_um2,2985.52
hzc_remap,die_area_um2,3317.01
hzc_remap,excepted_endpoints,0
hzc_remap,exceptions,2
hzc_remap,hold_slack_ns,0.009203
hzc_remap,period_ns,0.833
hzc_remap,power_mw,25.8813
hzc_remap,setup_slack_ns,0.025657
hzc_remap,synth_cells,4232
hzc_remap,timed_endpoints,6262
hzc_remap,wire_length_um,43526.8
hzc_slice,bench_cycles,4392
hzc_slice,bench_latency_max_cycles,14
hzc_slice,bench_prims_per_kcycle,750
hzc_slice,cell_area_um2,868.793
hzc_slice,core_area_um2,11942.1
hzc_slice,die_area_um2,12424.7
hzc_slice,excepted_endpoints,0
hzc_slice,exceptions,2
hzc_slice,hold_slack_ns,0.005683
hzc_slice,period_ns,0.833
hzc_slice,power_mw,23.7481
hzc_slice,setup_slack_ns,0.029949
hzc_slice,synth_cells,5629
hzc_slice,timed_endpoints,4407
hzc_slice,wire_length_um,81337.1
hzc_top,bench_cycles,4392
hzc_top,bench_latency_max_cycles,14
hzc_top,bench_prims_per_kcycle,750
hzc_top,cell_area_um2,1432.06
hzc_top,core_area_um2,64156.4
hzc_top,die_area_um2,65428.8
hzc_top,excepted_endpoints,775
hzc_top,exceptions,15
hzc_top,hold_slack_ns,0.011169
hzc_top,max_delays_ns,10.833
hzc_top,period_ns,0.833
hzc_top,power_mw,124.356
hzc_top,setup_slack_ns,0.01668
hzc_top,synth_cells,5540
hzc_top,timed_endpoints,11608
hzc_top,wire_length_um,144125
hzc_top_2x2,bench_cycles,4392
hzc_top_2x2,bench_latency_max_cycles,14
hzc_top_2x2,bench_prims_per_kcycle,750
hzc_top_2x2,cell_area_um2,1291.42
hzc_top_2x2,core_area_um2,67135
hzc_top_2x2,die_area_um2,68262.8
hzc_top_2x2,excepted_endpoints,775
hzc_top_2x2,exceptions,15
hzc_top_2x2,hold_slack_ns,0.010181
hzc_top_2x2,max_delays_ns,10.833
hzc_top_2x2,period_ns,0.833
hzc_top_2x2,power_mw,123.921
hzc_top_2x2,setup_slack_ns,0.035103
hzc_top_2x2,synth_cells,5540
hzc_top_2x2,timed_endpoints,11608
hzc_top_2x2,wire_length_um,106932
