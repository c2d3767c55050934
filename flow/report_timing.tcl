# Placed timing of one mode at the slow corner

set stage_input 3_place.odb
source flow/load.tcl
set mode_name $::env(MODE)
set report $build/3_place_$mode_name.rpt

# Estimate the wires of the placement; derates and uncertainty come with the mode's constraints
estimate_parasitics -placement

puts "Placed timing of $level in $mode_name at SS"
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -group_path_count 300 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
