# Constraints of one mode for the hand-off views

set stage_input 6_final.odb
set ::clock_tree_built 1
source flow/load.tcl
file mkdir $build/views
set view_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_a"}]

# Write the mode's constraints as the timer holds them, with the common file folded in
write_sdc $build/views/${level}_$view_mode.sdc
