name,figure,value
visor_fsi,bench_cycles,23756
visor_fsi,bench_locked_end_ns,23091.5
visor_fsi,bench_locked_start_ns,20019.5
visor_fsi,bench_search_end_ns,2593.6
visor_fsi,bench_search_start_ns,545.5
visor_fsi,bench_window_end_ns,23091.5
visor_fsi,bench_window_start_ns,20019.5
visor_fsi,bench_words_per_cycle,1
visor_fsi,cell_area_um2,3605.9
visor_fsi,core_area_um2,51214.7
visor_fsi,die_area_um2,52217.6
visor_fsi,excepted_endpoints,464
visor_fsi,exceptions,27
visor_fsi,hold_slack_ns,0.011893
visor_fsi,max_delays_ns,1.2
visor_fsi,period_ns,1
visor_fsi,power_mw,157.977
visor_fsi,setup_slack_ns,0.120393
visor_fsi,synth_cells,14103
visor_fsi,timed_endpoints,34651
visor_fsi,wire_length_um,462856
visor_fsi-eco,bench_cycles,23756
visor_fsi-eco,bench_locked_end_ns,23091.5
visor_fsi-eco,bench_locked_start_ns,20019.5
visor_fsi-eco,bench_search_end_ns,2593.6
visor_fsi-eco,bench_search_start_ns,545.5
visor_fsi-eco,bench_window_end_ns,23091.5
visor_fsi-eco,bench_window_start_ns,20019.5
visor_fsi-eco,bench_words_per_cycle,1
visor_fsi-eco,cell_area_um2,3668.85
visor_fsi-eco,core_area_um2,51214.7
visor_fsi-eco,die_area_um2,52217.6
visor_fsi-eco,excepted_endpoints,478
visor_fsi-eco,exceptions,25
visor_fsi-eco,hold_slack_ns,0.011
visor_fsi-eco,max_delays_ns,1.2
visor_fsi-eco,period_ns,1
visor_fsi-eco,power_mw,191.621
visor_fsi-eco,setup_slack_ns,0.065561
visor_fsi-eco,synth_cells,14049
visor_fsi-eco,timed_endpoints,34687
visor_fsi-eco,wire_length_um,441315
visor_fsi-locked,power_mw,157.161
visor_fsi_1100,bench_cycles,23756
visor_fsi_1100,bench_locked_end_ns,21014.2
visor_fsi_1100,bench_locked_start_ns,18218.7
visor_fsi_1100,bench_search_end_ns,2361
visor_fsi_1100,bench_search_start_ns,497.4
visor_fsi_1100,bench_window_end_ns,21014.2
visor_fsi_1100,bench_window_start_ns,18218.7
visor_fsi_1100,bench_words_per_cycle,1
visor_fsi_1100,cell_area_um2,3605.9
visor_fsi_1100,core_area_um2,51214.7
visor_fsi_1100,die_area_um2,52217.6
visor_fsi_1100,excepted_endpoints,464
visor_fsi_1100,exceptions,27
visor_fsi_1100,hold_slack_ns,0.011893
visor_fsi_1100,max_delays_ns,1.2
visor_fsi_1100,period_ns,0.909
visor_fsi_1100,power_mw,173.44
visor_fsi_1100,setup_slack_ns,0.029393
visor_fsi_1100,synth_cells,14103
visor_fsi_1100,timed_endpoints,34651
visor_fsi_1100,wire_length_um,462856
visor_fsi_1100-locked,power_mw,172.534
visor_lane,bench_cycles,23756
visor_lane,bench_locked_end_ns,23091.5
visor_lane,bench_locked_start_ns,20019.5
visor_lane,bench_search_end_ns,2593.6
visor_lane,bench_search_start_ns,545.5
visor_lane,bench_window_end_ns,23091.5
visor_lane,bench_window_start_ns,20019.5
visor_lane,bench_words_per_cycle,1
visor_lane,cell_area_um2,3921.82
visor_lane,core_area_um2,6655.41
visor_lane,die_area_um2,6896.7
visor_lane,excepted_endpoints,66
visor_lane,exceptions,10
visor_lane,hold_slack_ns,0.012249
visor_lane,max_delays_ns,0.4
visor_lane,period_ns,1
visor_lane,power_mw,16.0518
visor_lane,setup_slack_ns,0.095448
visor_lane,synth_cells,24130
visor_lane,timed_endpoints,20773
visor_lane,wire_length_um,161694
visor_lane-locked,bench_cycles,23756
visor_lane-locked,bench_locked_end_ns,23091.5
visor_lane-locked,bench_locked_start_ns,20019.5
visor_lane-locked,bench_search_end_ns,2593.6
visor_lane-locked,bench_search_start_ns,545.5
visor_lane-locked,bench_window_end_ns,23091.5
visor_lane-locked,bench_window_start_ns,20019.5
visor_lane-locked,bench_words_per_cycle,1
visor_lane-locked,cell_area_um2,3921.82
visor_lane-locked,core_area_um2,6655.41
visor_lane-locked,die_area_um2,6896.7
visor_lane-locked,excepted_endpoints,66
visor_lane-locked,exceptions,10
visor_lane-locked,hold_slack_ns,0.012249
visor_lane-locked,max_delays_ns,0.4
visor_lane-locked,period_ns,1
visor_lane-locked,power_mw,4.83662
visor_lane-locked,setup_slack_ns,0.095448
visor_lane-locked,synth_cells,24130
visor_lane-locked,timed_endpoints,20773
visor_lane-locked,wire_length_um,161694
visor_lane_1100,bench_cycles,23756
visor_lane_1100,bench_locked_end_ns,21014.2
visor_lane_1100,bench_locked_start_ns,18218.7
visor_lane_1100,bench_search_end_ns,2361
visor_lane_1100,bench_search_start_ns,497.4
visor_lane_1100,bench_window_end_ns,21014.2
visor_lane_1100,bench_window_start_ns,18218.7
visor_lane_1100,bench_words_per_cycle,1
visor_lane_1100,cell_area_um2,3921.82
visor_lane_1100,core_area_um2,6655.41
visor_lane_1100,die_area_um2,6896.7
visor_lane_1100,excepted_endpoints,66
visor_lane_1100,exceptions,10
visor_lane_1100,hold_slack_ns,0.012249
visor_lane_1100,max_delays_ns,0.4
visor_lane_1100,period_ns,0.909
visor_lane_1100,power_mw,17.6372
visor_lane_1100,setup_slack_ns,0.016991
visor_lane_1100,synth_cells,24130
visor_lane_1100,timed_endpoints,20773
visor_lane_1100,wire_length_um,161694
visor_lane_1100-locked,bench_cycles,23756
visor_lane_1100-locked,bench_locked_end_ns,21014.2
visor_lane_1100-locked,bench_locked_start_ns,18218.7
visor_lane_1100-locked,bench_search_end_ns,2361
visor_lane_1100-locked,bench_search_start_ns,497.4
visor_lane_1100-locked,bench_window_end_ns,21014.2
visor_lane_1100-locked,bench_window_start_ns,18218.7
visor_lane_1100-locked,bench_words_per_cycle,1
visor_lane_1100-locked,cell_area_um2,3921.82
visor_lane_1100-locked,core_area_um2,6655.41
visor_lane_1100-locked,die_area_um2,6896.7
visor_lane_1100-locked,excepted_endpoints,66
visor_lane_1100-locked,exceptions,10
visor_lane_1100-locked,hold_slack_ns,0.012249
visor_lane_1100-locked,max_delays_ns,0.4
visor_lane_1100-locked,period_ns,0.909
visor_lane_1100-locked,power_mw,5.31009
visor_lane_1100-locked,setup_slack_ns,0.016991
visor_lane_1100-locked,synth_cells,24130
visor_lane_1100-locked,timed_endpoints,20773
visor_lane_1100-locked,wire_length_um,161694
