# Hold cells beyond need

# Remove the hold cells that the timer shows are not needed for the margin, all at once from one timing of
# the wires now loaded. Hold repair pads each end by its own, more cautious reckoning of the wires, and on
# R25's global routes it left most padded ends far over the margin. Each end keeps a budget, its slack less
# the margin and a guard, and a cell goes only if its delay fits the budget of every end that it feeds,
# which then shrinks by that delay. At FIFO macro pins the slack fell by up to 1.6 times the delay taken
# out before them, so at the pins of macros and lanes a cell counts twice its delay. Cells on scan paths,
# and on paths that the loaded mode leaves untimed, stay for the mode that needs them. A cell can carry a
# timed path and an untimed one at once: at a FIFO pointer synchronizer's first stage the clear's path on
# FCLK is timed in operation and the pointer's path from the line clock is not, while shift clocks both
# from SCLK and times its hold. So a cell stays too when a start in its fan-in runs on a clock that none of
# its ends runs on.

# Names of the clocks that reach any of the pins
proc pin_clock_names {pins} {
  set names [dict create]
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict set names [get_name $clock] 1
    }
  }
  return [dict keys $names]
}

# Whether a start in the cell's fan-in runs on a clock that none of its ends' cells runs on. Output ports
# have no cell and count for neither.
proc hold_cell_crosses {name ends} {
  set end_clocks {}
  set end_cells 0
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      incr end_cells
      lappend end_clocks {*}[pin_clock_names [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  if {!$end_cells} {
    return 0
  }
  foreach clock [pin_clock_names [get_fanin -to [get_pins $name/A] -flat -startpoints_only]] {
    if {$clock ni $end_clocks} {
      return 1
    }
  }
  return 0
}

proc trim_hold_cells {margin {guard 3.0}} {
  global macro_masters lane_masters
  set blocks [concat $macro_masters $lane_masters]
  set budget [dict create]
  set chosen {}
  set crossing 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
      continue
    }
    set input [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/Y]
    if {![llength $input] || ![llength $output]} {
      continue
    }
    if {[catch {
      set slack [get_property $output slack_min]
      set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                           [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    }] || abs($slack) > 1e4 || abs($delay) > 1e4 || $slack - $delay - $guard < $margin} {
      continue
    }
    set ends [get_fanout -from $output -flat -endpoints_only]
    set fits [llength $ends]
    set costs {}
    foreach pin $ends {
      set end [get_full_name $pin]
      if {[string match */SI $end]} {
        set fits 0
        break
      }
      if {![dict exists $budget $end]} {
        set end_slack [get_property $pin slack_min]
        dict set budget $end [expr {abs($end_slack) > 1e4 ? -1.0 : $end_slack - $margin - $guard}]
      }
      set cell [get_cells -quiet -of_objects $pin]
      set cost $delay
      if {[llength $cell] && [get_property $cell ref_name] in $blocks} {
        set cost [expr {2.0 * $delay}]
      }
      if {[dict get $budget $end] < $cost} {
        set fits 0
        break
      }
      lappend costs $end $cost
    }
    if {!$fits} {
      continue
    }
    if {[hold_cell_crosses $name $ends]} {
      incr crossing
      continue
    }
    foreach {end cost} $costs {
      dict set budget $end [expr {[dict get $budget $end] - $cost}]
    }
    lappend chosen $name
  }
  puts "hold_trim: $crossing cells on paths from another clock kept"
  if {[llength $chosen]} {
    remove_buffers {*}$chosen
  }
  return [llength $chosen]
}
