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

# Draw the whole level 1,100 pixels wide, where the top's cells still show, with the supply nets left
# out
save_image -width 1100 -display_option {Nets/Power false} -display_option {Nets/Ground false} $folder/$stage.png
