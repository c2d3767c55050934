# Extracted wires of a level, one file per corner

set stage_input 6_final.odb
set ::clock_tree_built 1
source flow/load.tcl
set out [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $out

# Map each corner to a model of the rules file
# The kit ships one rules file with a single model, so sign-off extracts the layout once and gives SS,
# TT and FF the same wires. Each corner is still written under its own name, so that the chip reads one
# file per corner and a kit with corner models changes only this table.
set rules $platform/rcx_patterns.rules
set corner_models {SS 0 TT 0 FF 0}

# Check the cut resistances up to the top signal layer
# The rules carry no via resistance and the kit's LEF none either, so the kit's setRC.tcl, read with the
# design, puts it into the database. A cut left at zero would drop those vias from the wires.
set tech [ord::get_db_tech]
for {set index 1} {$index < [string range $top_layer 1 end]} {incr index} {
  set ohms [[$tech findLayer V$index] getResistance]
  puts "parasitics: V$index [format %.1f $ohms] ohm a cut"
  if {$ohms <= 0} {
    error "cut layer V$index has no resistance"
  }
}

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
