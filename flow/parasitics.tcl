# Extracted wires of a level, one file per corner

# Run in OpenROAD on the routed DEF, as sign-off extracts. The router's own extractor lays a long net's
# capacitance out more finely than OpenROAD's, which merges segments up to 50 ohm, and gave less delay
# and slew at the far end of such nets. The timing views are written on these files, so that they read
# the wires that sign-off judges.
set level $::env(LEVEL)
# BUILD_DIR names another layout folder of the level, such as an ECO's
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set out [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
source flow/$level.cfg.tcl
file mkdir $out

# Read the technology, cells and the routed layout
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
# DEF names another routed layout of the folder, such as the one before the final ECO
read_def $build/[expr {[info exists ::env(DEF)] ? $::env(DEF) : "6_final.def"}]

# Set the cut resistances up to the top signal layer
# The rules carry no via resistance and the kit's LEF none either, so the kit's setRC.tcl puts it into the
# database. It needs the library's units, which one cell library gives. A cut left at zero would drop
# those vias from the wires.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl
set tech [ord::get_db_tech]
for {set index 1} {$index < [string range $top_layer 1 end]} {incr index} {
  set ohms [[$tech findLayer V$index] getResistance]
  puts "parasitics: V$index [format %.1f $ohms] ohm a cut"
  if {$ohms <= 0} {
    error "cut layer V$index has no resistance"
  }
}

# Map each corner to a model of the rules file
# The kit ships one rules file with a single model, so sign-off extracts the layout once and gives SS,
# TT and FF the same wires. Each corner is still written under its own name, so that the chip reads one
# file per corner and a kit with corner models changes only this table.
set rules $platform/rcx_patterns.rules
set corner_models {SS 0 TT 0 FF 0}

# Extract once for each model and write every corner that uses it
foreach model [lsort -unique [dict values $corner_models]] {
  define_process_corner -ext_model_index $model X
  extract_parasitics -ext_model_file $rules
  dict for {corner index} $corner_models {
    if {$index == $model} {
      write_spef $out/${level}_$corner.spef
      puts "parasitics: wrote $out/${level}_$corner.spef with model $model of [file tail $rules]"
    }
  }
}
