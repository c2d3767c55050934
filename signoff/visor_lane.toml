# visor_lane at the 1,000 MHz grade, power in the search state
include = ["signoff/visor_lane.limits.toml", "signoff/visor_lane.common.toml"]

# the layout that is judged; -D layout=PATH picks another
[vars]
grade = "1000"
design = "designs/visor_lane.json"
layout = "build/visor_lane/6_final"
# The power window is the search state, the worse one. visor_lane-locked.toml takes the locked state.
power_from = "search_start_ns"
power_to = "search_end_ns"
