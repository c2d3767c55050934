# visor_fsi at the 1,100 MHz grade, power in the locked state, on the grade's bench as in visor_fsi_1100.toml.
# make signoff-locked runs only power and drop here, with each lane at the power of the lane's whole
# 1,100 MHz locked run.
include = ["signoff/visor_fsi_1100.limits.toml", "signoff/visor_fsi.common.toml"]

[vars]
grade = "1100"
design = "designs/visor_fsi_1100.json"
bench = "tests/grade_1100/visor_fsi_tb.sv"
bench_package = "tests/grade_1100/visor_tb_pkg.sv"
layout = "build/visor_fsi/6_final"
power_from = "locked_start_ns"
power_to = "locked_end_ns"
lane_run = "build/signoff/visor_lane_1100-locked"
