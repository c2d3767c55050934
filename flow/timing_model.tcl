# Lane timing view of one corner

set stage_input 3_place.odb
source flow/load.tcl

# Write the view with ideal clocks and placed wires, as the top times the lanes before its tree
estimate_parasitics -placement
file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
