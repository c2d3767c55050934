# Port slacks of a level from its Liberty view or flat

# Keep the session's settings apart from the variables that the constraints set
namespace eval cv {
  variable level $::env(LEVEL)
  variable mode $::env(MODE)
  variable corner $::env(CORNER)
  variable side $::env(SIDE)
  variable out $::env(OUT)
  variable platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  variable started [clock seconds]
  variable liberty_dir $::env(LIBERTY_DIR)
  variable dropped {}
  variable insertion {}
}

proc say {message} {
  puts "check_views: $cv::level $cv::mode $cv::corner $cv::side: $message"
  flush stdout
}

proc stop {message} {
  say "FAIL $message"
  puts "CHECK VIEWS SESSION FAIL"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    stop "missing input $file"
  }
  return $file
}

if {$cv::corner ni {SS TT FF} || $cv::side ni {view flat} || $cv::level ni {visor_lane visor_fsi}} {
  stop "no session $cv::level $cv::mode $cv::corner $cv::side"
}

# Read the kit's cells of the corner, with the clock-gate copies that sign-off reads
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set name asap7sc7p5t_[format $group $vt $cv::corner]
    read_liberty [need [expr {[string match *_SEQ_* $name] ? "$cv::liberty_dir/$name" : "$cv::platform/lib/NLDM/$name"}]]
  }
}

if {$cv::side eq "view"} {
  # Link the level as one cell of its view inside a chip-side wrapper
  read_liberty [need $::env(VIEW_LIB)]
  read_verilog [need $::env(WRAPPER)]
  if {[catch {link_design ${cv::level}_chip} message]} {
    stop "link: $message"
  }
  if {[get_property [get_cells u_view] ref_name] ne $cv::level} {
    stop "u_view is not a cell of $cv::level"
  }
  say "linked ${cv::level}_chip on [file tail $::env(VIEW_LIB)]"

  # Skip the constraints on objects inside the level, which its view does not have
  # A command whose object list is empty in the wrapper names only such objects, so it is recorded
  # and left out.
  foreach command {set_case_analysis unset_case_analysis set_max_delay set_min_delay set_false_path
                   set_multicycle_path set_timing_derate set_disable_timing unset_path_exceptions} {
    rename ::$command ::view_sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {"" in $args} {
        lappend ::cv::dropped "COMMAND $args"
        return
      }
      uplevel 1 [list ::view_sdc_COMMAND {*}$args]
    }]
  }
  if {[info exists ::env(LATENCY)]} {
    foreach line [split [string trim [read [open [need $::env(LATENCY)]]]] \n] {
      if {[llength $line] != 5 || [lindex $line 0] ne "latency"} {
        stop "unparsed line in $::env(LATENCY): $line"
      }
      dict set cv::insertion [lindex $line 1] [lindex $line 4]
    }
    # Count port delays from the view's insertion, where the level's own constraints count them from
    # the mean clock arrival at its registers: an input arrives that much later and an output is
    # captured that much later.
    foreach {command sign} {set_input_delay 1 set_output_delay -1} {
      rename ::$command ::view_sdc_$command
      proc ::$command {args} [string map [list COMMAND $command SIGN $sign] {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        set value [lsearch -regexp -inline $args {^-?[0-9.]+$}]
        if {"-clock" ni $args || "-reference_pin" in $args || $value eq ""} {
          error "COMMAND $args: no clock or value to move by the view's insertion"
        }
        set pin [get_name [get_property [get_clocks $clock] sources]]
        if {![dict exists $::cv::insertion $pin]} {
          error "COMMAND $args: the view gives no insertion for $pin"
        }
        set moved [expr {$value + SIGN * [dict get $::cv::insertion $pin]}]
        set args [lreplace $args [lsearch -exact $args $value] [lsearch -exact $args $value] $moved]
        uplevel 1 [list ::view_sdc_COMMAND {*}$args]
      }]
    }
  }

  # Read the mode's constraints of the level, then the chip's choice of clock pins
  set ::clock_tree_built 1
  if {[catch {source constraints/${cv::level}_$cv::mode.sdc} message]} {
    stop "constraints: $message"
  }
  set level $cv::level
  set mode $cv::mode
  if {[catch {source constraints/visor_views_check.sdc} message]} {
    stop "wrapper constraints: $message"
  }
  say "[llength $cv::dropped] constraints on objects inside the level left out"
  foreach entry $cv::dropped {
    puts "  left out: [string range $entry 0 160]"
  }
} else {
  # Link the routed netlists as sign-off timed them
  foreach master {fakeram_256x128 fakeregfile_64x64} {
    read_liberty [need $cv::platform/lib/NLDM/$master.lib]
  }
  set lane_dir $::env(FLAT_LANE)
  read_verilog [need $lane_dir/layout/final.v]
  set cv::spef_files [list [need $lane_dir/parasitics/$cv::corner.spef]]
  if {$cv::level eq "visor_fsi"} {
    set top_dir $::env(FLAT_TOP)
    read_verilog [need $top_dir/layout/final.v]
    set cv::spef_files [list [need $top_dir/parasitics/$cv::corner.spef] {*}$cv::spef_files]
  }
  if {[catch {link_design $cv::level} message]} {
    stop "link: $message"
  }
  set cv::lanes [lsort [lmap cell [get_cells * -filter "ref_name == visor_lane"] {get_full_name $cell}]]
  if {$cv::level eq "visor_fsi" && $cv::lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    stop "expected the lanes u_lane0 to u_lane3, found '$cv::lanes'"
  }

  # Read each level's parasitics, the lane's once for every lane instance
  proc read_parasitics {} {
    read_spef [lindex $::cv::spef_files 0]
    foreach lane $::cv::lanes {
      read_spef -path $lane [lindex $::cv::spef_files 1]
    }
  }
  read_parasitics
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "cannot read the parasitic annotation report"
  }
  # Leave out a driver whose net has no load, such as an adder's unused carry output: it has no
  # wire to extract and no path through it.
  set listed [regexp -all -inline {(?n)^ (\S+)$} $text]
  if {[llength $listed] / 2 != $unannotated + $partial} {
    stop "cannot read every pin of the parasitic annotation report"
  }
  set loose 0
  foreach {line pin} $listed {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]])} {
      stop "parasitics leave drivers out, as $pin"
    }
    incr loose
  }
  say "linked $cv::level with [llength $cv::lanes] lanes, every driver annotated but $loose that drive no load"

  # Read the mode's constraints, flat across the lanes at the top
  set ::clock_tree_built 1
  set constraints [expr {$cv::level eq "visor_fsi" ? "constraints/visor_flat_$cv::mode.sdc" : "constraints/${cv::level}_$cv::mode.sdc"}]
  if {[catch {source $constraints} message]} {
    stop "constraints: $message"
  }
  read_parasitics
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps
write_sdc -no_timestamp $cv::out.sdc
say "constraints read, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Check the periods against the speed grade
source scripts/speed_grade.tcl
set cv::period_faults [grade_period_faults]
if {[llength $cv::period_faults]} {
  stop [join $cv::period_faults "; "]
}
say "periods: [join [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}] {, }]"

# Record the slew at the view's clock pins, which sets its insertion
if {$cv::side eq "view"} {
  set channel [open $cv::out.slews w]
  foreach clock [all_clocks] {
    set pin [get_name [get_property $clock sources]]
    puts $channel "slew $pin [format %.2f [get_property [get_pins u_view/$pin] slew_max]]"
  }
  close $channel
}

# Write the worst setup and hold slack through every port that is not a clock, and the view's pins held constant
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set channel [open $cv::out.ports w]
set timed 0
foreach {way ports} [list in [all_inputs] out [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      lappend values [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.2f $value] : "none"}]
    }
    if {$values ne {none none}} {
      incr timed
    }
    if {$cv::side eq "view" && [sta::pin_case_logic_value [get_pins u_view/$name]] ne "X"} {
      lappend values held
    }
    puts $channel "port $name $way $values"
  }
}
close $channel
say "$timed ports timed, [expr {[clock seconds] - $cv::started}] s"
puts "CHECK VIEWS SESSION PASS"
