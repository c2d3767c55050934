# Placed layout check

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_a"}]
set stage_input [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place.odb"}]
set faults 0

proc fault {message} {
  global faults
  puts "check_placed: FAIL $message"
  incr faults
}

# Load the stage and its constraints, keeping what the timer warns of.
sta::redirect_string_begin
set load_error [catch {source flow/load.tcl} load_message]
set loaded [sta::redirect_string_end]
puts $loaded
if {$load_error} {
  puts "check_placed: FAIL loading $stage_input in $mode: $load_message"
  puts "CHECK PLACED FAIL"
  exit 1
}
puts "check_placed: $level, $stage_input, mode $mode"
set block [ord::get_db_block]

# constraints that match nothing
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing|matches nothing).*$} $loaded]
foreach line $unmatched {
  fault "constraint matches nothing: $line"
}

# unconstrained endpoints and unclocked registers
set report build/$level/check_placed_$mode.setup
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set setup [read $channel]
close $channel
# Group the report's names under each warning.
set findings {}
foreach line [split $setup "\n"] {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)\.$} $line -> count what]} {
    lappend findings [list $count $what {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $findings]} {
    lset findings end 2 [concat [lindex $findings end 2] [list $name]]
  }
}

# The timer lists ends that only a set_max_delay times too, so count those with no timed path.
foreach finding $findings {
  lassign $finding count what names
  set untimed {}
  set tied 0
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    # A spare flop's clock pin is tied, so it is unclocked by intent
    if {[string match "unclocked*" $what] && [llength $pins] && [sta::pin_sim_logic_value $pins] in {0 1}} {
      incr tied
      continue
    }
    sta::redirect_string_begin
    report_checks -to $pins -format end
    set timed [sta::redirect_string_end]
    if {![regexp {\((MET|VIOLATED)\)|[0-9]\s*$} [string trim $timed]]} {
      lappend untimed $name
    }
  }
  if {![llength $names]} {
    fault "$count $what, which the report does not name"
  } elseif {[llength $untimed]} {
    fault "[llength $untimed] of $count $what have no timed path: [lrange $untimed 0 4]"
  } else {
    puts "check_placed: $count $what, $tied of them tied to a constant and the rest timed by a path delay"
  }
}

# macros: placed, inside the die, on the grid, upright or mirrored, apart from each other
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fault "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check_placed: [llength $macros] macros"
if {[catch {check_placement} message]} {
  fault "placement is not legal: $message"
}

# supply pins on supply nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fault "$open_supplies supply pins in all are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    fault "supply net [$net getName] is not connected: $message"
  }
}

if {$faults} {
  puts "CHECK PLACED FAIL ($faults)"
  exit 1
}
puts "CHECK PLACED PASS"
