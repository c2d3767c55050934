# Abstract of a level

set stage_input 6_final.odb
source flow/load.tcl

# Write the outline, the pins and the supply straps, with every layer that the level uses blocked over it
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
