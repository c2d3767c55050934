# Top settings that read the lane's slow view at every corner

source flow/visor_fsi.cfg.tcl

# Name the lane's slow view in place of the view of the corner being written
set block_timing {build/visor_lane/views/visor_lane_SS.lib}
