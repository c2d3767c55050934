# visor_fsi at the 1,000 MHz grade, power in the search state
include = ["signoff/visor_fsi.limits.toml", "signoff/visor_fsi.common.toml"]

# the layout that is judged; -D layout=PATH picks another
[vars]
grade = "1000"
design = "design.json"
bench = "tb/visor_fsi_tb.sv"
bench_package = "tb/visor_tb_pkg.sv"
layout = "build/visor_fsi/6_final"
# The power window is the search state, the worse one. visor_fsi-locked.toml takes the locked state. A lane
# run of selected checks (--only) gives the top no lane power, and each lane then counts with its Liberty
# power alone.
power_from = "search_start_ns"
power_to = "search_end_ns"
lane_run = "build/signoff/visor_lane"

# Power in the search state at most 3% above release 1.3's (run R20, 159.51 mW at TT in func_a)
[[goal]]
figure = "power_mw"
max = 164.30
