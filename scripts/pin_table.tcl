# Pin table of a level

set level $::env(LEVEL)
set def_file $::env(DEF)
set table_file [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "flow/$level.pins.tcl"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source flow/$level.cfg.tcl

# Read the layout
puts "pin_table: $level from $def_file"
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
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect one shape for each signal pin, with its placement status. A pin must be placed, on the die edge
# and of one shape, because the floorplan recreates exactly that shape.
set rows {}
set faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    puts "pin_table: FAIL $name has [llength $boxes] shapes, not one"
    incr faults
    continue
  }
  set box [lindex $boxes 0]
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  if {$status ni {PLACED FIRM FIXED LOCKED COVER}} {
    puts "pin_table: FAIL $name is not placed ($status)"
    incr faults
    continue
  }
  if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
    puts "pin_table: FAIL $name does not touch the die edge"
    incr faults
    continue
  }
  set figures [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
  lappend rows [list $name [[$box getTechLayer] getName] {*}$figures $status]
}
if {$faults || ![llength $rows]} {
  puts "pin_table: FAIL $faults pins cannot be written, [llength $rows] rows"
  exit 1
}

# Write the table
set channel [open $table_file w]
puts $channel "# Pin table of $level"
puts $channel "# Written by scripts/pin_table.tcl from the layout [file tail $def_file]. Run it again rather than edit"
puts $channel "# this file. Each row gives a port, its layer, its shape (x and y of two corners, um) and its status."
puts $channel ""
puts $channel "set pin_table \{"
foreach row $rows {
  puts $channel "  \{$row\}"
}
puts $channel "\}"
close $channel
puts "pin_table: [llength $rows] pins written to $table_file"
