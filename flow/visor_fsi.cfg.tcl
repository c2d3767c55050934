# Top layout settings

# Libraries
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set block_views {build/visor_lane/views/visor_lane.lef}
set block_timing {build/visor_lane/views/visor_lane_CORNER.lib}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
# Delay cells for hold repair alone. The list above bars them with the other xp cells, and at FF one gives
# up to 36 ps (HB3xp67) where a BUFx2 gives 12 to 18.
set hold_delay_cells {HB*xp67_ASAP7_75t_R}

# Floorplan
# The outline is fixed at RTL freeze: 1.5:1 with the long edge north and the core inset by 1.08 um.
# flow/visor_fsi.pins.tcl holds the pin places.
set die_area {0 0 279.882 186.570}
set core_area {1.080 1.080 278.802 185.490}
set keep_out 1.08

# Lanes stack at the west, lane 0 north, every 45.12 um on the 0.192 um grid where the M4 to M7 tracks of
# both levels meet. The top is planned around the lane outline.
set lane_size {160.650 42.930}
set lane_places {
  u_lane0 {1.152 136.512 R0}
  u_lane1 {1.152 91.392 R0}
  u_lane2 {1.152 46.272 R0}
  u_lane3 {1.152 1.152 R0}
}

# Each lookahead pair faces its deframer channel, subcarriers 0 and 1 north, and each FIFO pair faces its
# own channel at the east edge, subcarrier 0 north. The even and low macros are mirrored so that their
# pins, on the master's west edge, turn east.
set macro_places {
  u_channel0.u_sram_even.u_macro {171.072 93.312 MY}
  u_channel0.u_sram_odd.u_macro {197.568 93.312 R0}
  u_channel1.u_sram_even.u_macro {215.424 93.312 MY}
  u_channel1.u_sram_odd.u_macro {241.920 93.312 R0}
  u_channel2.u_sram_even.u_macro {171.072 3.072 MY}
  u_channel2.u_sram_odd.u_macro {197.568 3.072 R0}
  u_channel3.u_sram_even.u_macro {215.424 3.072 MY}
  u_channel3.u_sram_odd.u_macro {241.920 3.072 R0}
  u_channel0.u_fifo.u_regfile_low.u_macro {259.776 156.288 MY}
  u_channel0.u_fifo.u_regfile_high.u_macro {270.336 156.288 R0}
  u_channel1.u_fifo.u_regfile_low.u_macro {259.776 127.296 MY}
  u_channel1.u_fifo.u_regfile_high.u_macro {270.336 127.296 R0}
  u_channel2.u_fifo.u_regfile_low.u_macro {259.776 98.112 MY}
  u_channel2.u_fifo.u_regfile_high.u_macro {270.336 98.112 R0}
  u_channel3.u_fifo.u_regfile_low.u_macro {259.776 69.120 MY}
  u_channel3.u_fifo.u_regfile_high.u_macro {270.336 69.120 R0}
}

# Both macros of a FIFO pair have their pins in the pair's 2.2 um inner channel. In run R23 the leaf buffer
# of channel 3's low write clock stood west of the pair, and its wire went round the pair on M6 and M7 (83 um,
# a 74.3 ps edge at TT against 60 ps), since M6 over the macro's upper part was full with the FIFO's own
# nets. The lowest pair's channel opens south onto rows, so the clock tree stage moves the driver of each
# pin listed here, a buffer with that pin as its only load, to the rows at the channel's south end, and its
# wire climbs the channel. The other pairs' channels end on the next pair, with no rows between.
set channel_clock_pins {u_channel3.u_fifo.u_regfile_low.u_macro/wclk}

# The cells must fill at most the planned utilization of the rows and one point more at placement. They
# grow 1.63 times on the way, as measured in run R08 (2,215 um2 synthesized, 3,605 um2 placed with taps),
# mostly by the scan swap of 4,026 flops and the buffers at 1,103 ports, 514 of them for the lanes.
set utilization 0.52
set utilization_tolerance 0.01
set placed_growth 1.63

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
# Lock-up latch where a chain passes from one clock branch to another, open while the clock is low
set scan_lockup_cell DLLx1_ASAP7_75t_R

# Placement
set top_layer M7
# Hardened blocks, which the top's logic keeps clear of at placement
set lane_masters {visor_lane}
set lane_fed_inputs {fe_data* fe_valid fe_ctrl}
set lane_input_buffer BUFx6f_ASAP7_75t_SL
# Timing repair removes the buffers of frst_n and mode_sel, whose only loads are their synchronizers
set held_port_buffers {frst_n mode_sel}
# static test inputs, which the placer does not buffer
set static_enable_ports {scan_en}
# outputs whose registers are held under their ports while the cells are placed
set fec_output_ports {fec_*}
# outputs that get no port buffer
set unbuffered_outputs {fec_*}
set place_density 0.55

# Spare cells
# Clusters stand within reach of every cell of the control units, found by their registers' names. The mix
# is derived in the plan. Each entry is a kind, its cell, its count in a cluster and the inputs tied high.
set spare_units {u_sequencer.* u_cfg_parser.* u_channel*.u_deframer.* u_channel*.u_fifo.* u_mode_ctrl.*}
set spare_mix {
  dffr  DFFASRHQNx1_ASAP7_75t_R 1 {SETN RESETN}
  dff   SDFHx1_ASAP7_75t_R      1 {}
  icg   ICGx2_ASAP7_75t_R       1 {}
  nand2 NAND2x1_ASAP7_75t_R     1 {}
  nor2  NOR2x1_ASAP7_75t_R      1 {}
  aoi21 AOI21x1_ASAP7_75t_R     1 {}
  oai21 OAI21x1_ASAP7_75t_R     1 {}
  oai22 OAI22x1_ASAP7_75t_R     1 {}
  ao32  AO32x1_ASAP7_75t_R      2 {}
  xor2  XOR2x1_ASAP7_75t_R      1 {}
  inv   INVx2_ASAP7_75t_R       2 {}
  buf   BUFx2_ASAP7_75t_R       1 {}
}
set spare_min_flops 16
set spare_min_gates 64
# A cluster stands within reach of the cells it serves, on a grid of places whose rows are at most
# this full, and spreads over at most the span
set spare_reach 28.0
set spare_grid 3.0
set spare_density 0.6
set spare_span 6.0
