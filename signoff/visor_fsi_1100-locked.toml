# visor_fsi at the 1,100 MHz grade, power in the locked state, on 1,000 MHz activity as in visor_fsi_1100.toml.
# make signoff-locked runs only power, drop and goals here. Each lane counts at the power of the lane's whole
# locked run at 1,000 MHz: the lane holds no macro, so its sign-off power on the same layout and activity is
# the same at both grades.
include = ["signoff/visor_fsi_1100.limits.toml", "signoff/visor_fsi.common.toml"]

[vars]
grade = "1100"
layout = "build/visor_fsi/6_final"
power_from = "locked_start_ns"
power_to = "locked_end_ns"
lane_run = "build/signoff/visor_lane-locked"
