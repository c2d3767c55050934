# Top repair in scan shift

set stage_input 4_1_cts.odb
set clock_tree_built 1
source flow/corners.tcl

estimate_parasitics -placement
puts "shift: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Repair the mode links' bound in shift
# In shift the lanes' mux flops take no SCLK edge, so the 400 ps bound on s_clk_sel, s_flush and lrst_n
# ends at the lane pin with nothing of the lane's own latency added. Mode A never sees it tight.
repair_timing -setup -setup_margin 10

# Repair hold on the scan clock
# In shift SCLK clocks both sides of the FIFO pointer and lock synchronizers, whose hold the functional
# modes leave untimed, so these paths get their delay cells here. Their functional bound is 800 ps.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 15
set_dont_use $hold_delay_cells
detailed_placement
check_placement

estimate_parasitics -placement
puts "shift: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

write_db $build/4_cts.odb
