# Lane abstract

set stage_input 6_final.odb
source flow/load.tcl

# Write the outline, the pins and the supply straps, with every layer up to M6 blocked over the lane
write_abstract_lef -bloat_occupied_layers $build/views/visor_lane.lef
