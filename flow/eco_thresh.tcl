# Reset value ECO on the routed top

set stage_input 6_final.odb
set clock_tree_built 1
source flow/corners.tcl
# ECO_SETTINGS names other settings, for the stage's failing case
source [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : "flow/visor_fsi_eco.cfg.tcl"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/visor_fsi_eco"}]
file mkdir $out
set units [$tech getDbUnitsPerMicron]

# Router steps that OpenROAD lacks come from the tool layer. Without a check of the final routing the
# stage cannot judge its layout, so it stops.
proc release_held_wires {} {}
proc restore_held_wires {} {}
proc check_final_routing {report} {
  puts "eco: FAIL no check of the final routing, which the tool layer gives"
  exit 1
}
if {[info exists ::env(PNR_ECO)]} {
  source $::env(PNR_ECO)
}

# Time every endpoint on extracted wires
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    dict set slacks [string map {\\ {}} [get_full_name $pin]] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set slacks_before [endpoint_slacks]
puts "eco: [dict size $slacks_before] endpoints timed before the change in $mode"
report_worst_slack -max
report_worst_slack -min

# Trace the reset tree through buffers and inverters, with the value that each net carries
set reset_inst [$block findInst $reset_register]
if {$reset_inst eq "NULL"} {
  puts "eco: FAIL no reset register $reset_register"
  exit 1
}
set reset_value [dict create]
set queue {}
foreach iterm [$reset_inst getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend queue [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN" ? "reset_n" : "reset"}]]
  }
}
while {[llength $queue]} {
  lassign [lindex $queue 0] net value
  set queue [lrange $queue 1 end]
  dict set reset_value [$net getName] $value
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    set next_value [expr {[string match INV* [$master getName]] == ($value eq "reset") ? "reset_n" : "reset"}]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next_value]
      }
    }
  }
}
puts "eco: reset tree of $reset_register has [dict size $reset_value] nets"

# Find the reset nets that reach a flop's next state, up to eight gates back
proc reset_nets_in_cone {net depth} {
  global reset_value
  if {[dict exists $reset_value [$net getName]]} {
    return [list [$net getName]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[reset_nets_in_cone [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# List the flops whose reset value changes
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\[(\d+)\]\$_} [string map {\\ {}} [$inst getName]] -> register bit]} {
    dict set flops_by_name $register $bit $inst
  }
}
set changes {}
foreach {register width old_value new_value} $reset_changes {
  for {set bit 0} {$bit < $width} {incr bit} {
    set old_bit [expr {($old_value >> $bit) & 1}]
    set new_bit [expr {($new_value >> $bit) & 1}]
    if {$old_bit == $new_bit} {
      continue
    }
    if {![dict exists $flops_by_name $register $bit]} {
      puts "eco: FAIL no flop for $register\[$bit\]"
      exit 1
    }
    lappend changes [list $register $bit $new_bit [dict get $flops_by_name $register $bit]]
  }
}
puts "eco: [llength $changes] flops change their reset value"

# Note every cell's master, place and status, to hold them and to see what moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Clear fill next to each flop
lassign $clear_window window_x window_y
set window_x [expr {round($window_x * $units)}]
set window_y [expr {round($window_y * $units)}]
set fill_removed {}
foreach change $changes {
  set box [[lindex $change 3] getBBox]
  set x_low [expr {[$box xMin] - $window_x}]
  set x_high [expr {[$box xMax] + $window_x}]
  set y_low [expr {[$box yMin] - $window_y}]
  set y_high [expr {[$box yMax] + $window_y}]
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set fill [$inst getBBox]
    if {[$fill xMax] > $x_low && [$fill xMin] < $x_high && [$fill yMax] > $y_low && [$fill yMin] < $y_high} {
      lappend fill_removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}
puts "eco: [llength $fill_removed] fill cells taken out next to the flops"

global_route -start_incremental

# Put a gate between each flop's next-state logic and its D pin: new D = reset ? new value : old D.
# A 0 to 1 change ORs in the reset, a 1 to 0 change ANDs in its inverse. The layout has no spare cells,
# so a metal-only change is not possible and the gates are new cells.
set added {}
set touched [dict create]
set cone_endpoints {}
foreach change $changes {
  lassign $change register bit new_bit flop
  set wanted [expr {$new_bit ? "reset" : "reset_n"}]
  set data_pin [$flop findITerm D]
  set old_net [$data_pin getNet]

  # take the reset net of that value from the flop's own cone, or else the nearest one
  set reset_net ""
  foreach name [reset_nets_in_cone $old_net 8] {
    if {[dict get $reset_value $name] eq $wanted} {
      set reset_net [$block findNet $name]
      break
    }
  }
  if {$reset_net eq ""} {
    lassign [$flop getLocation] flop_x flop_y
    set nearest ""
    dict for {name value} $reset_value {
      if {$value ne $wanted} {
        continue
      }
      foreach iterm [[$block findNet $name] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $name]
        }
      }
    }
    if {$nearest eq ""} {
      puts "eco: FAIL no net carries $wanted for $register\[$bit\]"
      exit 1
    }
    set reset_net [$block findNet [lindex $nearest 1]]
  }

  # make the gate and its output net, and place it on the flop
  set master_name [expr {$new_bit ? $set_master : $clear_master}]
  set name "eco_[string map {. _} $register]_$bit"
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_d]
  $data_pin disconnect
  $data_pin connect $new_net
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $new_net
  $gate setLocation {*}[$flop getLocation]
  $gate setPlacementStatus PLACED
  lappend added $name
  lappend cone_endpoints "[string map {\\ {}} [$flop getName]]/D"
  foreach net [list $old_net $reset_net $new_net] {
    dict set touched [$net getName] $net
  }
  puts "eco: $register\[$bit\] resets to $new_bit through $name ($master_name, B on [$reset_net getName])"
}

# Legalize the new gates with every other cell locked
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Check that no other cell moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $added} {
    continue
  }
  if {[lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts "eco: $name moved or changed"
    incr moved
  }
}
if {$moved} {
  puts "eco: FAIL $moved cells besides the new gates moved or changed"
  exit 1
}

# Route the touched nets again
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
release_held_wires
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $out/6_eco_drc.rpt -verbose 1
restore_held_wires

# Fill the gaps again
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                                      FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
set fill_added [llength [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] ECO_FILLER_*]]

# Count the violations of a router report: each is a type line with its sources and box. A report that
# is missing, or holds a line of another form, stops the stage, since it cannot be counted.
proc routing_violations {report} {
  if {![file exists $report]} {
    puts "eco: FAIL no routing report $report"
    exit 1
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  foreach line $lines {
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {![regexp {^\s*$|^\s+(srcs: |bbox = )} $line]} {
      puts "eco: FAIL cannot read the line '$line' of $report"
      exit 1
    }
  }
  return $count
}

# Check the final layout: the router's leftovers, then the rules over the whole routed and filled layout
check_placement -verbose
set antenna_count [check_antennas -report_file $out/6_eco_antenna.rpt]
set drc_count [routing_violations $out/6_eco_drc.rpt]
check_final_routing $out/6_eco_drc_final.rpt
set final_drc_count [routing_violations $out/6_eco_drc_final.rpt]
puts "eco: $antenna_count antenna violations, $drc_count routing violations left by the router,\
  $final_drc_count in the check of the final layout"

# Collect the endpoints that a touched net reaches through logic. Their paths cross a new cell or a
# rerouted wire, so they form the ECO's cone together with the changed flops.
proc fanout_endpoints {nets endpoints} {
  set reached [dict create]
  set seen [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[dict exists $endpoints [$bterm getName]]} {
        dict set reached [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[dict exists $endpoints $pin]} {
        dict set reached $pin 1
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $reached]
}

# Compare the slack of every endpoint with the start
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set slacks_after [endpoint_slacks]
report_worst_slack -max
report_worst_slack -min
set cone [dict create]
foreach pin [concat $cone_endpoints [fanout_endpoints [dict values $touched] $slacks_after]] {
  dict set cone $pin 1
}
puts "eco: [dict size $cone] endpoints in the cone of the touched nets"
set worst_change {setup 0.0 hold 0.0}
set cone_change {setup 0.0 hold 0.0}
set cone_rows {}
dict for {pin slacks} $slacks_after {
  if {![dict exists $slacks_before $pin]} {
    continue
  }
  foreach check {setup hold} after_slack $slacks {
    set before_slack [lindex [dict get $slacks_before $pin] [expr {$check eq "hold"}]]
    if {![string is double -strict $after_slack] || ![string is double -strict $before_slack]
        || abs($after_slack) > 1e6 || abs($before_slack) > 1e6} {
      continue
    }
    set change [expr {$after_slack - $before_slack}]
    if {$pin in $cone_endpoints} {
      lappend cone_rows [format "  %-44s %-5s %9.1f %9.1f %+7.1f" $pin $check $before_slack $after_slack $change]
    }
    set totals [expr {[dict exists $cone $pin] ? "cone_change" : "worst_change"}]
    if {abs($change) > abs([dict get [set $totals] $check])} {
      dict set $totals $check $change
      dict set $totals "$check endpoint" $pin
    }
  }
}

# Write the change report
set report [open $out/eco_changes.rpt w]
puts $report "Reset value ECO of [join [lmap {register width old new} $reset_changes {format "%s %d to %d" $register $old $new}] {, }]"
puts $report "mode $mode, slack in ps on extracted wires, the worse of the slow and fast corners"
puts $report ""
puts $report "cells added: [llength $added]"
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-32s %-20s at %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts $report "cells changed, moved or removed, fill aside: 0 (new cells, since the layout has no spare cells for a metal-only change)"
puts $report "fill cells removed: [llength $fill_removed], added: $fill_added"
puts $report "nets routed again: [dict size $touched]"
puts $report "routing violations: $drc_count left by the router, $final_drc_count in the final layout; antenna violations: $antenna_count"
puts $report ""
puts $report "changed flops:"
puts $report [join [lsort $cone_rows] "\n"]
puts $report "endpoints in the cone, the changed flops and the fan-out of the touched nets: [dict size $cone]"
foreach {label totals} {inside cone_change outside worst_change} {
  foreach check {setup hold} {
    set endpoint [expr {[dict exists [set $totals] "$check endpoint"] ? [dict get [set $totals] "$check endpoint"] : "none"}]
    puts $report [format "largest %s slack change %s the cone: %+.1f ps at %s" $check $label [dict get [set $totals] $check] $endpoint]
  }
}
close $report
puts [exec cat $out/eco_changes.rpt]
set channel [open $out/eco_cone.txt w]
puts $channel [join [lsort [dict keys $cone]] "\n"]
close $channel

# Write the database, DEF and netlist, or only a database to look into when the change has violations
if {$antenna_count || $drc_count || $final_drc_count} {
  write_db $out/6_eco_failed.odb
  puts "eco: FAIL the routed change has violations, see $out/6_eco_failed.odb"
  exit 1
}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v
