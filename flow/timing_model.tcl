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

# Time the routed level on its own tree and the wires extracted as sign-off extracts them
set_propagated_clock [all_clocks]
# SPEF names other wires, for the view step's failing case
read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/${level}_$corner.spef"}]

# Stop on a driver without wires, unless its net has no load, such as an adder's unused carry output
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "timing_model: cannot read the parasitic annotation report"
  exit 1
}
set listed [regexp -all -inline {(?n)^ (\S+)$} $annotation]
if {[llength $listed] / 2 != $unannotated + $partial} {
  puts "timing_model: cannot read every pin of the parasitic annotation report"
  exit 1
}
foreach {line pin} $listed {
  set driver [get_pins -quiet $pin]
  if {$driver eq ""} {
    set driver [get_ports -quiet $pin]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net]])} {
    puts "timing_model: parasitics leave out $pin, which drives a load"
    exit 1
  }
}
puts "timing_model: every driver annotated but [expr {[llength $listed] / 2}] that drive no load"

# Write the view
file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
