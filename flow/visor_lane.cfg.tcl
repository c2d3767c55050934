# Lane layout settings

# Libraries
set macro_masters {}
set block_views {}
set block_timing {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Floorplan
# The height is chosen so that the stack of four lanes and the top's widths meet in the 1.5:1 outline,
# and the width follows from the cells. Growth covers the scan swap (7%), taps (1%) and placement
# buffers (3%). Margins: bottom, top, west, east.
set core_rows 155
set utilization 0.58
set placed_growth 1.11
set core_margin {0.54 0.54 0.54 1.08}
set keep_out 0.54

# Sample pins stand under their front-end pins, one pitch of the front-end bus apart
set pin_pitch 0.192

# East edge, north to south: forward bus, clocks and mux state at the middle, then links and scan
array set east_groups {
  forward {m_smp_data* m_smp_valid m_smp_ctrl m_smp_cnt*}
  clocks  {lclka lclkb sclk lrst_n test_mode s_clk_sel m_clk_state* s_rst s_flush}
  links   {s_cmd_* s_chk_* m_pk_* scan_en scan_in* scan_out*}
}
set east_regions {
  forward {23.1 41.3}
  clocks  {19.0 22.6}
  links   {1.1 18.5}
}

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

# Placement
set top_layer M6
set lane_fed_inputs {}
set lane_input_buffer {}
set held_port_buffers {}
set place_density 0.62
