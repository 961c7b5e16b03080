name,figure,value
pinega_hec,bench_msamples_per_s,228.37
pinega_hec,bench_one_segment_msamples_per_s,57.56
pinega_hec,bench_workload_end_ns,488893
pinega_hec,bench_workload_start_ns,414013
pinega_hec,cell_area_um2,563700
pinega_hec,core_area_um2,2.44404e+06
pinega_hec,die_area_um2,2.56033e+06
pinega_hec,excepted_endpoints,3271
pinega_hec,exceptions,14
pinega_hec,hold_slack_ns,0.045031
pinega_hec,max_delays_ns,8.695
pinega_hec,period_ns,8.695
pinega_hec,power_mw,60.0058
pinega_hec,setup_slack_ns,0.254599
pinega_hec,synth_cells,28478
pinega_hec,timed_endpoints,29101
pinega_hec,wire_length_um,1.82325e+06
pinega_hec_compact,bench_msamples_per_s,228.37
pinega_hec_compact,bench_one_segment_msamples_per_s,57.56
pinega_hec_compact,bench_workload_end_ns,488893
pinega_hec_compact,bench_workload_start_ns,414013
pinega_hec_compact,cell_area_um2,570121
pinega_hec_compact,core_area_um2,1.85223e+06
pinega_hec_compact,die_area_um2,1.9602e+06
pinega_hec_compact,excepted_endpoints,3272
pinega_hec_compact,exceptions,14
pinega_hec_compact,hold_slack_ns,0.050289
pinega_hec_compact,max_delays_ns,8.695
pinega_hec_compact,period_ns,8.695
pinega_hec_compact,power_mw,59.3827
pinega_hec_compact,setup_slack_ns,0.155158
pinega_hec_compact,synth_cells,28326
pinega_hec_compact,timed_endpoints,29102
pinega_hec_compact,wire_length_um,1.63863e+06
pinega_hec_eco,bench_msamples_per_s,228.37
pinega_hec_eco,bench_one_segment_msamples_per_s,57.56
pinega_hec_eco,bench_workload_end_ns,488893
pinega_hec_eco,bench_workload_start_ns,414013
pinega_hec_eco,cell_area_um2,575288
pinega_hec_eco,core_area_um2,2.44404e+06
pinega_hec_eco,die_area_um2,2.56033e+06
pinega_hec_eco,excepted_endpoints,3271
pinega_hec_eco,exceptions,14
pinega_hec_eco,hold_slack_ns,0.043901
pinega_hec_eco,max_delays_ns,8.695
pinega_hec_eco,period_ns,8.695
pinega_hec_eco,power_mw,60.718
pinega_hec_eco,setup_slack_ns,0.136089
pinega_hec_eco,synth_cells,28478
pinega_hec_eco,timed_endpoints,29101
pinega_hec_eco,wire_length_um,1.82725e+06
