# Timing view of one corner

set stage_input 6_final.odb
set ::clock_tree_built 1
source flow/load.tcl

# Stop unless every library with a corner in its name is of this view's corner. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses at the top.
set of_corner 0
set without_corner {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {![regexp {_(SS|TT|FF)(_|$)} $name -> library_corner]} {
    lappend without_corner $name
  } elseif {$library_corner ne $corner} {
    puts "timing_model: $name is not of the corner $corner"
    exit 1
  } else {
    incr of_corner
  }
}
puts "timing_model: $of_corner libraries of $corner, [llength $without_corner] without a corner ([join $without_corner {, }])"

# Time the routed level on its own tree and extracted wires
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the view
file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
