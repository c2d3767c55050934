# Flat timing of both levels

set lane_dir $::env(LANE_DIR)
set top_dir $::env(TOP_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set constraints [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/visor_flat_$mode.sdc"}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 600.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 100.0}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set session ${mode}_$corner
set started [clock seconds]
set faults 0
file mkdir $out
set results [open $out/$session.result w]

proc say {message} {
  puts "flat_timing: $::session: $message"
  flush stdout
}

proc fault {message} {
  incr ::faults
  say "FAIL $message"
  puts $::results "fault $message"
}

proc record {key value} {
  puts $::results "$key $value"
}

proc finish {} {
  record seconds [expr {[clock seconds] - $::started}]
  record faults $::faults
  close $::results
  say "[expr {[clock seconds] - $::started}] s"
  if {$::faults} {
    puts "FLAT TIMING SESSION FAIL"
    exit 1
  }
  puts "FLAT TIMING SESSION PASS"
  exit 0
}

proc ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

# Check the inputs
if {$corner ni {SS TT FF}} {
  fault "no kit corner $corner"
  finish
}
set liberty {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach master {fakeram_256x128 fakeregfile_64x64} {
  lappend liberty $platform/lib/NLDM/$master.lib
}
set netlists [list $lane_dir/layout/final.v $top_dir/layout/final.v]
set lane_spef $lane_dir/parasitics/$corner.spef
set top_spef $top_dir/parasitics/$corner.spef
foreach file [concat $liberty $netlists $lane_spef $top_spef $constraints] {
  if {![file readable $file]} {
    fault "missing input $file"
  }
}
if {$faults} {
  finish
}
say "lane $lane_dir, top $top_dir, constraints $constraints"

# Drop the condition on the clock gates' falling GCLK arc in a run-time copy of each sequential library.
# With it, the timer passes no rising edge through a gate whose ENA or SE is held at 1, which would leave
# every gated register untimed in shift. A gate held off by case analysis still stops its clock.
file mkdir $out/liberty
set liberty [lmap file $liberty {
  if {![string match *_SEQ_* $file]} {
    set file
  } else {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set dropped 0
    foreach line $lines {
      if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} && [string match *combinational_fall* [lindex $kept end]]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {!$dropped} {
      fault "no clock-gate condition found in $file"
    }
    set copy $out/liberty/[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    set copy
  }
}]

# Read the cells of the corner
suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}

# Link both netlists
foreach file $netlists {
  read_verilog $file
}
if {[catch {link_design visor_fsi} message]} {
  fault "link: $message"
  finish
}
set lanes [lsort [lmap cell [get_cells * -filter "ref_name == visor_lane"] {get_full_name $cell}]]
say "linked [llength [get_cells -hierarchical *]] instances, lanes $lanes"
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
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fault "cannot read the parasitic annotation report"
} else {
  # Leave out a driver whose net has no load, such as an adder's unused carry output: it has no
  # wire to extract and no path through it.
  set listed [regexp -all -inline {(?n)^ (\S+)$} $annotation]
  if {[llength $listed] / 2 != $unannotated + $partial} {
    fault "cannot read every pin of the parasitic annotation report"
  }
  set loose {}
  set bare {}
  foreach {line pin} $listed {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$net eq "" || ([llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      lappend loose $pin
    } else {
      lappend bare $pin
    }
  }
  if {[llength $bare]} {
    fault "[llength $bare] drivers without parasitics or partly annotated, as [lrange $bare 0 4]"
  } else {
    say "parasitics read, every driver annotated but [llength $loose] that drive no load"
  }
}

# Read the constraints, keeping what the timer warns of
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {source $constraints} sdc_message]
set sdc_log [sta::redirect_string_end]
set channel [open $out/$session.sdc.log w]
puts $channel $sdc_log
close $channel
if {$sdc_error} {
  fault "constraints: $sdc_message"
  finish
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
say "constraints read, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Write the constraints as the timer holds them, for the uncertainties against the limits
set_cmd_units -time ps
write_sdc -no_timestamp $out/$session.sdc

# Check the periods against the speed grade
source scripts/speed_grade.tcl
foreach problem [grade_period_faults] {
  fault $problem
}
say "periods: [join [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}] {, }]"

# The top's bounds to the lane link pins are replaced in the flat constraints, so only their
# warnings are expected.
set replaced [lmap pin [expr {[info exists lane_link_pins] ? $lane_link_pins : {}}] {get_full_name $pin}]
set unmatched 0
foreach line [split $sdc_log \n] {
  if {![regexp {not found|not a valid (?:start|end)point|does nothing|matches nothing} $line]} {
    continue
  }
  if {[regexp {'([^']+)' is not a valid endpoint} $line -> name] && $name in $replaced} {
    continue
  }
  fault "constraint matches nothing: [string trim $line]"
  incr unmatched
}
say "[llength $replaced] top bounds to lane link pins replaced, $unmatched other constraints match nothing"

# A clocked timer keeps each net's reduced model from the arrivals that the constraints asked for, so
# read the wires again.
read_parasitics

# Check the scan controls inside the lanes
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
foreach lane $lanes {
  foreach port {test_mode scan_en} {
    set loads [get_pins -quiet -of_objects [get_nets $lane/$port] -filter "direction == input && is_hierarchical == 0"]
    if {![llength $loads]} {
      fault "$lane/$port drives nothing inside the lane"
    }
    foreach load $loads {
      set value [sta::pin_sim_logic_value $load]
      if {$value ne $scan_level} {
        fault "[get_full_name $load] behind $lane/$port is $value, not $scan_level"
      }
    }
  }
}
say "test_mode and scan_en are $scan_level inside every lane"

# Check that the idle line clock reaches only the raw side of the clock muxes
if {$mode ne "shift"} {
  set idle_clock [dict get {func_a LCLKB func_b LCLKA} $mode]
  set reached 0
  set stray {}
  foreach pin [all_registers -clock_pins] {
    if {$idle_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    incr reached
    if {![string match *u_clock_mux.* [get_full_name $pin]]} {
      lappend stray [get_full_name $pin]
    }
  }
  if {[llength $stray]} {
    fault "$idle_clock reaches [llength $stray] registers behind the muxes: [lrange $stray 0 4]"
  } else {
    say "$idle_clock reaches $reached mux registers and nothing else"
  }
}

# Show the registers that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  say "port budgets count from [lindex [split $key ,] 1]"
}

# Check that each flat bound times a path
proc expect_bound {label args} {
  set ends [sta::find_timing_paths -path_delay max {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fault "the flat bound $label matches no path"
  } elseif {![[lindex $ends 0] is_path_delay]} {
    fault "the flat bound $label is not what times [get_full_name [[lindex $ends 0] pin]]"
  } else {
    say "flat bound $label: [ps [[lindex $ends 0] slack]] ps"
  }
}
foreach port {s_flush s_clk_sel lrst_n} {
  expect_bound "through the lanes' $port" -through [get_pins u_lane*/$port]
}
foreach {side other} {a LCLKB b LCLKA} {
  set lane_first [get_pins u_lane*/u_clock_mux.u_sync_$side.stage\[0\]*/D]
  expect_bound "into the lanes' mux side $side" -to $lane_first
  expect_bound "from $other into the lanes' mux side $side" -from [get_clocks $other] -to $lane_first
}

# Worst slack and endpoints of each kind
proc endpoints {side} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}

proc level {name} {
  expr {[regexp {^(u_lane[0-9])/} $name -> lane] ? $lane : "top"}
}

foreach {side word} {max setup min hold} {
  set ends [endpoints $side]
  set worst 1e30
  set total 0.0
  set failing 0
  dict for {pin entry} $ends {
    lassign $entry slack start
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set count [dict size $ends]
  if {!$count} {
    fault "no $word check was timed"
    continue
  }
  record ${word}_wns [ps $worst]
  record ${word}_tns [ps $total]
  record ${word}_endpoints $count
  say "$word: worst [ps $worst] ps, total negative [ps $total] ps, $failing of $count endpoints failing"
  if {$worst < 0} {
    fault "$word slack is negative ($failing endpoints, worst [ps $worst] ps)"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/$session.$word.rpt

  # Worst paths by where they start and end
  set worst_by_kind {}
  dict for {pin entry} $ends {
    lassign $entry slack start
    set kind "[level $start] to [level $pin]"
    if {![dict exists $worst_by_kind $kind] || $slack < [lindex [dict get $worst_by_kind $kind] 0]} {
      dict set worst_by_kind $kind [list $slack $start $pin]
    }
  }
  foreach kind [lsort [dict keys $worst_by_kind]] {
    lassign [dict get $worst_by_kind $kind] slack start pin
    say "$word $kind: [ps $slack] ps, $start to $pin"
  }

  # Worst paths across a lane boundary, each way
  foreach {direction pins} [list into [get_pins u_lane*/* -filter "direction == input"] \
                                 out_of [get_pins u_lane*/* -filter "direction == output"]] {
    set crossing [sta::find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    set label "$word [string map {_ " "} $direction] a lane"
    if {![llength $crossing]} {
      fault "no $word path crosses $direction a lane"
      continue
    }
    set end [lindex $crossing 0]
    set start [get_full_name [get_property $end startpoint]]
    set pin [get_full_name [$end pin]]
    record ${word}_${direction}_lane [ps [$end slack]]
    say "$label: [ps [$end slack]] ps, $start to $pin"
    report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {slew cap fanout} > $out/$session.${word}_${direction}_lane.rpt
  }
}

# Endpoints that nothing times, and registers that no clock reaches
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/$session.check_setup
set channel [open $out/$session.check_setup]
set setup_text [read $channel]
close $channel
set findings {}
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)\.$} $line -> count what]} {
    lappend findings [list $count $what {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $findings]} {
    lset findings end 2 [concat [lindex $findings end 2] [list $name]]
  } elseif {[string trim $line] ne ""} {
    fault "unread line of check_setup: $line"
  }
}

# Only a spare flop may be unclocked, with its clock pin on its own cluster's tie net, and any other register
# that the timer lists as unclocked is a fault, a constant one too. The timer does not list registers whose
# clock case analysis stops at a gate or mux, but the ends that only they feed are left untimed.
source scripts/spare_clock.tcl
set unconstrained 0
foreach finding $findings {
  lassign $finding count what names
  if {[llength $names] != $count} {
    fault "$count $what, of which the report names [llength $names]"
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
    say "$count $what, $spares of them spare flop clock pins on their own cluster's tie net, exempted"
    foreach stray [lrange $strays 0 4] {
      fault "unclocked register clock pin $stray"
    }
    if {[llength $strays] > 5} {
      fault "[llength $strays] unclocked register clock pins in all are no spare's"
    }
    incr unconstrained [llength $strays]
    continue
  }

  # The timer lists ends that a set_max_delay times too, so count only those without a timed path.
  set untimed {}
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {![llength [sta::find_timing_paths -to $pins -path_delay max -group_path_count 1]]} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    fault "[llength $untimed] of $count $what have no timed path: [lrange $untimed 0 4]"
    incr unconstrained [llength $untimed]
  } else {
    say "$count $what, each timed by a path delay"
  }
}
record unconstrained $unconstrained

# Clock trees through both levels, at the slow corner of the functional modes
proc arrival {pin edge} {
  set time [get_property $pin arrival_${edge}_rise]
  expr {[string is double -strict $time] ? $time : ""}
}

if {$corner eq "SS" && $mode ne "shift"} {
  set line_clock [dict get {func_a LCLKA func_b LCLKB} $mode]
  set register_pins [all_registers -clock_pins]
  foreach clock [list $line_clock FCLK] {
    set latest {}
    set earliest {}
    set middle_low 1e30
    set middle_high -1e30
    set middle_sum 0.0
    set count 0
    set macro_count 0
    foreach pin $register_pins {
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
      if {[get_property [get_cells -of_objects $pin] ref_name] in {fakeram_256x128 fakeregfile_64x64}} {
        incr macro_count
      }
      set middle [expr {($late + $early) / 2}]
      set middle_low [expr {min($middle_low, $middle)}]
      set middle_high [expr {max($middle_high, $middle)}]
      set middle_sum [expr {$middle_sum + $middle}]
      set keys [list all [expr {[level $name] eq "top" ? "top" : "lanes"}]]
      if {![string match *u_clock_mux.* $name]} {
        lappend keys "behind the muxes"
      }
      foreach key $keys {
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
    say "$clock: $count register clock pins, $macro_count of them on macros"
    foreach key [dict keys $latest] {
      lassign [dict get $latest $key] late late_pin
      lassign [dict get $earliest $key] early early_pin
      say [format "%s, %s: latest %.1f ps late at %s, earliest %.1f ps early at %s, spread %.1f ps" \
             $clock $key $late $late_pin $early $early_pin [expr {$late - $early}]]
    }
    lassign [dict get $latest all] late late_pin
    lassign [dict get $earliest all] early early_pin
    set skew [expr {$late - $early}]
    say [format "%s: arrivals midway between early and late spread %.1f ps, from %.1f to %.1f ps, mean %.1f ps" \
           $clock [expr {$middle_high - $middle_low}] $middle_low $middle_high [expr {$middle_sum / $count}]]
    record insertion_$clock [format %.1f $late]
    record skew_$clock [format %.1f $skew]
    record latest_$clock $late_pin
    record earliest_$clock $early_pin
    say [format "%s: insertion %.1f ps (limit %.1f), skew %.1f ps latest late against earliest early with no common-path credit (limit %.1f)" \
           $clock $late $max_insertion $skew $max_skew]
    if {$late > $max_insertion} {
      fault [format "%s insertion %.1f ps is over %.1f ps" $clock $late $max_insertion]
    }
    if {$skew > $max_skew} {
      fault [format "%s skew %.1f ps is over %.1f ps" $clock $skew $max_skew]
    }
  }
}

finish
