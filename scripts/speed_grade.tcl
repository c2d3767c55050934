# Clock periods of the speed grade

# Compare the period of every clock of the session with the grade's, which GRADE_PERIODS gives as clock
# names and periods in ps, and return the differences found. Times must be read in ps (set_cmd_units).
proc grade_period_faults {} {
  set periods [expr {[info exists ::env(GRADE_PERIODS)] ? $::env(GRADE_PERIODS) : ""}]
  if {![llength $periods] || [llength $periods] % 2} {
    return [list "no clock periods of the speed grade given (GRADE_PERIODS)"]
  }
  set faults {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    if {![dict exists $periods $name]} {
      lappend faults "clock $name has no period in the grade's limits"
    } elseif {abs($period - [dict get $periods $name]) > 0.5} {
      lappend faults [format "clock %s has a period of %.1f ps, where the grade has %s ps" $name $period [dict get $periods $name]]
    }
  }
  return $faults
}
