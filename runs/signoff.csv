name,figure,value
cabac_array,bench_bins_per_cycle,3.134
cabac_array,bench_cycles,124408
cabac_array,bench_handoff_max_cycles,16
cabac_array,bench_workload_end_ns,138045
cabac_array,bench_workload_start_ns,181.1
cabac_array,cell_area_um2,8244.67
cabac_array,core_area_um2,79838.7
cabac_array,die_area_um2,80208.3
cabac_array,excepted_endpoints,3384
cabac_array,exceptions,16
cabac_array,hold_slack_ns,0.007528
cabac_array,max_delays_ns,1.111
cabac_array,period_ns,1.111
cabac_array,power_mw,149.769
cabac_array,setup_slack_ns,0.003214
cabac_array,synth_cells,44398
cabac_array,timed_endpoints,52608
cabac_array,wire_length_um,809748
cabac_row,bench_bins_per_cycle,3.134
cabac_row,bench_cycles,124408
cabac_row,bench_handoff_max_cycles,16
cabac_row,bench_workload_end_ns,138045
cabac_row,bench_workload_start_ns,181.1
cabac_row,cell_area_um2,6877.65
cabac_row,core_area_um2,13633.6
cabac_row,die_area_um2,13745.9
cabac_row,excepted_endpoints,0
cabac_row,exceptions,3
cabac_row,hold_slack_ns,0.001293
cabac_row,period_ns,1.111
cabac_row,power_mw,29.7843
cabac_row,setup_slack_ns,0.009838
cabac_row,synth_cells,48137
cabac_row,timed_endpoints,25244
cabac_row,wire_length_um,368343
