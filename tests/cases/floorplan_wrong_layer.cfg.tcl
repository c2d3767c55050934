# Lane settings with a wrong routing layer and utilization

source flow/visor_lane.cfg.tcl

# Route the lane on the top's layer and pack it tighter than planned
set top_layer M7
set grid_layers {M5 M6 M7}
set utilization 0.70
