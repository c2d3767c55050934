# Chip-side constraints of a level's Liberty view

# Read after the level's own constraints of the mode, in a wrapper that holds the level as u_view.

# View clock pins
# A view carries arcs to every clock pin of the level. As the top does for its lanes, the pins of the
# clocks that the level does not run on in a mode are held at 0, so that ports are timed on the mode's
# line clock alone.
if {$mode eq "func_a"} {
  set_case_analysis 0 [get_pins {u_view/lclkb u_view/sclk}]
} elseif {$mode eq "func_b"} {
  set_case_analysis 0 [get_pins {u_view/lclka u_view/sclk}]
} else {
  set_case_analysis 0 [get_pins {u_view/lclka u_view/lclkb}]
}

# Lane clock state
if {$level eq "visor_lane" && $mode ne "shift"} {
  # The top holds the idle side's mux state at 0, as in its own constraints, because with that clock
  # stopped the state leaves no arc.
  set_case_analysis 0 [get_pins [expr {$mode eq "func_a" ? "u_view/m_clk_state[1]" : "u_view/m_clk_state[0]"}]]
}
