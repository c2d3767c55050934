# Macro clock nets routed again

set stage_input 6_1_fill.odb
set clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macro clock nets that the router took the long way
# M6 over each FIFO pair is full with the FIFO's own nets, which reach the pins in the pair's inner
# channel. A clock net there keeps the tree's double-spacing rule and can find no free pair of tracks,
# so the router went round the lookahead column or the pair. A net counts as a detour when its wire is
# longer than twice its driver's distance to the pin and 20 um more.
proc clock_pin_nets {} {
  global block dbu macro_masters
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
      lappend nets [list $net "[$inst getName]/[[$iterm getMTerm] getName]" $distance $length]
    }
  }
  return $nets
}

set detours {}
foreach entry [clock_pin_nets] {
  lassign $entry net pin distance length
  set detour [expr {$length == 0.0 || $length > 2 * $distance + 20.0}]
  puts [format "clock_pins: %s on %s, %.1f um from its driver, %.1f um of wire%s" $pin [$net getName] \
    $distance $length [expr {$detour ? ", a detour" : ""}]]
  if {$detour} {
    lappend detours $net
  }
}
puts "clock_pins: [llength $detours] detours"

# Route each detour again with the kit's spacing
if {[llength $detours]} {
  remove_fillers
  global_route -start_incremental
  foreach net $detours {
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/6_clock_pins_drc.rpt -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
}

# Stop if a macro clock net still goes round
set left 0
foreach entry [clock_pin_nets] {
  lassign $entry net pin distance length
  if {$net in $detours} {
    puts [format "clock_pins: %s routed again, %.1f um of wire" $pin $length]
  }
  if {$length == 0.0 || $length > 2 * $distance + 20.0} {
    puts [format "clock_pins: FAIL %s still has %.1f um of wire for %.1f um" $pin $length $distance]
    incr left
  }
}
if {$left} {
  exit 1
}
write_db $build/6_2_clock_pins.odb
write_def $build/6_2_clock_pins.def
