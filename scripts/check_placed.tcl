# Placed layout check

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_a"}]
set stage_input [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place.odb"}]
# EXTRA_SDC names constraints read after the mode's own, for the failing cases
set extra_constraints [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
set faults 0

proc fault {message} {
  global faults
  puts "check_placed: FAIL $message"
  incr faults
}

# Load the stage and its constraints, keeping what the timer warns of.
sta::redirect_string_begin
set load_error [catch {
  source flow/load.tcl
  if {$extra_constraints ne ""} {
    read_sdc $extra_constraints
  }
} load_message]
set loaded [sta::redirect_string_end]
puts $loaded
if {$load_error} {
  puts "check_placed: FAIL loading $stage_input in $mode: $load_message"
  puts "CHECK PLACED FAIL"
  exit 1
}
puts "check_placed: $level, $build/$stage_input, mode $mode[expr {$extra_constraints ne "" ? ", with $extra_constraints" : ""}]"
set block [ord::get_db_block]

# constraints that match nothing
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing|matches nothing).*$} $loaded]
foreach line $unmatched {
  fault "constraint matches nothing: $line"
}

# unconstrained endpoints and unclocked registers
set report $build/check_placed_$mode.setup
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

# Only a spare flop may be unclocked, with its clock pin on its own cluster's tie net. Any other register
# whose clock is held, by a tie net or by case analysis, is a fault. The timer lists ends that only a
# set_max_delay times too, so count those with no timed path.
source scripts/spare_clock.tcl
foreach finding $findings {
  lassign $finding count what names
  if {![llength $names]} {
    fault "$count $what, which the report does not name"
    continue
  }

  # Exempt the spare flops' clock pins
  if {[string match "unclocked*" $what]} {
    set spares 0
    set strays {}
    foreach name $names {
      set pins [get_pins -quiet $name]
      set reason [expr {[llength $pins] == 1 ? [spare_clock_fault $pins] : "is not found in the design"}]
      if {$reason eq ""} {
        incr spares
      } else {
        lappend strays "$name $reason"
      }
    }
    puts "check_placed: $count $what, $spares of them spare flop clock pins on their own cluster's tie net, exempted"
    foreach stray [lrange $strays 0 4] {
      fault "unclocked register clock pin $stray"
    }
    if {[llength $strays] > 5} {
      fault "[llength $strays] unclocked register clock pins in all are no spare's"
    }
    continue
  }

  # Look for a timed path to each end
  set untimed {}
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    sta::redirect_string_begin
    report_checks -to $pins -format end
    set timed [sta::redirect_string_end]
    if {![regexp {\((MET|VIOLATED)\)|[0-9]\s*$} [string trim $timed]]} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    fault "[llength $untimed] of $count $what have no timed path: [lrange $untimed 0 4]"
  } else {
    puts "check_placed: $count $what, each timed by a path delay"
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
