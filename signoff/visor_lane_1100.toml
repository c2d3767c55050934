# visor_lane at the 1,100 MHz grade, power in the search state, on the same layout as the 1,000 MHz grade.
# The bench's clocks run at 1,000 MHz, so the power here rests on 1,000 MHz activity.
include = ["signoff/visor_lane_1100.limits.toml", "signoff/visor_lane.common.toml"]

[vars]
grade = "1100"
layout = "build/visor_lane/6_final"
power_from = "search_start_ns"
power_to = "search_end_ns"
