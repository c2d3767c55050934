# Top layout settings

# Libraries
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set block_views {build/visor_lane/views/visor_lane.lef}
set block_timing {build/visor_lane/views/visor_lane_CORNER.lib}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Floorplan
# The outline is 1.5:1. Each width below is the least that its logic, keep-outs and wires need, and the
# spine takes what the outline leaves. Lanes and macros stand on a 0.192 um grid, where the M4 to M7
# tracks of both levels meet.
set aspect 1.5
set core_margin 1.08
set grid 0.192
set lane_x 1.152
set keep_out 1.08
set lane_channel 2.16
set south_strip 0.0
set north_strip 6.0
# The least spine sets the outline, since the parts across the die need more than 1.5 times the lane stack.
# At 8.7 um the top is placed at 52.7%, at 8.9 um at 51.3%, one row taller.
set spine_least 8.7
set deframer_channel 9.6
set back_gap 1.08
set fifo_channel 2.16

# Pins: the front-end and FEC buses at the lanes' sample pin pitch
set pin_pitch 0.192
array set south_groups {
  lane_scan {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
  clocks    {mode_sel lrst_n lclka lclkb fclk sclk test_mode scan_en frst_n}
  top_scan  {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
}

# Power grid
set grid_layers {M5 M6 M7 M8 M9}
set strap_pitch 5.4

# Scan
# Chains run in bands side by side in x, north from the south-edge ports and back
set scan_chains 4
set scan_first_port 16
set scan_skip {u_clock_mux.* u_fclk_mux.* {*.stage\[0\]*}}
set scan_band_axis x
set scan_outward increasing
set scan_inward decreasing

# Placement
set top_layer M7
set lane_fed_inputs {fe_data* fe_valid fe_ctrl}
set lane_input_buffer BUFx6f_ASAP7_75t_SL
# Timing repair removes the buffer of frst_n, whose only loads are the reset pins of its synchronizer
set held_port_buffers {frst_n}
set place_density 0.55
