# Final layout

set stage_input 5_route.odb
set clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]

# Fill the rows of each threshold voltage
# Decap cells are left out, because placed after routing they can break spacing to the M1 wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Check the final layout
check_placement -verbose
set antenna_count [check_antennas -report_file $build/6_final_antenna.rpt]
puts "finish: $antenna_count antenna violations"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
puts "finish: $unplaced unplaced instances"

# Report the routed timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "finish: timing of $mode on extracted wires"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# Write the database, DEF and netlist, under another name where an ECO stage follows
set final_name [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "6_final"}]
write_db $build/$final_name.odb
write_def $build/$final_name.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/$final_name.v
if {$antenna_count || $unplaced} {
  exit 1
}
