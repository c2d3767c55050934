# Lane settings with 2% more cells than the outline was fixed for

source flow/visor_lane.cfg.tcl

# Grow the cells as a synthesis with 2% more area would
set placed_growth [expr {1.11 * 1.02}]
