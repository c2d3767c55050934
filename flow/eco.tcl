# Timing and design-rule ECO on a routed level

set stage_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final.odb"}]
set clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]

# Read sign-off's extracted wires of each corner, or the files that ECO_SPEF names with CORNER in their
# name, or extract them here
if {[info exists ::env(SIGNOFF_OUT)] || [info exists ::env(ECO_SPEF)]} {
  set pattern [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$::env(SIGNOFF_OUT)/parasitics/CORNER.spef"}]
  foreach {corner kit_corner} {slow SS fast FF} {
    set spef [string map [list CORNER $kit_corner] $pattern]
    if {![file exists $spef]} {
      puts "eco: no parasitics at $spef"
      exit 1
    }
    read_spef -corner $corner $spef
  }
  puts "eco: on the parasitics of $pattern in $mode"
} else {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "eco: on extracted wires in $mode"
}

# Free the static test pins while design rules are judged. The timer leaves out the slew of a net that case
# analysis holds constant, while sign-off reports it, so the scan enable tree was never repaired.
set static_ports [get_ports {scan_en test_mode}]
set static_level [expr {$mode eq "shift" ? 1 : 0}]
proc hold_static_ports {} {
  global static_ports static_level
  set_case_analysis $static_level $static_ports
}
unset_case_analysis $static_ports

# Count what is left to repair
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limit_violations [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
puts "eco: $limit_violations slew or capacitance violations"
hold_static_ports
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

# Write the result under the final name
proc write_final {} {
  global build
  write_db $build/6_final.odb
  write_def $build/6_final.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
}
# Repair setup within a margin of the clock, since sign-off's extraction read the top's worst port path
# 6 ps below this stage's, and hold only where it misses.
set setup_margin 10
if {$setup_slack * 1e12 >= $setup_margin && $hold_slack >= 0 && $limit_violations == 0} {
  puts "eco: nothing to repair"
  if {$stage_input ne "6_final.odb"} {
    write_final
  }
  exit 0
}

# Note every cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size up the drivers of the nets over a limit, with the test pins free
# A whole repair of design rules here also buffered 412 long wires that met every limit (933 buffers) to
# mend one net of the scan enable tree, and the top then missed setup once routed again. The buffers of
# the nets over a limit take the next drive of their kind, a round at a time, and a whole repair follows
# only for what that leaves.
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}
set drives {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
remove_fillers
global_route -start_incremental
unset_case_analysis $static_ports
for {set round 1} {$round <= 6} {incr round} {
  set drivers [limit_drivers]
  if {![llength $drivers]} {
    break
  }
  set sized 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^HB[1-4]xp67_(ASAP7_75t_[RLS]+)$} $master -> vt]} {
      # A hold cell has the weakest drive and no larger size, so it takes the two-drive buffer of its Vt,
      # and the hold repair below pads its ends if they then miss. Left to the whole repair, one hold cell
      # on a 43 um net, the last net over a limit, had 773 buffers put on 481 nets (R34's first build).
      set next BUFx2
    } elseif {[regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[RLS]+)$} $master -> drive vt]} {
      set next [lindex $drives [expr {[lsearch -exact $drives $drive] + 1}]]
    } else {
      puts "eco: [$inst getName] drives a net over a limit and is no buffer"
      continue
    }
    if {$next ne ""} {
      # a lane input buffer is dont-touch against repair, and keeps that mark at its new size
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${next}_$vt]
      $inst setDoNotTouch $held
      incr sized
    }
  }
  puts "eco: round $round sized up $sized of [llength $drivers] drivers of nets over a limit"
  if {!$sized} {
    break
  }
}
if {[llength [limit_drivers]]} {
  puts "eco: nets over a limit are left after sizing, repairing design rules"
  repair_design
}
hold_static_ports

# Repair setup with the test pins held, and hold where it misses
set_opt_config -close_reachable 0
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
# The repair pads only the ends that miss hold, by the margin (ECO_HOLD_MARGIN, 15 ps unless set): their
# capture clock pins take the margin as extra hold uncertainty while the repair runs with none, so ends
# that meet hold get no cell. Options that only this router has, to keep no slack in hand at ends that
# meet hold, come from the tool layer. ECO_HOLD_ENDS=all pads every end under the margin instead.
set missed_hold_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]
set hold_ends [expr {[info exists ::env(ECO_HOLD_ENDS)] ? $::env(ECO_HOLD_ENDS) : "failing"}]
if {$hold_ends ni {all failing}} {
  puts "eco: ECO_HOLD_ENDS is $hold_ends, not all or failing"
  exit 1
}
if {[sta::worst_slack_cmd min] < 0} {
  set widened {}
  if {$hold_ends eq "failing"} {
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 \
                        -endpoint_path_count 1] {
      set end [$path_end pin]
      set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "is_clock"]
      if {[llength $clock_pin] != 1} {
        puts "eco: [get_full_name $end] misses hold and has no single clock pin to widen"
        exit 1
      }
      if {[get_full_name $clock_pin] in [lmap pin $widened {get_full_name $pin}]} {
        continue
      }
      # The pin's own uncertainty replaces the clock's, whose share the slack shows with the pin's set to 0
      set slack [get_property $end slack_min]
      set_clock_uncertainty -hold 0 $clock_pin
      set clock_share [expr {[get_property $end slack_min] - $slack}]
      set_clock_uncertainty -hold [expr {$clock_share + $hold_margin}] $clock_pin
      lappend widened $clock_pin
    }
    puts "eco: [llength $widened] ends miss hold and take a margin of $hold_margin ps"
  }
  unset_dont_use $hold_delay_cells
  if {$hold_ends eq "failing"} {
    repair_timing -hold -hold_margin 0 {*}$missed_hold_options
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  set_dont_use $hold_delay_cells
  foreach clock_pin $widened {
    unset_clock_uncertainty -hold $clock_pin
  }
}
detailed_placement

# Unroute every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

# Route the changes
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/6_eco_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $build/6_eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Time the result on its own extraction
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "eco: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
unset_case_analysis $static_ports
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limit_violations [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
puts "eco: $limit_violations slew or capacitance violations left"
hold_static_ports

write_final
