# Top settings with a lane abstract that leaves M3 open

source flow/visor_fsi.cfg.tcl

# Read a copy of the lane abstract without its M3 obstruction, which the make rule writes
set block_views {build/visor_lane/views/visor_lane_open_m3.lef}
