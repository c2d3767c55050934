[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top read_gate_view visor_clock_gate.sv ICGx2_ASAP7_75t_R.sv fakeregfile_64x64.sv visor_regfile_64x64.sv read_enable.sv read_gate_view.sv
prep -top read_gate_view
memory_map
setundef -zero -init

[files]
rtl/visor_clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/models/fakeregfile_64x64.sv
rtl/visor_regfile_64x64.sv
build/formal/read_enable.sv
formal/read_gate_view.sv
