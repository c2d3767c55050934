# Hold endpoints and repair cells by class

# LAYOUT_DB names a top stage, for example build/visor_fsi/4_cts.odb. With GLOBAL_ROUTE=1 the stage is
# routed globally as the routing stage does and timed on those wires, else on placement estimates. With
# CORNERS=fast only the fast corner is loaded, as sign-off times hold.
set stage_input [file tail $::env(LAYOUT_DB)]
set ::env(BUILD_DIR) [file dirname $::env(LAYOUT_DB)]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 15}]
set clock_tree_built 1
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "fast"} {
  set ::env(CORNER) FF
  source flow/load.tcl
  set hold_corner [lindex [sta::corners] 0]
  set ::clock_tree_built 1
  read_sdc constraints/${level}_[expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_a"}].sdc
} else {
  source flow/corners.tcl
  set hold_corner [sta::find_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]]
}
set block [ord::get_db_block]

if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  foreach {layer adjustment} {M2 0.1 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  puts "hold_classes: timed on global routes"
  if {[info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 5
    puts "hold_classes: after the routing stage's setup repair"
  }
} else {
  estimate_parasitics -placement
  puts "hold_classes: timed on placement estimates"
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 60 -format end -digits 1

# Sort a pin by what it is: a lane pin, a macro pin, a port, or a register's pin by its unit
proc pin_class {pin} {
  global fec_registers
  set name [get_full_name $pin]
  if {[sta::object_type $pin] eq "Port" || [get_cells -quiet -of_objects $pin] eq ""} {
    return [expr {[string match fec_* $name] ? "port fec" : "port"}]
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {$master eq "visor_lane"} {
    return lane
  }
  if {[string match fake* $master]} {
    return macro
  }
  if {$port eq "SI"} {
    return scan_in
  }
  if {[dict exists $fec_registers $name]} {
    return fec_register
  }
  if {[regexp {sync|\.stage} $name]} {
    return synchronizer
  }
  foreach {unit pattern} {mode_ctrl u_mode_ctrl.* clock_mux u_clock_mux.* sequencer u_sequencer.* cfg_parser u_cfg_parser.*
                          deframer u_channel*.u_deframer.* fifo u_channel*.u_fifo.* channel u_channel*
                          scan_lockup scan_lockup_*} {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return other
}

# Find the FEC output registers, those that drive an output port through buffers alone
set fec_registers [dict create]
foreach port [get_ports fec_*] {
  foreach register [get_fanin -to $port -flat -only_cells -startpoints_only] {
    dict set fec_registers [get_full_name $register] 1
  }
}

# Class each hold endpoint under the margin by its end and its start
set path_ends [find_timing_paths -path_delay min -corner $hold_corner -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1]
set classes [dict create]
foreach path_end $path_ends {
  set start [$path_end startpoint]
  set end [$path_end pin]
  set class "[pin_class $start] -> [pin_class $end]"
  set slack [expr {[$path_end slack] * 1e12}]
  if {[dict exists $classes $class]} {
    lassign [dict get $classes $class] count worst worst_end
    incr count
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    dict set classes $class [list $count $worst $worst_end]
  } else {
    dict set classes $class [list 1 $slack $end]
  }
}

# Read the launch and capture clock arrivals of each class's worst path from its report
proc clock_arrivals {end} {
  global hold_corner
  sta::redirect_string_begin
  report_checks -path_delay min -corner $hold_corner -to $end -format full_clock_expanded -digits 1
  set report [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $report \n] {
    if {[regexp {^\s+[-0-9.]+\s+([-0-9.]+) [\^v] \S+/(CLK|clk|lclka|lclkb|sclk|rclk|wclk) } $line -> time]} {
      lappend arrivals $time
    }
  }
  return [lrange [concat $arrivals - -] 0 1]
}
puts [format "hold_classes: %d endpoints under %s ps of hold slack" [llength $path_ends] $margin]
puts [format "%-36s %6s %9s %9s %9s  %s" class ends "worst ps" "launch" "capture" "worst end"]
foreach entry [lsort -integer -decreasing -index 1 [lmap {class figures} $classes {list $class {*}$figures}]] {
  lassign $entry class count worst worst_end
  lassign [clock_arrivals $worst_end] launch capture
  puts [format "%-36s %6d %9.1f %9s %9s  %s" $class $count $worst $launch $capture [get_full_name $worst_end]]
}

# Class the repair cells already in the layout by the registers, macros, lane pins and ports that start
# and end the paths through them
proc root_driver {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  set inst [$driver getInst]
  if {$depth < 60 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![regexp {^_[0-9]+_$} [$inst getName]]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [root_driver [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return "[$inst getName] [[$inst getMaster] getName]"
}
foreach prefix {hold rebuffer} {
  set counts [dict create]
  set roots [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict incr roots [root_driver [$iterm getNet] 0]
      }
    }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [get_pins $name/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isOutputSignal]} {
        set output [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    set starts [lsort -unique [lmap pin [get_fanin -to $input -flat -startpoints_only] {pin_class $pin}]]
    set ends [lsort -unique [lmap pin [get_fanout -from $output -flat -endpoints_only] {pin_class $pin}]]
    set start_kind [expr {[llength $starts] == 0 ? "none" : [llength $starts] > 2 ? "mixed" : [join $starts +]}]
    set end_kind [expr {[llength $ends] == 0 ? "none" : [llength $ends] > 2 ? "mixed" : [join $ends +]}]
    dict incr counts "$start_kind -> $end_kind"
    incr total
  }
  puts "hold_classes: $total $prefix cells by the starts and ends of their paths"
  foreach {kind count} [lsort -stride 2 -integer -decreasing -index 1 $counts] {
    puts [format "  %-44s %6d" $kind $count]
  }
  puts "hold_classes: the 25 root drivers with the most $prefix cells, of [dict size $roots]"
  foreach {root count} [lrange [lsort -stride 2 -integer -decreasing -index 1 $roots] 0 49] {
    puts [format "  %-60s %6d" $root $count]
  }
}
