# Lane timing constraints

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] visor_grade.sdc]

# Line clocks, at the grade's periods
create_clock -name LCLKA -period $lclka_period [get_ports lclka]
create_clock -name LCLKB -period $lclkb_period [get_ports lclkb]
set_clock_uncertainty -setup 30 [get_clocks LCLKA]
set_clock_uncertainty -setup 40 [get_clocks LCLKB]
set_clock_uncertainty -hold 10 [get_clocks {LCLKA LCLKB}]

# Scan clock
if {$mode eq "shift"} {
  create_clock -name SCLK -period 5000 [get_ports sclk]
  set_clock_uncertainty -setup 40 [get_clocks SCLK]
  set_clock_uncertainty -hold 10 [get_clocks SCLK]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
# test_mode is static: low in operation, so the scan muxes pass the line clock, and high while the chains shift.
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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lclka lclkb sclk}]
set_load 4 [all_outputs]

# Port groups
set sample_in [get_ports {s_smp_data* s_smp_valid s_smp_ctrl}]
set forward_out [get_ports {m_smp_data* m_smp_valid m_smp_ctrl m_smp_cnt*}]
set link_in [get_ports {s_cmd_valid s_cmd_id* s_cmd_group* s_chk_valid s_chk_id* s_chk_phase* s_chk_en m_pk_ready s_rst}]
set link_out [get_ports {s_cmd_ready s_chk_ready m_pk_valid m_pk_kind m_pk_id* m_pk_metric* m_pk_phase* m_pk_swap}]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]

# Line ports, from the mean clock arrival at the lane's registers
set line_clock [expr {$mode eq "func_a" ? "LCLKA" : $mode eq "func_b" ? "LCLKB" : "SCLK"}]
set line [at_mean_arrival $line_clock]

if {$mode eq "shift"} {
  # nothing is captured from these while the chains shift
  set_input_delay {*}$line -max 2500 [concat $sample_in $link_in]
  set_input_delay {*}$line -min 0 [concat $sample_in $link_in]
  set_output_delay {*}$line -max 2500 [concat $forward_out $link_out]
  set_output_delay {*}$line -min 0 [concat $forward_out $link_out]
} else {
  # sample bus from the north edge, in the grade's share of the period
  set sample_delay [grade_budget [expr {$mode eq "func_a" ? 550 : 680}]]
  set_input_delay {*}$line -max $sample_delay $sample_in
  set_input_delay {*}$line -min 0 $sample_in

  # forward bus to the capture registers
  set_output_delay {*}$line -max [grade_budget 600] $forward_out
  set_output_delay {*}$line -min 0 $forward_out

  # command, report and reset links
  set_input_delay {*}$line -max [grade_budget 500] $link_in
  set_input_delay {*}$line -min 0 $link_in
  set_output_delay {*}$line -max [grade_budget 600] $link_out
  set_output_delay {*}$line -min 0 $link_out
}

# Scan chains
if {$mode eq "shift"} {
  set_input_delay {*}$line -max 3000 $scan_in
  set_input_delay {*}$line -min 0 $scan_in
  set_output_delay {*}$line -max 3000 $scan_out
  set_output_delay {*}$line -min 0 $scan_out
} else {
  set_input_delay {*}$line -max 500 $scan_in
  set_input_delay {*}$line -min 0 $scan_in
  set_output_delay {*}$line -max 500 $scan_out
  set_output_delay {*}$line -min 0 $scan_out
}

# Asynchronous inputs
set async_in [get_ports {lrst_n s_flush s_clk_sel}]
# lrst_n reaches only the mux's reset synchronizers, s_flush its synchronizer and s_clk_sel the mux's
# synchronizers, so their delay is bounded rather than timed against a clock.
set_max_delay 400 -ignore_clock_latency -from $async_in
# The first synchronizer stage resolves these, so there is no hold requirement.
set_false_path -hold -from $async_in

# Clock mux crossings
set mux_first [get_pins {u_clock_mux.u_sync_a.stage[0]*/D u_clock_mux.u_sync_b.stage[0]*/D}]
# Each side of the mux reads the other side's state through a two-flop synchronizer, so the path from
# the other raw clock is bounded rather than timed.
set_max_delay 400 -ignore_clock_latency -to $mux_first
# The synchronizer's first stage resolves the crossing, so there is no hold requirement.
set_false_path -hold -to $mux_first

# Mux state
set state_out [get_ports m_clk_state*]
# The mux state leaves on the raw clocks for the top's synchronizers, so its delay is bounded rather than timed.
set_max_delay 400 -ignore_clock_latency -to $state_out
# The top's synchronizer resolves the crossing, so there is no hold requirement.
set_false_path -hold -to $state_out

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
