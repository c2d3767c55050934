# visor_fsi at the 1,100 MHz grade, power in the search state, on the same layout as the 1,000 MHz grade.
# The bench's clocks run at 1,000 MHz, so the power and the drop here rest on 1,000 MHz activity; the
# run records give them scaled to 1,100 MHz beside.
include = ["signoff/visor_fsi_1100.limits.toml", "signoff/visor_fsi.common.toml"]

[vars]
grade = "1100"
layout = "build/visor_fsi/6_final"
power_from = "search_start_ns"
power_to = "search_end_ns"
lane_run = "build/signoff/visor_lane_1100"
