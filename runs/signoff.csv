name,figure,value
tmu_slice,bench_result_latency_cycles,75
tmu_slice,bench_search_interval_cycles,75
tmu_slice,cell_area_um2,4270.19
tmu_slice,core_area_um2,16507.1
tmu_slice,die_area_um2,16507.1
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,2
tmu_slice,hold_slack_ns,0.009504
tmu_slice,period_ns,0.74074
tmu_slice,power_mw,124.458
tmu_slice,setup_slack_ns,0.026197
tmu_slice,synth_cells,20839
tmu_slice,timed_endpoints,20642
tmu_slice,wire_length_um,308526
tmu_slice_eco1,bench_result_latency_cycles,75
tmu_slice_eco1,bench_search_interval_cycles,75
tmu_slice_eco1,cell_area_um2,4233.61
tmu_slice_eco1,core_area_um2,16500.4
tmu_slice_eco1,die_area_um2,16500.4
tmu_slice_eco1,excepted_endpoints,0
tmu_slice_eco1,exceptions,2
tmu_slice_eco1,hold_slack_ns,0.009965
tmu_slice_eco1,period_ns,0.74074
tmu_slice_eco1,power_mw,124.687
tmu_slice_eco1,setup_slack_ns,0.025369
tmu_slice_eco1,synth_cells,20839
tmu_slice_eco1,timed_endpoints,20642
tmu_slice_eco1,wire_length_um,311942
tmu_top,bench_result_latency_cycles,75
tmu_top,bench_search_interval_cycles,75
tmu_top,cell_area_um2,3715.47
tmu_top,core_area_um2,22338.9
tmu_top,die_area_um2,165060
tmu_top,excepted_endpoints,455
tmu_top,exceptions,12
tmu_top,hold_slack_ns,0.004587
tmu_top,max_delays_ns,0.74
tmu_top,period_ns,0.74074
tmu_top,power_mw,1000.83
tmu_top,setup_slack_ns,0.013887
tmu_top,synth_cells,14117
tmu_top,timed_endpoints,24716
tmu_top,wire_length_um,380340
tmu_top_eco1,bench_result_latency_cycles,75
tmu_top_eco1,bench_search_interval_cycles,75
tmu_top_eco1,cell_area_um2,3844.02
tmu_top_eco1,core_area_um2,22338.9
tmu_top_eco1,die_area_um2,165060
tmu_top_eco1,excepted_endpoints,455
tmu_top_eco1,exceptions,12
tmu_top_eco1,hold_slack_ns,0.007415
tmu_top_eco1,max_delays_ns,0.74
tmu_top_eco1,period_ns,0.74074
tmu_top_eco1,power_mw,1002.17
tmu_top_eco1,setup_slack_ns,0.01114
tmu_top_eco1,synth_cells,14289
tmu_top_eco1,timed_endpoints,24608
tmu_top_eco1,wire_length_um,384798
