# Router steps of the layout ECO beyond OpenROAD's

# Lift the M7 rule of the lane input wires while the change is routed, and set it again after. With the
# rule in place the router routed anew every such wire that misses it, however far from the change.
proc release_held_wires {} {
  set ::held_wires [get_nets -quiet *_buffered*]
  puts "eco: M7 rule lifted from [llength $::held_wires] lane input wires while routing"
  if {[llength $::held_wires]} {
    set_net_routing -reset $::held_wires
  }
}

proc restore_held_wires {} {
  if {[llength $::held_wires]} {
    set_net_routing -layers M7 $::held_wires
  }
}

# Check the rules over the whole routed layout, routing nothing, and write the violations to the report
proc check_final_routing {report} {
  detailed_route -check_only -output_drc $report
  puts "eco: final routing checked by the router, report $report"
}
