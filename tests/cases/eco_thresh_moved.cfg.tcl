# ECO settings whose legalization moves a cell that it must hold: the first changed flop, one site east.
# The lock refuses the move, so the case unlocks the flop first, as a legalizer that ignored it would.

source flow/visor_fsi_eco.cfg.tcl
trace add execution detailed_placement leave [list apply {{args} {
  set flop [lindex [lindex $::changes 0] 3]
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  lassign [$flop getLocation] x y
  $flop setPlacementStatus PLACED
  $flop setLocation [expr {$x + $site_width}] $y
  puts "eco case: [$flop getName] moved one site east after legalization"
}}]
