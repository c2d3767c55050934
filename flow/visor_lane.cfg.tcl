# Lane layout settings

# Libraries
set macro_masters {}
set block_views {}
set block_timing {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Floorplan
# The outline is fixed at RTL freeze: 155 rows, with the core inset by 0.54 um and by 1.08 um on the east
# edge. flow/visor_lane.pins.tcl holds the pin places.
set die_area {0 0 160.650 42.930}
set core_area {0.540 0.540 159.570 42.390}
set keep_out 0.54

# The cells grow by the scan swap (7%), taps (1%) and placement buffers (3%) on their way to placement,
# and must then fill at most the planned utilization of the rows and one point more.
set utilization 0.58
set utilization_tolerance 0.01
set placed_growth 1.11

# Power grid
set grid_layers {M5 M6}
set strap_pitch 5.4

# Scan
set scan_chains 4
set scan_first_port 0
set scan_skip {u_clock_mux.* {*.stage\[0\]*}}
# Chains run in bands stacked in y, west from the east-edge ports and back
set scan_band_axis y
set scan_outward decreasing
set scan_inward increasing
# Lock-up latch where a chain passes from one clock branch to another, open while the clock is low
set scan_lockup_cell DLLx1_ASAP7_75t_R

# Placement
set top_layer M6
# Hardened blocks, which the top's logic keeps clear of at placement
set lane_masters {}
set lane_fed_inputs {}
set lane_input_buffer {}
set held_port_buffers {}
set place_density 0.62
