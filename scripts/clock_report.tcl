# Clock insertion and skew of a routed level

set mode_name $::env(MODE)
set stage_input [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final.odb"}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 600.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 100.0}]
set ::clock_tree_built 1
source flow/load.tcl

# Read the extracted wires, from sign-off where given
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    puts "clock_report: no parasitics at $::env(SPEF)"
    puts "CLOCK REPORT FAIL"
    exit 1
  }
  read_spef $::env(SPEF)
  puts "clock_report: parasitics from $::env(SPEF)"
} else {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "clock_report: parasitics extracted here"
}

# Find the line clock of the mode
set line_clock [dict get {func_a LCLKA func_b LCLKB} $mode_name]
set clock_pins [all_registers -clock_pins -clock $line_clock]
if {![llength $clock_pins]} {
  puts "clock_report: no register is clocked by $line_clock in $mode_name"
  puts "CLOCK REPORT FAIL"
  exit 1
}

# Collect the arrivals at every register clock pin, late and early derates included
set latest_pin ""
set earliest_pin ""
set latest -1e9
set earliest 1e9
set unknown 0
foreach pin $clock_pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    incr unknown
    continue
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]
set failures 0
puts [format "clock_report: %s in %s, %d register clock pins" $line_clock $mode_name [llength $clock_pins]]
puts [format "clock_report: insertion %.1f ps late at %s (limit %.1f)" $latest $latest_pin $max_insertion]
puts [format "clock_report: earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock_report: skew %.1f ps, latest late against earliest early, no common-path credit (limit %.1f)" $skew $max_skew]
if {$unknown} {
  puts "clock_report: $unknown clock pins have no arrival"
  incr failures
}
if {$latest > $max_insertion} {
  puts "clock_report: insertion over the limit"
  incr failures
}
if {$skew > $max_skew} {
  puts "clock_report: skew over the limit"
  incr failures
}

# Hold every pin of the tree to the clock slew limit, where the constraints set one
set slew_limit ""
foreach file [glob constraints/${level}_*.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      foreach word [split $line] {
        if {[string is double -strict $word]} {
          set slew_limit $word
          break
        }
      }
    }
  }
  close $channel
}
set slowest 0.0
set slowest_pin ""
set tree_pins 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} {
    continue
  }
  incr tree_pins
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "clock_report: slowest clock slew %.1f ps at %s, over %d tree pins" $slowest $slowest_pin $tree_pins]
if {$slew_limit eq ""} {
  puts "clock_report: the constraints set no clock slew limit, so slew is reported only"
} elseif {$slowest > $slew_limit} {
  puts "clock_report: clock slew over the limit of $slew_limit ps"
  incr failures
}

if {$failures} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
