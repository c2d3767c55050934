# Lane settings with an outline one site wider

source flow/visor_lane.cfg.tcl

# Widen the die and core by one 0.054 um site
set die_area {0 0 160.704 42.930}
set core_area {0.540 0.540 159.624 42.390}
