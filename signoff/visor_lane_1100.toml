# visor_lane at the 1,100 MHz grade, power in the search state, on the same layout as the 1,000 MHz grade.
# The grade's design file names the grade's bench and classes (tests/grade_1100, written by
# scripts/grade_bench.py from the locked ones). Their clocks run at the grade's periods, so the power rests
# on 1,100 MHz activity, and their lock delay counts each FCLK edge at the grade's period.
include = ["signoff/visor_lane_1100.limits.toml", "signoff/visor_lane.common.toml"]

[vars]
grade = "1100"
design = "designs/visor_lane_1100.json"
layout = "build/visor_lane/6_final"
power_from = "search_start_ns"
power_to = "search_end_ns"
