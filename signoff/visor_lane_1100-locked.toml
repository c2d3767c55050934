# visor_lane at the 1,100 MHz grade, power in the locked state, on the grade's bench as in
# visor_lane_1100.toml. Every other check is the same as there. The top's 1,100 MHz locked run reads this run.
include = ["signoff/visor_lane_1100.limits.toml", "signoff/visor_lane.common.toml"]

[vars]
grade = "1100"
design = "designs/visor_lane_1100.json"
layout = "build/visor_lane/6_final"
power_from = "locked_start_ns"
power_to = "locked_end_ns"
