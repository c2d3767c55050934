[options]
mode prove

[engines]
abc pdr

[script]
read_slang --ignore-assertions --top swap_sequencer_gold --top swap_sequencer_free visor_pkg.sv visor_report_queue.sv visor_lane_sequencer.sv visor_sequencer.sv swap_sequencer_view.sv
miter -equiv -flatten -make_assert swap_sequencer_gold swap_sequencer_free miter
hierarchy -top miter
prep -top miter
setundef -zero -init

[files]
rtl/visor_pkg.sv
rtl/visor_report_queue.sv
rtl/visor_lane_sequencer.sv
rtl/visor_sequencer.sv
formal/swap_sequencer_view.sv
