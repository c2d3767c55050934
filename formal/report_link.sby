[options]
mode prove

[engines]
abc pdr

[script]
read_slang --ignore-assertions --top report_link_gold --top report_link_mutant visor_pkg.sv visor_sync.sv visor_reset_sync.sv visor_mode_ctrl.sv visor_lane_report.sv check_metric.sv report_link_view.sv
miter -equiv -flatten -make_assert report_link_gold report_link_mutant miter
hierarchy -top miter
prep -top miter
setundef -zero -init

[files]
rtl/visor_pkg.sv
rtl/visor_sync.sv
rtl/visor_reset_sync.sv
rtl/visor_mode_ctrl.sv
rtl/visor_lane_report.sv
build/formal/check_metric.sv
formal/report_link_view.sv
