name,figure,value
visor_fsi,bench_cycles,20682
visor_fsi,bench_window_end_ns,20017.5
visor_fsi,bench_window_start_ns,16945.5
visor_fsi,bench_words_per_cycle,1
visor_fsi,cell_area_um2,3662.31
visor_fsi,core_area_um2,51214.7
visor_fsi,die_area_um2,52217.6
visor_fsi,excepted_endpoints,474
visor_fsi,exceptions,23
visor_fsi,hold_slack_ns,0.012192
visor_fsi,max_delays_ns,1.2
visor_fsi,period_ns,1
visor_fsi,power_mw,189.52
visor_fsi,setup_slack_ns,0.095516
visor_fsi,synth_cells,14085
visor_fsi,timed_endpoints,34684
visor_fsi,wire_length_um,457363
visor_lane,bench_cycles,20682
visor_lane,bench_window_end_ns,20017.5
visor_lane,bench_window_start_ns,16945.5
visor_lane,bench_words_per_cycle,1
visor_lane,cell_area_um2,4003.95
visor_lane,core_area_um2,6655.41
visor_lane,die_area_um2,6896.7
visor_lane,excepted_endpoints,66
visor_lane,exceptions,10
visor_lane,hold_slack_ns,0.01151
visor_lane,max_delays_ns,0.4
visor_lane,period_ns,1
visor_lane,power_mw,13.8921
visor_lane,setup_slack_ns,0.030039
visor_lane,synth_cells,24234
visor_lane,timed_endpoints,20905
visor_lane,wire_length_um,162844
