# visor_fsi at the 1,000 MHz grade, power in the locked state
include = ["signoff/visor_fsi.limits.toml", "signoff/visor_fsi.common.toml"]

[vars]
grade = "1000"
design = "design.json"
bench = "tb/visor_fsi_tb.sv"
bench_package = "tb/visor_tb_pkg.sv"
layout = "build/visor_fsi/6_final"
# This run takes the power in the locked state from the workload's locked window, with each lane counted at
# the power of the lane's whole locked run. Every other check is the same as in visor_fsi.toml, and make
# signoff-locked runs only power, drop and goals here.
power_from = "locked_start_ns"
power_to = "locked_end_ns"
lane_run = "build/signoff/visor_lane-locked"

# Power in the locked state at most 3% above release 1.3's (run R20, 158.93 mW at TT in func_a)
[[goal]]
figure = "power_mw"
max = 163.70

# Release 1.3's goal, still open: at least 10% below its baseline (run R18, 158.24 mW, so at most 142.42 mW)
[[goal]]
figure = "power_mw"
max = 142.42
