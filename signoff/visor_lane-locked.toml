# visor_lane at the 1,000 MHz grade, power in the locked state
include = ["signoff/visor_lane.limits.toml", "signoff/visor_lane.common.toml"]

[vars]
grade = "1000"
design = "designs/visor_lane.json"
layout = "build/visor_lane/6_final"
# This run takes the power in the locked state, the state that the leaf runs in, from the workload's
# locked window. Every other check is the same as in visor_lane.toml. The top's locked run reads this run.
power_from = "locked_start_ns"
power_to = "locked_end_ns"
