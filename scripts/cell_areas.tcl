# Cell areas by kind

# The database comes from LAYOUT_DB, for example build/visor_fsi/3_place.odb
if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} {
  puts "cell_areas: FAIL no layout database given in LAYOUT_DB"
  exit 1
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort each standard cell by what put it there: its master for registers, taps and ties, else the name
# prefix that the placer, the repairs and the tree builder give new cells
set kinds {
  flop        {master {SDF* DFF* DLL*}}
  clock_gate  {master ICG*}
  tap         {master TAPCELL*}
  fill        {master {FILLER* DECAP*}}
  tie         {master TIE*}
  lane_input  {name *__buffer*}
  port_buffer {name {input[0-9]* output[0-9]*}}
  rebuffer    {name rebuffer*}
  max_length  {name max_length*}
  load_slew   {name load_slew*}
  split       {name split*}
  hold        {name hold*}
  clock_tree  {name {clkbuf* clkload* cts*}}
}
set order [concat [dict keys $kinds] logic]
foreach kind $order {
  dict set count $kind 0
  dict set area $kind 0.0
}
set unsorted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK BLOCK_BLACKBOX}} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  set found logic
  dict for {kind rule} $kinds {
    lassign $rule field patterns
    set subject [expr {$field eq "master" ? $cell : $name}]
    foreach pattern $patterns {
      if {[string match $pattern $subject]} {
        set found $kind
        break
      }
    }
    if {$found ne "logic"} {
      break
    }
  }
  # Anything else that a step added is a buffer, inverter or delay cell without a netlist name
  if {$found eq "logic" && ![string match _* $name] && ![string match u_* $name] && ![string match scan_* $name]} {
    incr unsorted
  }
  dict incr count $found
  dict set area $found [expr {[dict get $area $found] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Report
puts [format "%-12s %8s %10s" kind cells "area um2"]
set total_count 0
set total_area 0.0
foreach kind $order {
  puts [format "%-12s %8d %10.1f" $kind [dict get $count $kind] [dict get $area $kind]]
  incr total_count [dict get $count $kind]
  set total_area [expr {$total_area + [dict get $area $kind]}]
}
puts [format "%-12s %8d %10.1f" total $total_count $total_area]
puts "cell_areas: $unsorted cells counted as logic carry names of no netlist module"
