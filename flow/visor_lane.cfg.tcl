# Lane layout settings

# Libraries
set macro_masters {}
set block_views {}
set block_timing {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
# Delay cells for hold repair alone. The list above bars them with the other xp cells, and at FF one gives
# up to 36 ps (HB3xp67) where a BUFx2 gives 12 to 18.
set hold_delay_cells {HB*xp67_ASAP7_75t_R}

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
# static test inputs, which the placer does not buffer (the lane leaves its scan enable to the placer)
set static_enable_ports {}
set unbuffered_outputs {}
set place_density 0.62

# Spare cells
# Clusters stand within reach of every cell of the lane's control, found by its registers' names. The mix
# is derived in the plan. Each entry is a kind, its cell, its count in a cluster and the inputs tied high.
set spare_units {u_schedule.* u_report.* u_clock_mux.*}
set spare_mix {
  dffr  DFFASRHQNx1_ASAP7_75t_R 1 {SETN RESETN}
  dff   SDFHx1_ASAP7_75t_R      2 {}
  nand2 NAND2x1_ASAP7_75t_R     1 {}
  nor2  NOR2x1_ASAP7_75t_R      1 {}
  aoi21 AOI21x1_ASAP7_75t_R     1 {}
  oai21 OAI21x1_ASAP7_75t_R     1 {}
  oai22 OAI22x1_ASAP7_75t_R     1 {}
  ao32  AO32x1_ASAP7_75t_R      3 {}
  xor2  XOR2x1_ASAP7_75t_R      1 {}
  inv   INVx2_ASAP7_75t_R       6 {}
  buf   BUFx2_ASAP7_75t_R       1 {}
}
set spare_min_flops 4
set spare_min_gates 24
# A cluster stands within reach of the cells it serves, on a grid of places whose rows are at most
# this full, and spreads over at most the span. The lane's reach leaves 5 um for repair to move a control
# cell (one of the report path's moved 3.7 um at the clock tree).
set spare_reach 25.0
set spare_grid 3.0
set spare_density 0.6
set spare_span 6.0
