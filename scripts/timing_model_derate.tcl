# Timing model of a small case with and without derates

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set out $::env(OUT)
file mkdir $out

# Take the line clock's period from the speed grade, as the views' constraints do
if {![info exists ::env(VISOR_GRADE)]} {
  puts "timing_model_derate: FAIL VISOR_GRADE is not set, so no grade is chosen (run make with GRADE=1000 or GRADE=1100)"
  exit 1
}
if {$::env(VISOR_GRADE) ni {1000 1100}} {
  puts "timing_model_derate: FAIL VISOR_GRADE is '$::env(VISOR_GRADE)', not 1000 or 1100"
  exit 1
}
source constraints/visor_grade.sdc
puts "timing_model_derate: [dict get {1000 1,000 1100 1,100} $::env(VISOR_GRADE)] MHz grade, clock period $lclka_period ps"

# Read the slow cells and the case
foreach group {INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_verilog tests/cases/timing_model_derate.v
link_design timing_model_derate
create_clock -name CLK -period $lclka_period [get_ports clk]
set_propagated_clock [all_clocks]

# Write the model plain, then with the views' derates
write_timing_model -library_name plain -cell_name timing_model_derate $out/plain.lib
set_timing_derate -early 0.95
set_timing_derate -late 1.05
write_timing_model -library_name derated -cell_name timing_model_derate $out/derated.lib
puts "timing_model_derate: wrote $out/plain.lib and $out/derated.lib"
