[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --ignore-assertions --top visor_deframer_mutant visor_pkg.sv visor_clock_gate.sv ICGx2_ASAP7_75t_R.sv set_valid_term.sv
read_slang --top read_request_view visor_pkg.sv read_request_view.sv
prep -top read_request_view

[files]
rtl/visor_pkg.sv
rtl/visor_clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
build/formal/set_valid_term.sv
formal/read_request_view.sv
