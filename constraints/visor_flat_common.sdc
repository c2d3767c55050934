# Flat hierarchy constraints

# Read after the top's constraints of the same mode. Lane objects are named through their instances
# u_lane0 to u_lane3.

# Lane clock pins
# The top holds the clock pins that a lane's view must not see in a mode. Flat, each lane's own muxes
# select its clock, so release the pins and let the raw clocks reach the lanes' mux flops, as in the
# lane's own sign-off.
if {$mode eq "func_a"} {
  unset_case_analysis [get_pins {u_lane*/lclkb u_lane*/sclk u_lane*/m_clk_state[1]}]
} elseif {$mode eq "func_b"} {
  unset_case_analysis [get_pins {u_lane*/lclka u_lane*/sclk u_lane*/m_clk_state[0]}]
} else {
  unset_case_analysis [get_pins {u_lane*/lclka u_lane*/lclkb}]
}

# Lane clock mux side
if {$mode eq "func_a"} {
  # In mode A every lane's mux has settled on lclka and b_on stays low, so gate b passes no edge.
  set_case_analysis 0 [get_pins {u_lane*/u_clock_mux.u_gate_b.u_icg/ENA}]
} elseif {$mode eq "func_b"} {
  # In mode B every lane's mux has settled on lclkb and a_on stays low, so gate a passes no edge.
  set_case_analysis 0 [get_pins {u_lane*/u_clock_mux.u_gate_a.u_icg/ENA}]
}

# Lane clock mux crossings
foreach {side clock} {a LCLKA b LCLKB} {
  set lane_first [get_pins u_lane*/u_clock_mux.u_sync_$side.stage\[0\]*/D]
  # Each side of a lane's mux reads the other side's state through a two-flop synchronizer, so paths
  # into its first stage are bounded rather than timed.
  set_max_delay 400 -ignore_clock_latency -to $lane_first
  # The first stage resolves a crossing from another clock, so such paths have no hold requirement.
  # A path on the side's own clock keeps its hold check, as the top keeps it on the select.
  set_false_path -hold -from [other_clocks $clock] -to $lane_first
}

# Mode links into the lanes
# The top bounds its share of these paths at the lane pins, which are no endpoints in a flat netlist.
# Drop those bounds and time each path as a whole below.
set lane_link_pins [get_pins {u_lane*/s_flush u_lane*/s_clk_sel u_lane*/lrst_n}]
unset_path_exceptions -to $lane_link_pins

# The flush and the select each cross into a lane's own synchronizer, so the path is bounded by the
# top's 400 ps to the lane pin and the lane's 400 ps from it. Hold stays timed, because in a settled
# mode the top and the lanes run on one clock.
set_max_delay 800 -ignore_clock_latency -through [get_pins u_lane*/s_flush]
set_max_delay 800 -ignore_clock_latency -through [get_pins u_lane*/s_clk_sel] \
  -to [get_pins {u_lane*/u_clock_mux.u_sync_a.stage[0]*/D u_lane*/u_clock_mux.u_sync_b.stage[0]*/D}]

# The raw line reset reaches each lane's mux reset synchronizers, so its path is bounded by the
# top's 400 ps from the port to the lane pin and the lane's 400 ps from there. Its hold stays cut at
# the port.
set_max_delay 800 -ignore_clock_latency -from [get_ports lrst_n] -through [get_pins u_lane*/lrst_n]
