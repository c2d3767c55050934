name,figure,value
visor_fsi,bench_cycles,23756
visor_fsi,bench_locked_end_ns,23091.5
visor_fsi,bench_locked_start_ns,20019.5
visor_fsi,bench_search_end_ns,2593.6
visor_fsi,bench_search_start_ns,545.5
visor_fsi,bench_window_end_ns,23091.5
visor_fsi,bench_window_start_ns,20019.5
visor_fsi,bench_words_per_cycle,1
visor_fsi,cell_area_um2,3668.59
visor_fsi,core_area_um2,51214.7
visor_fsi,die_area_um2,52217.6
visor_fsi,excepted_endpoints,478
visor_fsi,exceptions,25
visor_fsi,hold_slack_ns,0.010941
visor_fsi,max_delays_ns,1.2
visor_fsi,period_ns,1
visor_fsi,power_mw,191.616
visor_fsi,setup_slack_ns,0.06556
visor_fsi,synth_cells,14069
visor_fsi,timed_endpoints,34687
visor_fsi,wire_length_um,441292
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
visor_lane,bench_cycles,23756
visor_lane,bench_locked_end_ns,23091.5
visor_lane,bench_locked_start_ns,20019.5
visor_lane,bench_search_end_ns,2593.6
visor_lane,bench_search_start_ns,545.5
visor_lane,bench_window_end_ns,23091.5
visor_lane,bench_window_start_ns,20019.5
visor_lane,bench_words_per_cycle,1
visor_lane,cell_area_um2,3991.23
visor_lane,core_area_um2,6655.41
visor_lane,die_area_um2,6896.7
visor_lane,excepted_endpoints,66
visor_lane,exceptions,10
visor_lane,hold_slack_ns,0.011832
visor_lane,max_delays_ns,0.4
visor_lane,period_ns,1
visor_lane,power_mw,16.2786
visor_lane,setup_slack_ns,0.036974
visor_lane,synth_cells,24213
visor_lane,timed_endpoints,20773
visor_lane,wire_length_um,159733
