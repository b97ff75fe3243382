name,figure,value
savory_edc,bench_burst_predicted_stall_cycles,4212
savory_edc,bench_burst_stall_cycles,4214
savory_edc,bench_candidates_per_cycle,3.989
savory_edc,bench_pixel_stall_cycles,0
savory_edc,bench_window_end_ns,436881
savory_edc,bench_window_start_ns,95528.5
savory_edc,cell_area_um2,718118
savory_edc,core_area_um2,4.86507e+06
savory_edc,die_area_um2,4.96755e+06
savory_edc,excepted_endpoints,5142
savory_edc,exceptions,14
savory_edc,hold_slack_ns,0.092504
savory_edc,max_delays_ns,8.333
savory_edc,multicycles,3
savory_edc,period_ns,8.333
savory_edc,power_mw,100.91
savory_edc,setup_slack_ns,0.555794
savory_edc,synth_cells,35262
savory_edc,timed_endpoints,30152
savory_edc,wire_length_um,2.31842e+06
savory_edc_eco1,bench_burst_predicted_stall_cycles,4212
savory_edc_eco1,bench_burst_stall_cycles,4214
savory_edc_eco1,bench_candidates_per_cycle,3.989
savory_edc_eco1,bench_pixel_stall_cycles,0
savory_edc_eco1,bench_window_end_ns,436881
savory_edc_eco1,bench_window_start_ns,95528.5
savory_edc_eco1,cell_area_um2,730111
savory_edc_eco1,core_area_um2,4.86507e+06
savory_edc_eco1,die_area_um2,4.96755e+06
savory_edc_eco1,excepted_endpoints,5340
savory_edc_eco1,exceptions,14
savory_edc_eco1,hold_slack_ns,0.078785
savory_edc_eco1,max_delays_ns,8.333
savory_edc_eco1,multicycles,3
savory_edc_eco1,period_ns,8.333
savory_edc_eco1,power_mw,101.186
savory_edc_eco1,setup_slack_ns,0.555946
savory_edc_eco1,synth_cells,35416
savory_edc_eco1,timed_endpoints,30350
savory_edc_eco1,wire_length_um,2.35056e+06
savory_edc_eco2,bench_burst_predicted_stall_cycles,4212
savory_edc_eco2,bench_burst_stall_cycles,4214
savory_edc_eco2,bench_candidates_per_cycle,3.989
savory_edc_eco2,bench_pixel_stall_cycles,0
savory_edc_eco2,bench_window_end_ns,436881
savory_edc_eco2,bench_window_start_ns,95528.5
savory_edc_eco2,cell_area_um2,730111
savory_edc_eco2,core_area_um2,4.86507e+06
savory_edc_eco2,die_area_um2,4.96755e+06
savory_edc_eco2,excepted_endpoints,5346
savory_edc_eco2,exceptions,14
savory_edc_eco2,hold_slack_ns,0.078785
savory_edc_eco2,max_delays_ns,8.333
savory_edc_eco2,multicycles,3
savory_edc_eco2,period_ns,8.333
savory_edc_eco2,power_mw,101.194
savory_edc_eco2,setup_slack_ns,0.549575
savory_edc_eco2,synth_cells,35371
savory_edc_eco2,timed_endpoints,30356
savory_edc_eco2,wire_length_um,2.35118e+06
savory_edc_eco3,bench_burst_predicted_stall_cycles,4212
savory_edc_eco3,bench_burst_stall_cycles,4214
savory_edc_eco3,bench_candidates_per_cycle,3.989
savory_edc_eco3,bench_pixel_stall_cycles,0
savory_edc_eco3,bench_window_end_ns,436881
savory_edc_eco3,bench_window_start_ns,95528.5
savory_edc_eco3,cell_area_um2,730111
savory_edc_eco3,core_area_um2,4.86507e+06
savory_edc_eco3,die_area_um2,4.96755e+06
savory_edc_eco3,excepted_endpoints,5430
savory_edc_eco3,exceptions,14
savory_edc_eco3,hold_slack_ns,0.07879
savory_edc_eco3,max_delays_ns,8.333
savory_edc_eco3,multicycles,3
savory_edc_eco3,period_ns,8.333
savory_edc_eco3,power_mw,101.194
savory_edc_eco3,setup_slack_ns,0.549551
savory_edc_eco3,synth_cells,35336
savory_edc_eco3,timed_endpoints,30356
savory_edc_eco3,wire_length_um,2.35163e+06
savory_edc_filled,bench_burst_predicted_stall_cycles,4212
savory_edc_filled,bench_burst_stall_cycles,4214
savory_edc_filled,bench_candidates_per_cycle,3.989
savory_edc_filled,bench_pixel_stall_cycles,0
savory_edc_filled,bench_window_end_ns,436881
savory_edc_filled,bench_window_start_ns,95528.5
savory_edc_filled,cell_area_um2,730111
savory_edc_filled,core_area_um2,4.86507e+06
savory_edc_filled,die_area_um2,4.96755e+06
savory_edc_filled,excepted_endpoints,5340
savory_edc_filled,exceptions,14
savory_edc_filled,hold_slack_ns,0.078785
savory_edc_filled,max_delays_ns,8.333
savory_edc_filled,multicycles,3
savory_edc_filled,period_ns,8.333
savory_edc_filled,power_mw,101.186
savory_edc_filled,setup_slack_ns,0.555946
savory_edc_filled,synth_cells,35416
savory_edc_filled,timed_endpoints,30350
savory_edc_filled,wire_length_um,2.35056e+06
