[options]
mode prove

[engines]
abc pdr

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
