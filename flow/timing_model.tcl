# Timing view of one corner

set stage_input 6_final.odb
set ::clock_tree_built 1
source flow/load.tcl

# Time the routed level on its own tree and extracted wires
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the view
file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
