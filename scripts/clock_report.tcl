# Clock trees of both levels

set lane_dir $::env(LANE_DIR)
set top_dir $::env(TOP_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set liberty_dir $::env(LIBERTY_DIR)
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 600.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 100.0}]
# The specification's clock slew limit (60 ps on ASAP7) holds at TT, where sign-off judges it at the register
# clock pins. Here it is held at every pin of the trees at TT, and the slew at the other corners is reported.
# The constraints set no clock slew limit of their own.
set max_slew [expr {[info exists ::env(MAX_CLOCK_SLEW_PS)] ? $::env(MAX_CLOCK_SLEW_PS) : 60.0}]
set slew_corners [expr {[info exists ::env(CLOCK_SLEW_CORNERS)] ? $::env(CLOCK_SLEW_CORNERS) : "TT"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set session ${mode}_$corner
set started [clock seconds]
set faults 0
file mkdir $out
set results [open $out/$session.result w]

proc say {message} {
  puts "clock_report: $::session: $message"
  flush stdout
}

proc fault {message} {
  incr ::faults
  say "FAIL $message"
  puts $::results "fault $message"
}

proc record {args} {
  puts $::results [join $args]
}

proc finish {} {
  record seconds [expr {[clock seconds] - $::started}]
  close $::results
  say "[expr {[clock seconds] - $::started}] s"
  if {$::faults} {
    puts "CLOCK REPORT SESSION FAIL"
    exit 1
  }
  puts "CLOCK REPORT SESSION PASS"
  exit 0
}

# Check the inputs
if {$corner ni {SS TT FF} || $mode ni {func_a func_b shift}} {
  fault "no session $mode at $corner"
  finish
}
set liberty {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set name asap7sc7p5t_[format $group $vt $corner]
    lappend liberty [expr {[string match *_SEQ_* $name] ? "$liberty_dir/$name" : "$platform/lib/NLDM/$name"}]
  }
}
foreach master {fakeram_256x128 fakeregfile_64x64} {
  lappend liberty $platform/lib/NLDM/$master.lib
}
set netlists [list $lane_dir/layout/final.v $top_dir/layout/final.v]
set lane_spef $lane_dir/parasitics/$corner.spef
set top_spef $top_dir/parasitics/$corner.spef
set constraints constraints/visor_flat_$mode.sdc
foreach file [concat $liberty $netlists $lane_spef $top_spef $constraints] {
  if {![file readable $file]} {
    fault "missing input $file"
  }
}
if {$faults} {
  finish
}
say "lane $lane_dir, top $top_dir, constraints $constraints"

# Read the cells and link both levels
suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
if {[catch {link_design visor_fsi} message]} {
  fault "link: $message"
  finish
}
set lanes [lsort [lmap cell [get_cells * -filter "ref_name == visor_lane"] {get_full_name $cell}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  fault "expected the lanes u_lane0 to u_lane3, found '$lanes'"
  finish
}

# Read the parasitics of each level, the lane's once for every instance
proc read_parasitics {} {
  read_spef $::top_spef
  foreach lane $::lanes {
    read_spef -path $lane $::lane_spef
  }
}
read_parasitics

# Read the constraints of the mode, flat across the lanes
set ::clock_tree_built 1
if {[catch {source $constraints} message]} {
  fault "constraints: $message"
  finish
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps
set clock_names [lmap clock [all_clocks] {get_name $clock}]
say "constraints read, clocks $clock_names"

# Check the periods against the speed grade
source scripts/speed_grade.tcl
foreach problem [grade_period_faults] {
  fault $problem
}
say "periods: [join [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}] {, }]"

# A clocked timer keeps each net's reduced model from the arrivals that the constraints asked for, so
# read the wires again.
read_parasitics

# Check that every driver of a loaded net has its wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fault "cannot read the parasitic annotation report"
} else {
  set listed [regexp -all -inline {(?n)^ (\S+)$} $annotation]
  if {[llength $listed] / 2 != $unannotated + $partial} {
    fault "cannot read every pin of the parasitic annotation report"
  }
  set bare {}
  foreach {line pin} $listed {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]])} {
      lappend bare $pin
    }
  }
  if {[llength $bare]} {
    fault "[llength $bare] drivers of loaded nets without parasitics, as [lrange $bare 0 4]"
  } else {
    say "parasitics read, every driver of a loaded net annotated"
  }
}

# Measure the slew at every pin of the clock network
set tree_pins 0
set clocked_pins 0
set slowest 0.0
set slowest_pin ""
set over {}
set unread {}
foreach pin [get_pins -hierarchical * -filter "is_hierarchical == 0"] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr tree_pins
  set name [get_full_name $pin]
  # A pin that no clock reaches in this mode, such as one behind a gate that the case analysis holds
  # off, has no edge to measure.
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr clocked_pins
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend unread $name
    continue
  }
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin $name
  }
  if {$slew > $max_slew} {
    lappend over [list $slew $name]
  }
}
if {!$clocked_pins} {
  fault "no pin of a clock tree found"
}
if {[llength $unread]} {
  fault "[llength $unread] clock tree pins without a slew, as [lrange $unread 0 4]"
}
record slew [format %.1f $slowest]
record slowest $slowest_pin
record tree_pins $clocked_pins
set slew_judged [expr {$corner in $slew_corners}]
say [format "slowest clock edge %.1f ps at %s, over %d tree pins that a clock reaches in %s, of %d (%s)" \
       $slowest $slowest_pin $clocked_pins $mode $tree_pins \
       [expr {$slew_judged ? [format "limit %.1f" $max_slew] : "reported only, the limit holds at $slew_corners"}]]
if {$slew_judged && [llength $over]} {
  set over [lsort -real -decreasing -index 0 $over]
  fault [format "%d tree pins over %.1f ps, the slowest %s" [llength $over] $max_slew \
           [join [lmap entry [lrange $over 0 4] {format "%s (%.1f ps)" [lindex $entry 1] [lindex $entry 0]}] ", "]]
}

# Insertion and skew of each clock at the registers that it reaches
proc arrival {pin edge} {
  set time [get_property $pin arrival_${edge}_rise]
  expr {[string is double -strict $time] ? $time : ""}
}

proc level {name} {
  expr {[regexp {^(u_lane[0-9])/} $name -> lane] ? "lanes" : "top"}
}

# The idle line clock reaches only the raw side of the muxes, so it has no tree of its own to judge.
set judged [dict get {func_a {LCLKA FCLK} func_b {LCLKB FCLK} shift {SCLK}} $mode]
set register_clock_pins [all_registers -clock_pins]
foreach clock $judged {
  if {$clock ni $clock_names} {
    fault "the constraints define no $clock"
    continue
  }
  set latest {}
  set earliest {}
  set count 0
  foreach pin $register_clock_pins {
    if {$clock ni [lmap reached [get_property $pin clocks] {get_name $reached}]} {
      continue
    }
    set late [arrival $pin max]
    set early [arrival $pin min]
    set name [get_full_name $pin]
    if {$late eq "" || $early eq ""} {
      fault "$clock reaches $name without an arrival"
      continue
    }
    incr count
    foreach key [list all [level $name]] {
      if {![dict exists $latest $key] || $late > [lindex [dict get $latest $key] 0]} {
        dict set latest $key [list $late $name]
      }
      if {![dict exists $earliest $key] || $early < [lindex [dict get $earliest $key] 0]} {
        dict set earliest $key [list $early $name]
      }
    }
  }
  if {!$count} {
    fault "$clock reaches no register"
    continue
  }
  foreach key [lsort [dict keys $latest]] {
    lassign [dict get $latest $key] late late_pin
    lassign [dict get $earliest $key] early early_pin
    say [format "%s, %s: latest %.1f ps at %s, earliest %.1f ps at %s" $clock $key $late $late_pin $early $early_pin]
  }
  lassign [dict get $latest all] late late_pin
  lassign [dict get $earliest all] early early_pin
  set skew [expr {$late - $early}]
  record insertion $clock [format %.1f $late]
  record skew $clock [format %.1f $skew]
  if {$mode eq "shift"} {
    say [format "%s: %d register clock pins, insertion %.1f ps, skew %.1f ps (reported only, since the limits are of the functional modes)" \
           $clock $count $late $skew]
    continue
  }
  say [format "%s: %d register clock pins, insertion %.1f ps (limit %.1f), skew %.1f ps latest late against earliest early with no common-path credit (limit %.1f)" \
         $clock $count $late $max_insertion $skew $max_skew]
  if {$late > $max_insertion} {
    fault [format "%s insertion %.1f ps is over %.1f ps" $clock $late $max_insertion]
  }
  if {$skew > $max_skew} {
    fault [format "%s skew %.1f ps is over %.1f ps" $clock $skew $max_skew]
  }
}

finish
