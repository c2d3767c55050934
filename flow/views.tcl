# Netlist-side hand-off views of a level: one mode's constraints, and the extracted wires with the first mode

set stage_input 6_final.odb
set ::clock_tree_built 1
source flow/load.tcl
file mkdir $build/views
set view_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_a"}]

# Write the mode's constraints as the timer holds them, with the common file folded in
write_sdc $build/views/${level}_$view_mode.sdc

# Write the wires, extracted with the kit's rules
if {$view_mode eq "func_a"} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/views/$level.spef
}
