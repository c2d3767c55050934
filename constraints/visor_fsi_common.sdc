# Top timing constraints

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] visor_grade.sdc]

# Line clocks, at the grade's periods
create_clock -name LCLKA -period $lclka_period [get_ports lclka]
create_clock -name LCLKB -period $lclkb_period [get_ports lclkb]
set_clock_uncertainty -setup 30 [get_clocks LCLKA]
set_clock_uncertainty -setup 40 [get_clocks LCLKB]
set_clock_uncertainty -hold 10 [get_clocks {LCLKA LCLKB}]

# FEC and scan clocks
if {$mode eq "shift"} {
  create_clock -name SCLK -period 5000 [get_ports sclk]
  set_clock_uncertainty -setup 40 [get_clocks SCLK]
  set_clock_uncertainty -hold 10 [get_clocks SCLK]
} else {
  create_clock -name FCLK -period $fclk_period [get_ports fclk]
  set_clock_uncertainty -setup 30 [get_clocks FCLK]
  set_clock_uncertainty -hold 10 [get_clocks FCLK]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set line_clock [expr {$mode eq "func_a" ? "LCLKA" : $mode eq "func_b" ? "LCLKB" : "SCLK"}]

# Scan controls
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
# test_mode is static: low in operation, so the scan muxes pass the line clock and FCLK, and high while the chains shift.
set_case_analysis $scan_level [get_ports test_mode]
# scan_en is static within a mode: low in operation and high for the whole of a shift.
set_case_analysis $scan_level [get_ports scan_en]

# Clock mux side
if {$mode eq "func_a"} {
  # In mode A the mux has settled on lclka and b_on stays low, so gate b passes no edge into the line logic.
  set_case_analysis 0 [get_pins {u_clock_mux.u_gate_b.u_icg/ENA}]
} elseif {$mode eq "func_b"} {
  # In mode B the mux has settled on lclkb and a_on stays low, so gate a passes no edge into the line logic.
  set_case_analysis 0 [get_pins {u_clock_mux.u_gate_a.u_icg/ENA}]
}

# Lane clock pins
# The lane views carry arcs to lclka, lclkb and sclk, because each lane picks its line clock in its own
# muxes. The pins of the clocks that the lanes do not run on in a mode are held at 0, so that lane ports
# are timed on the mode's line clock alone and no LCLKA to LCLKB check is made.
if {$mode eq "func_a"} {
  # In mode A every lane's mux has settled on lclka with b_on low, and with test_mode low sclk reaches no
  # lane register.
  set_case_analysis 0 [get_pins {u_lane*/lclkb u_lane*/sclk u_lane*/m_clk_state[1]}]
} elseif {$mode eq "func_b"} {
  # In mode B every lane's mux has settled on lclkb with a_on low, and with test_mode low sclk reaches no
  # lane register.
  set_case_analysis 0 [get_pins {u_lane*/lclka u_lane*/sclk u_lane*/m_clk_state[0]}]
} else {
  # In shift test_mode selects sclk in every lane's scan mux, so no line clock reaches a lane's ports.
  set_case_analysis 0 [get_pins {u_lane*/lclka u_lane*/lclkb}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lclka lclkb fclk sclk}]
set_load 4 [all_outputs]

# Port groups
set front_end [get_ports {fe_data* fe_valid fe_ctrl}]
set fec [get_ports {fec_data* fec_valid* fec_sof* fec_lock* fec_id*}]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]

# The top's last chain starts on line flops and ends on the FCLK flops, so in operation scan_out[19]
# goes with FCLK and every other scan port with the line clock
set line_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend line_scan_out [get_ports "scan_out\[$bit\]"]
}
set fec_scan_out [get_ports {scan_out[19]}]

# Ports, from the mean clock arrival at the top's registers
set line [at_mean_arrival $line_clock]
if {$mode eq "shift"} {
  # nothing is captured from these while the chains shift
  set_input_delay {*}$line -max 2500 $front_end
  set_input_delay {*}$line -min 0 $front_end
  set_output_delay {*}$line -max 2500 $fec
  set_output_delay {*}$line -min 0 $fec

  # scan chains
  set_input_delay {*}$line -max 2500 $scan_in
  set_input_delay {*}$line -min 0 $scan_in
  set_output_delay {*}$line -max 2500 $scan_out
  set_output_delay {*}$line -min 0 $scan_out
} else {
  set fec_side [at_mean_arrival FCLK]

  # front-end sample bus, in the grade's share of the period (400 and 530 ps at 1,000 MHz)
  set front_end_delay [grade_budget [expr {$mode eq "func_a" ? 400 : 530}]]
  set_input_delay {*}$line -max $front_end_delay $front_end
  set_input_delay {*}$line -min 0 $front_end

  # FEC bus, in the grade's share of the period (500 ps at 1,000 MHz)
  set_output_delay {*}$fec_side -max [grade_budget 500] $fec
  set_output_delay {*}$fec_side -min 0 $fec

  # scan chains, idle in operation
  set_input_delay {*}$line -max 500 $scan_in
  set_input_delay {*}$line -min 0 $scan_in
  set_output_delay {*}$line -max 500 $line_scan_out
  set_output_delay {*}$line -min 0 $line_scan_out
  set_output_delay {*}$fec_side -max 500 $fec_scan_out
  set_output_delay {*}$fec_side -min 0 $fec_scan_out
}

# Asynchronous inputs
set async_in [get_ports {lrst_n frst_n mode_sel}]
# lrst_n and frst_n reach only reset synchronizers and mode_sel its synchronizer, so their delay is
# bounded rather than timed against a clock.
set_max_delay 400 -ignore_clock_latency -from $async_in
# The first synchronizer stage resolves these, so there is no hold requirement.
set_false_path -hold -from $async_in

# Clocks other than the one named, for crossings into its synchronizers
set clock_names [expr {$mode eq "shift" ? {LCLKA LCLKB SCLK} : {LCLKA LCLKB FCLK}}]
proc other_clocks {name} {
  global clock_names
  get_clocks [lsearch -all -inline -not -exact $clock_names $name]
}

# Top clock mux
foreach {side clock} {a LCLKA b LCLKB} {
  set first [get_pins u_clock_mux.u_sync_$side.stage\[0\]*/D]
  # Each side of the mux reads the select and the other side's state through a two-flop synchronizer,
  # so paths from other clocks are bounded rather than timed.
  set_max_delay 800 -ignore_clock_latency -from [other_clocks $clock] -to $first
  # The synchronizer's first stage resolves the crossing, so there is no hold requirement.
  set_false_path -hold -from [other_clocks $clock] -to $first
}

# Lane mode links
set lane_async_in [get_pins {u_lane*/s_flush u_lane*/s_clk_sel u_lane*/lrst_n}]
# Each lane retimes the flush and reads the select and the raw reset through its own synchronizers, so
# the top's share of these paths is bounded rather than timed. Their hold stays timed: in a settled mode
# the top and the lanes run on one clock, and the raw reset's hold is cut at its port.
set_max_delay 400 -ignore_clock_latency -to $lane_async_in

set state_first [get_pins {u_mode_ctrl.u_state_sync.stage[0]*/D}]
# The top's mux states arrive on the raw clocks and pass a two-flop synchronizer in the mode controller,
# so paths from clocks other than the line clock are bounded rather than timed.
set_max_delay 800 -ignore_clock_latency -from [other_clocks $line_clock] -to $state_first
# The synchronizer's first stage resolves the crossing, so there is no hold requirement.
set_false_path -hold -from [other_clocks $line_clock] -to $state_first

set lane_state [get_pins {u_lane*/m_clk_state*}]
# The lanes' mux states leave on the lanes' raw clocks and pass the mode controller's synchronizer, so
# their path is bounded like the top's own mux states. The paths start at the lanes' clock pins, and the
# arc of a routed lane's view holds its own clock latency to the mux flops (about 300 ps), which
# -ignore_clock_latency cannot take off. Their hold stays timed as for the mode links.
set_max_delay 800 -ignore_clock_latency -through $lane_state

# FIFO pointers, flags and lock status between the line clock and FCLK
if {$mode ne "shift"} {
  set write_gray_first [get_pins {u_channel*.u_fifo.u_write_ptr_sync.stage[0]*/D}]
  set read_gray_first [get_pins {u_channel*.u_fifo.u_read_ptr_sync.stage[0]*/D}]
  # The FIFO pointers cross in Gray code through two-flop synchronizers; a bound below one period keeps
  # the bits of a pointer within one code of each other. The write pointer's synchronizer also clears on
  # FCLK, and that path stays timed.
  set_max_delay 800 -ignore_clock_latency -from [other_clocks FCLK] -to $write_gray_first
  set_max_delay 800 -ignore_clock_latency -from [get_clocks FCLK] -to $read_gray_first
  # The synchronizer's first stage resolves the crossing, so there is no hold requirement.
  set_false_path -hold -from [other_clocks FCLK] -to $write_gray_first
  set_false_path -hold -from [get_clocks FCLK] -to $read_gray_first

  set held_read [get_pins {u_channel*.u_fifo.read_sof*/D u_channel*.u_fifo.fec_id*/D}]
  # The frame-start flag and the subcarrier ID are written on the line clock at least two FCLK edges
  # before the read pointer reaches them and hold still while read, so the path is bounded, not timed.
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $line_clock] -to $held_read
  # The line-side value is stable for two FCLK edges around the read, so there is no hold requirement.
  set_false_path -hold -from [get_clocks $line_clock] -to $held_read

  set lock_first [get_pins {u_lock_sync.stage[0]*/D}]
  # The lock flags pass a two-flop synchronizer into FCLK, so the path is bounded rather than timed.
  set_max_delay 800 -ignore_clock_latency -to $lock_first
  # The synchronizer's first stage resolves the crossing, so there is no hold requirement.
  set_false_path -hold -to $lock_first

  set fifo_reset_first [get_pins {u_fifo_fclk_reset_sync.stage[0]*/D u_fifo_req_sync.stage[0]*/D}]
  # The FIFO reset passes between the sides as the line side's reset on FCLK and the FCLK side's request
  # on the line clock, each through a two-flop synchronizer, so the path is bounded rather than timed.
  set_max_delay 800 -ignore_clock_latency -to $fifo_reset_first
  # The synchronizer's first stage resolves the crossing, so there is no hold requirement.
  set_false_path -hold -to $fifo_reset_first
}

# Scan lock-up latch
# Layout puts a lock-up latch on the line clock where the last chain passes into the FCLK flops, so the
# netlists before layout match nothing here. In operation scan_en holds the FCLK flop on its functional
# input, yet the timer still checks the scan input against FCLK.
set lockup_out [get_pins -quiet {scan_lockup_*/Q}]
if {$mode ne "shift" && [llength $lockup_out]} {
  # No operation data passes the latch, so the path from the line clock into FCLK is bounded like the other
  # crossings rather than timed.
  set_max_delay 800 -ignore_clock_latency -through $lockup_out
  # The FCLK flop does not take the scan input in operation, so there is no hold requirement.
  set_false_path -hold -through $lockup_out
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have only a typical view, so their own delays carry a wider derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.9 $memories
set_timing_derate -cell_delay -late 1.1 $memories
