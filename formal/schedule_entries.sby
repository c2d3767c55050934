[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top schedule_entries visor_pkg.sv visor_lane_schedule.sv schedule_entries.sv
delete t:$check a:src=schedule_entries.sv* %d
prep -top schedule_entries

[files]
rtl/visor_pkg.sv
rtl/visor_lane_schedule.sv
formal/schedule_entries.sv
