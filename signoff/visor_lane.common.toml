# Settings of visor_lane common to both speed grades and both power states. Each configuration that
# includes this file gives the grade's locked limits and [vars]: grade (1000 or 1100, the constraints'
# VISOR_GRADE), design (the grade's design file, whose bench runs the grade's clocks), layout, and the
# power window power_from and power_to.
design = "$design"

[files]
synth = "build/visor_lane/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# power on the bench workload, in the window that the run prints
[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

# modes, the first is the main one
[[mode]]
name = "func_a"
sdc = ["constraints/visor_lane_func_a.sdc"]
vars = { VISOR_GRADE = "$grade" }

[[mode]]
name = "func_b"
sdc = ["constraints/visor_lane_func_b.sdc"]
vars = { VISOR_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/visor_lane_shift.sdc"]
vars = { VISOR_GRADE = "$grade" }

# line clocks, which the mux flops keep in scan shift, no longer than the 1,000 MHz grade's at either grade
[[timing.clock]]
name = "LCLKA"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "LCLKB"
modes = ["shift"]
period_ns = 1.3333
uncertainty_ns = [0.010, 0.040]

# Port budgets of the lane, from the top's budget less its wires and buffers, as shares of the mode's line
# clock period. At 1,000 MHz they are 550 ps for the sample bus in mode A and 680 ps in mode B, 500 ps for
# link inputs and 600 ps for outputs in both modes. The constraints give them in ps, rounded up.
[[timing.port]]
name = "s_smp_*"
modes = ["func_a"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = "s_smp_*"
modes = ["func_b"]
input_pct = [0.0, 51.0]

[[timing.port]]
name = "m_smp_*"
modes = ["func_a"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "s_cmd_*"
modes = ["func_a"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "s_chk_*"
modes = ["func_a"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "m_pk_*"
modes = ["func_a"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "s_rst"
modes = ["func_a"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "m_smp_*"
modes = ["func_b"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "s_cmd_*"
modes = ["func_b"]
input_pct = [0.0, 37.5]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "s_chk_*"
modes = ["func_b"]
input_pct = [0.0, 37.5]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "m_pk_*"
modes = ["func_b"]
input_pct = [0.0, 37.5]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "s_rst"
modes = ["func_b"]
input_pct = [0.0, 37.5]

[[timing.port]]
name = "scan_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads of every port
[[timing.port]]
name = "lclk*"
modes = ["func_a", "func_b", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sclk"
modes = ["func_a", "func_b", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func_a", "func_b", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# lane bench on the lane's own ports: report fields, every group, held report link,
# check commands and reports, buffered check reports, flush, mode B, test mode
[[extra_bench]]
top = "visor_lane_tb"
files = ["tb/visor_tb_pkg.sv", "tb/visor_lane_tb.sv"]
plusargs = ["+test=groups", "+test=swap", "+test=held", "+test=groups +seed=2", "+test=check", "+test=check +seed=3", "+test=check_held", "+test=flush", "+test=modeb", "+test=testmode"]

# check report buffer with the link held, against dropped reports that differ from the buffered one
[[extra_bench]]
top = "visor_check_buffer_tb"
files = ["tb/visor_tb_pkg.sv", "tests/check_buffer/visor_check_buffer_tb.sv"]
plusargs = ["+case=rearm +seed=1", "+case=rearm +seed=2", "+case=lost +seed=1", "+case=lost +seed=2"]

# line reset with LCLKA stopped in test mode, then a switch to LCLKB, on the top's ports
[[extra_bench]]
top = "visor_line_reset_tb"
files = ["rtl/visor_report_queue.sv", "rtl/visor_lane_sequencer.sv", "rtl/visor_sequencer.sv", "rtl/visor_cfg_parser.sv",
         "rtl/visor_mode_ctrl.sv", "rtl/visor_sram_256x128.sv", "rtl/visor_regfile_64x64.sv", "rtl/visor_fec_fifo.sv",
         "rtl/visor_deframer.sv", "rtl/visor_channel.sv", "rtl/visor_fsi.sv", "tb/visor_tb_pkg.sv",
         "tests/line_reset/visor_line_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# macros of the top, for the bench around the lane
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan
# Synthesis rebuilt the clear cone: the flush synchronizer, whose reset is tied
# off, and the registered outputs that the clear forces low. The equivalence
# checker proves the synthesized lane equal to the RTL with these registers left
# unpaired, and every output of the lane is proved equal.
[[retimed]]
registers = ["clear", "u_flush_sync.*", "u_input.m_smp_valid", "u_input.m_smp_ctrl", "u_report.m_pk_valid", "u_schedule.s_cmd_ready", "u_check.s_chk_ready"]
reason = "synthesis merges the flush synchronizer and the clear into the registers they force; proved equal with registers unpaired, outputs proved equal"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# crossings
[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_clock_mux.u_rst_a.stage", "u_clock_mux.u_rst_b.stage"]
reason = "the raw line reset asserts the clock mux's flops at once and is released by a synchronizer on each raw clock"

[[crossing]]
scheme = "synchroniser"
from = ["s_flush"]
to = ["u_flush_sync.stage"]
reason = "the mode-switch flush is a level from the top's mode controller, retimed on the lane's own line clock"

[[crossing]]
scheme = "synchroniser"
from = ["s_clk_sel"]
to = ["u_clock_mux.u_sync_a.stage", "u_clock_mux.u_sync_b.stage"]
gated_by = ["u_clock_mux.u_sync_a.stage[1]", "u_clock_mux.u_sync_b.stage[1]"]
reason = "the mux select comes from a top register on another clock; each side's request is the select gated by the other side's state"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_sync_a.stage[1]", "u_clock_mux.u_sync_b.stage[1]"]
to = ["u_clock_mux.u_sync_a.stage", "u_clock_mux.u_sync_b.stage"]
gated_by = ["s_clk_sel"]
reason = "each side of the glitch-free mux turns on only after the other side's state, on the other raw clock, reads off"
