# Settings of visor_fsi common to both speed grades and both power states. Each configuration that
# includes this file gives the grade's locked limits, its goals and [vars]: grade (1000 or 1100, the
# constraints' VISOR_GRADE), design (the grade's design file, whose bench runs the grade's clocks) and
# bench (that bench's file), layout, the power window power_from and power_to, and lane_run, the lane's
# sign-off run of the same grade and state, whose report the levels check and the power read.
design = "$design"

[files]
synth = "build/visor_fsi/1_synth.v"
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
sdc = ["constraints/visor_fsi_func_a.sdc"]
vars = { VISOR_GRADE = "$grade" }

[[mode]]
name = "func_b"
sdc = ["constraints/visor_fsi_func_b.sdc"]
vars = { VISOR_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/visor_fsi_shift.sdc"]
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

# Scan ports in operation and functional ports in shift, which the specification leaves open
# (the constraints give them these delays).
[[timing.port]]
name = "scan_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# The overlap tests at three more seeds, beside the bench's runs at seeds 1 and 2, since the bench
# takes twelve runs at most, on the grade's bench and classes (bench and bench_package in [vars])
[[extra_bench]]
top = "visor_fsi_tb"
files = ["$bench_package", "$bench"]
plusargs = ["+test=cross_ids,cross_pairs +seed=3", "+test=cross_ids,cross_pairs +seed=4", "+test=cross_ids,cross_pairs +seed=5"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "visor_lane"
lef = "build/visor_lane/views/visor_lane.lef"
gds = "build/visor_lane/6_final.gds"
lib = { slow = "build/visor_lane/views/visor_lane_SS.lib", typical = "build/visor_lane/views/visor_lane_TT.lib", fast = "build/visor_lane/views/visor_lane_FF.lib" }
report = "$lane_run/report.json"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the last chain passes from line flops to the FCLK flops through a lock-up latch on the line branch, which holds the shift data until SCLK falls; it lies on the scan path alone"

# crossings
[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_line_reset_sync.stage", "u_clock_mux.u_rst_a.stage", "u_clock_mux.u_rst_b.stage", "lane_reset", "line_rst"]
reason = "the raw line reset asserts at once and is released by one synchronizer on the line clock and one on each raw clock of the mux; the two reset registers after the synchronizer assert with it and release from it"

[[crossing]]
scheme = "other"
from = ["lrst_n"]
to = ["u_lane*.lrst_n"]
reason = "each lane releases its own mux flops through a reset synchronizer on each raw clock; the lane's own crossings check verifies that structure inside the lane"

[[crossing]]
scheme = "synchroniser"
from = ["frst_n"]
to = ["u_fclk_reset_sync.stage"]
reason = "the raw FEC reset is synchronized on FCLK, where it asserts and releases on the clock, so it reaches the FEC bus and the FIFOs' read side only through FCLK flops"

[[crossing]]
scheme = "synchroniser"
from = ["fifo_req"]
to = ["u_fifo_req_sync.stage"]
reason = "an FCLK reset asks the line side to empty its FIFO side through this FCLK register, which holds until the line side's FIFO reset is seen back on FCLK"

[[crossing]]
scheme = "synchroniser"
from = ["fifo_rst_line_n"]
to = ["u_fifo_fclk_reset_sync.stage"]
reason = "the line side's FIFO reset, a line register that asserts at once with the line reset, is synchronized on FCLK, where it clears the read pointers and stops reads"

[[crossing]]
scheme = "synchroniser"
from = ["mode_sel"]
to = ["u_mode_ctrl.u_mode_sync.stage"]
reason = "mode_sel is an outside pin, synchronized on the line clock"

[[crossing]]
scheme = "synchroniser"
from = ["lock_hold"]
to = ["u_lock_sync.stage"]
reason = "the lock flags are levels that change once a frame, synchronized on FCLK for fec_lock"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel*.u_fifo.write_gray", "u_channel*.u_fifo.read_gray"]
to = ["u_channel*.u_fifo.u_write_ptr_sync.stage", "u_channel*.u_fifo.u_read_ptr_sync.stage"]
gated_by = ["u_fifo_fclk_reset_sync.stage[1]"]
reason = "Gray-coded FIFO pointers, each synchronized into the other side's clock; the write pointer's synchronizer clears on FCLK with the line side's FIFO reset seen there"

[[crossing]]
scheme = "qualified"
from = ["u_channel*.u_fifo.sof_flag"]
to = ["u_channel*.u_fifo.read_sof"]
reason = "the start-of-frame flags are FIFO words, read on FCLK only at entries that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "qualified"
from = ["u_channel*.u_deframer.out_id"]
to = ["u_channel*.u_fifo.fec_id"]
reason = "the deframer's ID is held stable while locked and captured on FCLK only at a word whose start-of-frame flag is read"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_ctrl.clk_sel"]
to = ["u_clock_mux.u_sync_a.stage", "u_clock_mux.u_sync_b.stage"]
gated_by = ["u_clock_mux.u_sync_a.stage[1]", "u_clock_mux.u_sync_b.stage[1]"]
reason = "the mux select is a line-clock register; each side's request is the select gated by the other side's state"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_sync_a.stage[1]", "u_clock_mux.u_sync_b.stage[1]"]
to = ["u_clock_mux.u_sync_a.stage", "u_clock_mux.u_sync_b.stage", "u_mode_ctrl.u_state_sync.stage"]
gated_by = ["u_mode_ctrl.clk_sel"]
reason = "the glitch-free mux's side states, on their raw clocks, are read by the other side and by the mode controller through synchronizers"
