name,figure,value
tmu_slice,bench_result_latency_cycles,34
tmu_slice,bench_search_interval_cycles,34
tmu_slice,cell_area_um2,3849.28
tmu_slice,core_area_um2,19703.2
tmu_slice,die_area_um2,19703.2
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,2
tmu_slice,hold_slack_ns,0.009351
tmu_slice,period_ns,0.74074
tmu_slice,power_mw,124.148
tmu_slice,setup_slack_ns,0.00422
tmu_slice,synth_cells,20222
tmu_slice,timed_endpoints,19580
tmu_slice,wire_length_um,279631
tmu_top,bench_result_latency_cycles,34
tmu_top,bench_search_interval_cycles,34
tmu_top,cell_area_um2,3690.72
tmu_top,core_area_um2,24186.5
tmu_top,die_area_um2,193492
tmu_top,excepted_endpoints,616
tmu_top,exceptions,14
tmu_top,hold_slack_ns,-0.001361
tmu_top,max_delays_ns,0.74
tmu_top,period_ns,0.74074
tmu_top,power_mw,998.047
tmu_top,setup_slack_ns,0.000966
tmu_top,synth_cells,11927
tmu_top,timed_endpoints,24298
tmu_top,wire_length_um,402471
