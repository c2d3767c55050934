# Endpoint slack of a routed top

set stage_input 6_final.odb
set clock_tree_built 1
source flow/corners.tcl
set table $::env(SLACK_TABLE)

# Time every endpoint on extracted wires, setup and hold over both corners
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set channel [open $table w]
set count 0
foreach pin [sta::endpoints] {
  puts $channel [join [list [string map {\\ {}} [get_full_name $pin]] [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
  incr count
}
close $channel
puts "eco_slack: $count endpoints of $build in $mode written to $table"
if {$count == 0} {
  exit 1
}
