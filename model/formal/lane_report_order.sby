[tasks]
ready
stalls

[options]
ready: mode prove
stalls: mode bmc
stalls: depth 16

[engines]
ready: abc pdr
stalls: smtbmc yices

[script]
ready: read_slang visor_pkg.sv visor_lane_report.sv lane_report_order.sv --top lane_report_order
stalls: read_slang -D STALLS visor_pkg.sv visor_lane_report.sv lane_report_order.sv --top lane_report_order
prep -top lane_report_order

[files]
rtl/visor_pkg.sv
rtl/visor_lane_report.sv
model/formal/lane_report_order.sv
