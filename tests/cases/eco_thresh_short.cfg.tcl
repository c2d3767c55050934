# ECO settings whose routed layout holds a short: after fill, a 1 um M2 wire of a new net is laid across
# the wires over the first new gate

source flow/visor_fsi_eco.cfg.tcl
trace add execution filler_placement leave [list apply {{args} {
  set gate [$::block findInst [lindex $::added 0]]
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set half_length [expr {$::units / 2}]
  set half_width [expr {round(0.009 * $::units)}]
  set net [odb::dbNet_create $::block eco_case_short]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [$::tech findLayer M2] [expr {$x - $half_length}] [expr {$y - $half_width}] \
    [expr {$x + $half_length}] [expr {$y + $half_width}] STRIPE
  puts "eco case: M2 wire of eco_case_short laid across [$gate getName]"
}}]
