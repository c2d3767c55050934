[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --ignore-assertions --top slot_window_gold --top slot_window_mutant visor_pkg.sv visor_train_pkg.sv visor_lane_pkg.sv correlator_inputs.sv visor_lag_slot.sv window_bit.sv slot_window_view.sv
miter -equiv -flatten -make_assert slot_window_gold slot_window_mutant miter
hierarchy -top miter
prep -top miter
setundef -zero -init

[files]
rtl/visor_pkg.sv
rtl/visor_train_pkg.sv
rtl/visor_lane_pkg.sv
formal/correlator_inputs.sv
rtl/visor_lag_slot.sv
build/formal/window_bit.sv
formal/slot_window_view.sv
