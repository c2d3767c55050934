# Lane settings with the routing limit one layer low

source flow/visor_lane.cfg.tcl

# Hold the routed lane to M5, so that its M6 wires must be found
set top_layer M5
