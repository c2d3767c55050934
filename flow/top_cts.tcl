# Top clock tree

set stage_input 3_place.odb
source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the clock mux to the spine at mid-height
# The raw clocks climb the spine from the south-edge ports, and the lanes take them at the middle of
# their east edges. A mux halfway up the stack is about as far from the top's registers as the lane pins
# are from it, so the branches into the lanes and into the top's tree start from one point.
set lane_master [[ord::get_db] findMaster visor_lane]
set lane_clock_pin [[$lane_master findMTerm lclka] getBBox]
set pin_heights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "visor_lane"} {
    lappend pin_heights [expr {[lindex [$inst getLocation] 1] + ([$lane_clock_pin yMin] + [$lane_clock_pin yMax]) / 2}]
    set spine_west [expr {[lindex [$inst getLocation] 0] + [$lane_master getWidth]}]
  }
}
set mux_y [expr {round([tcl::mathop::+ {*}$pin_heights] / [llength $pin_heights])}]
set mux_x [expr {$spine_west + round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    $inst setLocation $mux_x $mux_y
  }
}
detailed_placement
puts [format "cts: clock mux at %.2f %.2f um" [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]

# Estimate clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5

# Let every clock through the muxes while the tree is built
# The constraints of mode A hold gate b, test_mode and the lanes' lclkb and sclk pins at 0. Built so, the
# LCLKB branches into the lanes came out as a chain of 12 buffers, with the lanes' registers 140 ps
# behind the top's in mode B, and in shift sclk reached lane 0 77 ps after lane 3 and the FCLK registers
# 40 ps before the line registers.
unset_case_analysis [get_pins {u_clock_mux.u_gate_b.u_icg/ENA u_lane*/lclkb u_lane*/sclk}]
unset_case_analysis [get_ports test_mode]
create_clock -name SCLK -period 5000 [get_ports sclk]

# Give each memory clock gate a four-drive cell
# Each memory macro takes its clock through a gate of its own. A two-drive gate took about 93 ps at SS into
# the macro's clock pin, and the builder then put a buffer behind it and made the rest of the top's tree
# later to match, by 43 ps on LCLKA, which took the skew through both levels to 105.5 ps. Synthesis keeps
# the two-drive cell, since the gate's drive matters only to the tree.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set memory_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_R" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
      $inst swapMaster $strong_gate
      incr memory_gates
      break
    }
  }
}
puts "cts: $memory_gates memory clock gates take ICGx4_ASAP7_75t_R"
detailed_placement

# Build the trees
# The macros' clock pins stay on the tree. This builder balances them with the registers (their arrival
# lies within that of the registers' pins), whereas hanging them on the nearest register leaf after the
# tree left the FIFO write clocks on far leaves, 200 ps late.
set tree_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$tree_options
report_cts

# Hang each scan lock-up latch on the leaf of the flop before it
# The builder gives such a latch a leaf buffer of its own, and its early arrival set the skew of both
# line clocks. On the upstream flop's leaf the latch keeps that flop's branch, as a lock-up latch must.
set latches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]
foreach name $latches {
  set latch [$block findInst $name]
  set driver [[[$latch findITerm D] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    puts "cts: no flop drives [$latch getName]"
    exit 1
  }
  set upstream [$driver getInst]
  set leaf [[$upstream findITerm CLK] getNet]
  set own_leaf [[$latch findITerm CLK] getNet]
  if {$own_leaf eq $leaf} {
    continue
  }
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect $leaf
  set buffer [[$own_leaf getFirstOutput] getInst]
  if {[llength [$own_leaf getITerms]] == 1 && [regexp {^BUF} [[$buffer getMaster] getName]]} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own_leaf
  }
  puts "cts: [$latch getName] moved to [$leaf getName], the leaf of [$upstream getName]"
}

# Move the drivers of the channel clock pins to their channel's south end
# flow/visor_fsi.cfg.tcl says why. The channel lies between the pin's macro and the other macro of its pair.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach pin_name $channel_clock_pins {
  regexp {^(.*)/([^/]+)$} $pin_name -> macro_name term
  set macro [$block findInst $macro_name]
  set partner [$block findInst [string map {_low. _high. _high. _low.} $macro_name]]
  if {$macro eq "NULL" || $partner eq "NULL" || $partner eq $macro} {
    puts "cts: no macro pair for $pin_name"
    exit 1
  }
  set net [[$macro findITerm $term] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2
      || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts "cts: $pin_name is not the only load of a buffer"
    exit 1
  }
  set buffer [$driver getInst]
  set a [$macro getBBox]
  set b [$partner getBBox]
  set west [expr {min([$a xMax], [$b xMax])}]
  set east [expr {max([$a xMin], [$b xMin])}]
  set south [expr {min([$a yMin], [$b yMin])}]
  set x [expr {($west + $east - [[$buffer getMaster] getWidth]) / 2}]
  $buffer setLocation $x [expr {$south - $row_height}]
  puts [format "cts: %s driven from %.2f %.2f um by %s, below the channel %.2f to %.2f um" $pin_name \
    [expr {$x / double($dbu)}] [expr {($south - $row_height) / double($dbu)}] [$buffer getName] \
    [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}
if {[llength $channel_clock_pins]} {
  detailed_placement
  foreach pin_name $channel_clock_pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> macro_name term
    set buffer [[[[[$block findInst $macro_name] findITerm $term] getNet] getFirstOutput] getInst]
    lassign [$buffer getLocation] x y
    puts [format "cts: %s legalized at %.2f %.2f um" [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Time the ports again from the built tree
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
estimate_parasitics -placement

puts "cts: after the tree"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair slew and load, then setup at SS and hold at FF
# Hold into the macros (50 ps at every corner) is met by delay cells at their inputs.
repair_design
# Keep what setup repair closes where an end stays out of its reach. Without this a single port path into a
# lane that it could not close (scan_in[3] into lane 0) had the repair take back every change.
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 10
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 15
set_dont_use $hold_delay_cells
detailed_placement
check_placement

# Report the tree and timing
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup -corner slow
report_clock_latency -corner slow
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $build/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $build/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_limits.rpt
report_design_area

write_db $build/4_1_cts.odb
