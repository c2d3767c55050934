# Synthesis of one level

set level [lindex $argv 0]
set threads [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
set vt_list [expr {[llength $argv] > 2 ? [lindex $argv 2] : {RVT LVT SLVT}}]
if {$level ni {visor_lane visor_fsi}} {
  puts stderr "synth.tcl: level must be visor_lane or visor_fsi, not '$level'"
  exit 1
}

# SYNTH_OUT, SYNTH_DESIGN and SYNTH_INCLUDE take another copy of the RTL, such as an ECO's
set out [expr {[info exists env(SYNTH_OUT)] ? $env(SYNTH_OUT) : "build/$level"}]
file mkdir $out
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM

# take the RTL list from the level's design JSON
proc design_files {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*"files"\s*:\s*\[([^\]]*)\]} $text -> body]} {
    error "no \"files\" list in $path"
  }
  set files {}
  foreach {quoted name} [regexp -all -inline {"([^"]+)"} $body] {
    lappend files $name
  }
  return $files
}

set design_json [expr {$level eq "visor_lane" ? "designs/visor_lane.json" : "design.json"}]
if {[info exists env(SYNTH_DESIGN)]} {
  set design_json $env(SYNTH_DESIGN)
}
set rtl_files [design_files $design_json]
puts "synth: $level, [llength $rtl_files] RTL files, Vt $vt_list, $threads threads"

# slow corner, each planned Vt flavour, macros last
set libs {}
foreach vt $vt_list {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
if {$level eq "visor_fsi"} {
  lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
  # the routed lane's slow-corner timing view times the paths through the lane's pins
  set lane_lib build/visor_lane/views/visor_lane_SS.lib
  if {![file exists $lane_lib]} {
    puts stderr "synth.tcl: the top needs the lane's timing view $lane_lib; make builds it first"
    exit 1
  }
  lappend libs $lane_lib
}
foreach lib $libs {
  read_liberty $lib
}

# layout estimate from the kit's wires
set vt_lefs [dict create RVT R LVT L SLVT SL]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_lefs $vt]_1x_220121a.lef
}
if {$level eq "visor_fsi"} {
  read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef
}
flow_source $platform/setRC.tcl

# Bar DFFHQx4 and DFFLQx4 as well as the platform's list, because they have no scan twin and the flops
# are swapped for SDFH cells after the floorplan. Clock gates stay free for the RTL's own instances,
# since no gating is inferred here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# keep registers, their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# read the RTL, lane as a black box at the top
set include [expr {[info exists env(SYNTH_INCLUDE)] ? $env(SYNTH_INCLUDE) : "rtl"}]
set rtl_options [list -top $level -include $include -ignore_assertions]
if {$level eq "visor_fsi"} {
  lappend rtl_options -blackbox visor_lane
}
read_rtl {*}$rtl_options {*}$rtl_files

# func_a constraints
set sdc [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/${level}_func_a.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# The case analysis on the mux's gate b enable does not stop LCLKB at the gate here, so LCLKA paths
# were timed against LCLKB edges 333 ps away. Cut the gate's clock arc to match mode A.
set_disable_timing -from CLK -to GCLK [get_cells -hierarchical *u_clock_mux.u_gate_b.u_icg]

# SYNTH_LATE_DERATE replaces the constraints' late derate of 1.05, to leave layout a margin
if {[info exists env(SYNTH_LATE_DERATE)]} {
  set_timing_derate -late $env(SYNTH_LATE_DERATE)
  puts "synth: late derate $env(SYNTH_LATE_DERATE)"
}

# build, at SYNTH_EFFORT (medium unless the Makefile names another for the level)
set effort [expr {[info exists env(SYNTH_EFFORT)] ? $env(SYNTH_EFFORT) : "medium"}]
puts "synth: effort $effort"
file delete -force $out/synth_stages
synthesize -provable -effort $effort -stages $out/synth_stages

# reports
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 5 -group_path_count 5 -format full > $out/synth_paths.txt
report_checks -path_count 200 -format end > $out/synth_ends.txt

# Report paths to D pins apart, because reset nets are buffered only in layout.
set d_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin name] eq "D"} {
    lappend d_pins $pin
  }
}
report_checks -path_count 5 -to $d_pins > $out/synth_paths_data.txt
report_checks -path_count 200 -format end -to $d_pins > $out/synth_ends_data.txt
report_worst_slack -max > $out/synth_wns.txt

# count cells by Vt flavour
set flavours [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> tag]} {
    dict incr flavours $tag
  } else {
    dict incr flavours other
  }
}
set total 0
dict for {tag count} $flavours {
  incr total $count
}
set channel [open $out/synth_vt.txt w]
dict for {tag count} $flavours {
  puts $channel [format "%-6s %7d %6.1f%%" $tag $count [expr {100.0 * $count / max($total, 1)}]]
}
close $channel

# netlist and its constraints
write_netlist $out/1_synth.v

# Copy the constraints as one file, with the files that they source from their own folder inlined.
proc inline_sdc {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines [inline_sdc [file join [file dirname $path] $name]]
    } else {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}
set channel [open $out/1_synth.sdc w]
puts -nonewline $channel [inline_sdc $sdc]
close $channel
puts "synth: wrote $out/1_synth.v"
