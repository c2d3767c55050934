[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top last_slot_load visor_pkg.sv visor_lane_schedule.sv last_slot_load.sv
delete t:$check a:src=last_slot_load.sv* %d
prep -top last_slot_load

[files]
rtl/visor_pkg.sv
rtl/visor_lane_schedule.sv
formal/last_slot_load.sv
