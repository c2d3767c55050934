[options]
mode prove

[engines]
# Merge the registers that induction shows equal in both copies before PDR. PDR alone has to learn each
# pair as clauses, took minutes, and its time-sliced schedule made the run time depend on the machine's load.
abc scorr; pdr

[script]
read_slang --ignore-assertions --top swap_lane_gold --top swap_lane_mutant visor_pkg.sv visor_train_pkg.sv visor_lane_pkg.sv visor_lane_metric.sv visor_lane_step_best.sv best_swap.sv visor_lane_schedule.sv visor_lane_report.sv swap_lane_view.sv
miter -equiv -flatten -make_assert swap_lane_gold swap_lane_mutant miter
hierarchy -top miter
prep -top miter
setundef -zero -init

[files]
rtl/visor_pkg.sv
rtl/visor_train_pkg.sv
rtl/visor_lane_pkg.sv
rtl/visor_lane_metric.sv
rtl/visor_lane_step_best.sv
build/formal/best_swap.sv
rtl/visor_lane_schedule.sv
rtl/visor_lane_report.sv
formal/swap_lane_view.sv
