# Kit, libraries and design of one level

set level $::env(LEVEL)
# BUILD_DIR names another layout folder of the level, such as an ECO's
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
# CONFIG names other settings, for the floorplan's failing case
source [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/$level.cfg.tcl"}]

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

# Read one corner, the slow one unless CORNER names another, every Vt that synthesis uses
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
set block_timing [lmap view $block_timing {string map [list CORNER $corner] $view}]
foreach view $block_timing {
  if {[file exists $view]} {
    read_liberty $view
  }
}

# Read the design, from the netlist or the last stage
if {[info exists stage_input]} {
  read_db $build/$stage_input
} else {
  read_verilog $build/1_synth.v
  link_design $level
}

# Read the constraints and wire values
if {[info exists stage_input]} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}
read_sdc constraints/${level}_[expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_a"}].sdc
source $platform/setRC.tcl
set_dont_use $dont_use
