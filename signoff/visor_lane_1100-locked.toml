# visor_lane at the 1,100 MHz grade, power in the locked state, on 1,000 MHz activity as in visor_lane_1100.toml
include = ["signoff/visor_lane_1100.limits.toml", "signoff/visor_lane.common.toml"]

[vars]
grade = "1100"
layout = "build/visor_lane/6_final"
power_from = "locked_start_ns"
power_to = "locked_end_ns"
