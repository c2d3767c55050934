# Layout picture

set level $::env(LEVEL)
set stage $::env(STAGE)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source flow/$level.cfg.tcl

# Read the views that the DEF refers to
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach view $block_views {
  read_lef $view
}
set folder [expr {[info exists ::env(LAYOUT_FOLDER)] ? $::env(LAYOUT_FOLDER) : "build/$level"}]
read_def $folder/$stage.def

# Draw the whole die 1,100 pixels wide, where the top's cells still show, with the supply nets left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -width 1100 -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $folder/$stage.png

# Ring the spare clusters in black, at least 10 pixels across, where SPARES is set
if {[info exists ::env(SPARES)]} {
  set scale [expr {1100.0 / [lindex $area 2]}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $cluster $corners
  }
  set draw {}
  set height [expr {round([lindex $area 3] * $scale)}]
  dict for {cluster corners} $boxes {
    lassign [lmap value $corners {expr {$value / double($dbu) * $scale}}] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {$height - ($y0 + $y1) / 2}]
    set half [expr {max(5.0, ($x1 - $x0) / 2 + 2, ($y1 - $y0) / 2 + 2)}]
    lappend draw -draw [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$cx - $half}] [expr {$cy - $half}] \
                          [expr {$cx + $half}] [expr {$cy + $half}]]
  }
  exec convert $folder/$stage.png -fill none -stroke black -strokewidth 3 {*}$draw $folder/$stage.png
  puts "picture: [dict size $boxes] spare clusters ringed"
}
