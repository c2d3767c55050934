# visor_fsi at the 1,100 MHz grade, power in the search state, on the same layout as the 1,000 MHz grade.
# The grade's design file names the grade's bench and classes (tests/grade_1100, written by
# scripts/grade_bench.py from the locked ones). Their clocks run at the grade's periods, so the power and
# the drop rest on 1,100 MHz activity, and their lock delay counts each FCLK edge at the grade's period.
# The overlap runs of the extra bench run on the same bench and classes.
include = ["signoff/visor_fsi_1100.limits.toml", "signoff/visor_fsi.common.toml"]

[vars]
grade = "1100"
design = "designs/visor_fsi_1100.json"
bench = "tests/grade_1100/visor_fsi_tb.sv"
bench_package = "tests/grade_1100/visor_tb_pkg.sv"
layout = "build/visor_fsi/6_final"
power_from = "search_start_ns"
power_to = "search_end_ns"
lane_run = "build/signoff/visor_lane_1100"
