# Slow and fast corners of one level

set level $::env(LEVEL)
# BUILD_DIR names another layout folder of the level, such as an ECO's
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_a"}]
source flow/$level.cfg.tcl

# Read the technology and cells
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

# Read the slow corner for setup and the fast one for hold
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  foreach view $block_timing {
    set view [string map [list CORNER $kit_corner] $view]
    if {[file exists $view]} {
      read_liberty -corner $corner $view
    }
  }
}

# Read the last stage, its constraints and wire values
read_db $build/$stage_input
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {[info exists clock_tree_built]} {
  set ::clock_tree_built $clock_tree_built
}
read_sdc constraints/${level}_$mode.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
