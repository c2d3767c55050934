# Top routing

set stage_input 4_cts.odb
set clock_tree_built 1
source flow/corners.tcl

# Reserve routing capacity by layer
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

# Route globally
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose

# Protect gates on long wires
repair_antennas
check_antennas -report_file $build/5_route_antenna_global.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
puts "route: on global routes"
report_worst_slack -max
report_tns -max
report_worst_slack -min
# Repair setup and hold only. A repair of slew and load here buffered 7,300 nets over the lanes and
# macros (8,171 buffers), and global routing then overflowed by 9,749 tracks.
# Keep what setup repair closes where an end stays out of its reach. Without this a single port path into a
# lane that it could not close (scan_in[3] into lane 0) had the repair take back every change.
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 5
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 15
set_dont_use $hold_delay_cells

# Legalize the repairs and route them again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
puts "route: on global routes after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Take out the hold cells that the routes show are not needed
source flow/hold_trim.tcl
global_route -start_incremental
puts "route: [trim_hold_cells 15] hold cells taken out"
global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
puts "route: on global routes after the hold cells were trimmed"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $build/5_1_grt.odb

# Route in detail, up to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $build/5_route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $build/5_route_antenna.rpt]
puts "route: $antenna_count antenna violations"

# Time the routed top on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "route: on extracted wires"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_route_limits.rpt

write_db $build/5_route.odb
