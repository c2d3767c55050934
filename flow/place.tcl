# Placement and scan stitching

set stage_input 2_floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the inputs that reach only the lanes, which buffer_ports leaves out. Each buffer drives its wire
# over the lanes on M7, where no repeater can stand, so it is sized for the whole wire and repair leaves
# the net alone. Repeaters added there would all pile up in the north strip.
set lane_input_buffers {}
foreach port [get_ports -quiet $lane_fed_inputs] {
  set name [get_full_name $port]
  # Keep brackets out of the new names, since the timer then fails to match them to the extracted wires
  set plain [string map {[ _ ] _} $name]
  set buffer [insert_buffer -buffer_cell $lane_input_buffer -net [get_nets $name] -buffer_name ${plain}_buffer \
                -net_name ${plain}_buffered]
  set wire [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set_dont_touch $buffer
  set_dont_touch $wire
  set_net_routing -layers M7 $wire
  lappend lane_input_buffers [$block findBTerm $name] [sta::sta_to_db_inst $buffer]
}

# Hold each lane input buffer under its port while the cells are placed. Left free, the placer pulled
# it toward the far lanes, its repair then buffered the port's net to that place, and those buffers
# stayed as a detour once the buffer went back under the port.
set top_row [expr {[[$block getCoreArea] yMax] - round(0.27 * $dbu)}]
foreach {bterm inst} $lane_input_buffers {
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $top_row
  $inst setPlacementStatus FIRM
}

# Keep the top's logic out of the strip over the lanes while it is placed. Its wires to the east can
# leave the strip only through the gap between lane 0 and the top edge, which the router could not
# close at the strip's east end. The lane input buffers stand there on their own.
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $lane_masters} {
    set box [$inst getBBox]
    set lane_top [expr {max($lane_top, [$box yMax])}]
    set lane_east [$box xMax]
  }
}
if {$lane_top > 0} {
  set core [$block getCoreArea]
  set strip [odb::dbBlockage_create $block [$core xMin] $lane_top $lane_east [$core yMax]]
  $strip setSoft
}

# Hold each FEC output register, and any cell between it and its port, under the port while the cells are
# placed. The path to the port has only the port budget (424 ps at 1,100 MHz), while the path from the
# FIFO macro into the register has a whole FCLK cycle. Left free, the placer put channel 3's registers
# midway to its macros, up to 145 um from their ports, and repair at global routing then added 6,800
# buffers and overflowed the north-east corner. The registers are packed westward in rows below the
# north edge, over the lookahead macros' keep-out and clear of the FIFO column.
set output_cells {}
if {[info exists fec_output_ports] && [llength [get_ports -quiet $fec_output_ports]]} {
  set core [$block getCoreArea]
  set fifo_west [$core xMax]
  set memory_top [$core yMin]
  set blocks_east [$core xMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
      set fifo_west [expr {min($fifo_west, [$box xMin])}]
    } elseif {$master eq "fakeram_256x128"} {
      set memory_top [expr {max($memory_top, [$box yMax])}]
    } elseif {$master in $lane_masters} {
      set blocks_east [expr {max($blocks_east, [$box xMax])}]
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set strip_west [expr {$blocks_east + round(1.08 * $dbu)}]
  set strip_east [expr {$fifo_west - round(1.08 * $dbu)}]
  set strip_bottom [expr {$memory_top + round(1.08 * $dbu)}]
  set row_count [expr {([$core yMax] - $strip_bottom) / $row_height}]
  puts [format "place: FEC output registers between x %.2f and %.2f um, %d rows down from the north edge" \
    [expr {double($strip_west) / $dbu}] [expr {double($strip_east) / $dbu}] $row_count]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # Collect each port's register and the cells between
  set wanted {}
  foreach port [get_ports $fec_output_ports] {
    set registers [get_fanin -to $port -flat -only_cells -startpoints_only]
    if {[llength $registers] != 1} {
      puts "place: [get_full_name $port] is driven by [llength $registers] registers, not one"
      exit 1
    }
    set cells {}
    foreach cell [get_fanin -to $port -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        lappend cells $inst
      }
    }
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    lappend wanted [list [expr {([$box xMin] + [$box xMax]) / 2}] $cells]
  }

  # Pack the cells westward, row by row from the north edge, nearest their ports
  set row_west [lrepeat $row_count $strip_east]
  foreach entry [lsort -integer -decreasing -index 0 $wanted] {
    lassign $entry port_x cells
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set placed 0
      for {set row 0} {$row < $row_count && !$placed} {incr row} {
        set x [expr {min($port_x, [lindex $row_west $row] - $width)}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        if {min($port_x, $strip_east) - $x > round(20 * $dbu) || $x < $strip_west} {
          continue
        }
        set y [expr {[$core yMax] - ($row + 1) * $row_height}]
        $inst setLocation $x $y
        $inst setOrient [dict get $row_orient $y]
        $inst setPlacementStatus FIRM
        lset row_west $row $x
        lappend output_cells $inst
        set placed 1
      }
      if {!$placed} {
        puts "place: no room under its port for [$inst getName]"
        exit 1
      }
    }
  }
  puts "place: [llength $output_cells] FEC output cells held under their ports in $row_count rows"
}

# Place for timing
# The scan enable stays out of the placer's buffering, which treated it as a timed net and built it as
# chains at a fanout of about 10 (447 buffers, 47.8 um2). It is static in every mode, so the repair of
# slew and load below builds its tree alone (188 buffers, 18.0 um2 on the same floorplan).
set static_nets [get_nets -quiet -of_objects [get_ports -quiet $static_enable_ports]]
if {[llength $static_nets]} {
  set_dont_touch $static_nets
}
global_placement -timing_driven -density $place_density
if {[llength $static_nets]} {
  unset_dont_touch $static_nets
}
foreach {bterm inst} $lane_input_buffers {
  $inst setPlacementStatus PLACED
}
foreach inst $output_cells {
  $inst setPlacementStatus PLACED
}

# Give an object's name as the timer writes it
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Find the centre of a placed instance or of a port's pin, in microns
proc centre {object} {
  global dbu
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Sort the scan flops by clock domain, the clocks that reach them in operation
set domain_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domain_of [get_full_name $cell] [get_name $clock]
  }
}
set band_index [expr {$scan_band_axis eq "x" ? 0 : 1}]
set along_index [expr {1 - $band_index}]
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clocks [lsort -unique [dict get $domain_of [plain_name $inst]]]
    dict lappend domains $clocks [list {*}[centre $inst] $inst]
    incr flop_count
  }
}

# Cut the flops into even chains. The domains follow each other, largest first and each sorted across
# the bands, so a chain holds one domain, or the end of one and the start of the next. The smallest
# domain thus ends on the last port, which the constraints rely on.
set domain_list [lsort -integer -decreasing -index 0 [lmap {clocks flops} $domains {list [llength $flops] $clocks $flops}]]
set queue {}
foreach entry $domain_list {
  lassign $entry size clocks flops
  foreach flop [lsort -real -index $band_index $flops] {
    lappend queue [list {*}$flop $clocks]
  }
}
set per_chain [expr {int(ceil($flop_count / double($scan_chains)))}]
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend chains [lrange $queue [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
}

# Give the chains their ports in order of place along the bands
set ports {}
for {set bit $scan_first_port} {$bit < $scan_first_port + $scan_chains} {incr bit} {
  set scan_in [$block findBTerm scan_in\[$bit\]]
  lappend ports [list [lindex [centre $scan_in] $band_index] $scan_in [$block findBTerm scan_out\[$bit\]]]
}
set ports [lmap port [lsort -real -index 0 $ports] {lrange $port 1 2}]
set last_port [lindex $ports end 1]
if {[llength $domain_list] > 1 && [plain_name $last_port] ne "scan_out\[[expr {$scan_first_port + $scan_chains - 1}]\]"} {
  puts "scan: the smallest domain ends on [plain_name $last_port], not on the last port"
  exit 1
}

# Stitch each chain a domain at a time: out from the chain ports along one half of the domain's band and
# back along the other, so that both ends lie near the ports. SDFH has only QN, so each flop inverts the
# chain. Where the chain passes to another domain, whose clock branch leaves another mux, a lock-up latch
# on the upstream branch holds the data until that clock falls, so that shift hold does not rest on the
# skew between the branches.
set lockups 0
foreach chain $chains port $ports {
  lassign $port scan_in scan_out
  set runs {}
  foreach flop $chain {
    set clocks [lindex $flop 3]
    if {[llength $runs] && [lindex $runs end 0] eq $clocks} {
      lset runs end 1 [concat [lindex $runs end 1] [list $flop]]
    } else {
      lappend runs [list $clocks [list $flop]]
    }
  }

  set bit [string range [plain_name $scan_in] 8 end-1]
  set net [$scan_in getNet]
  set upstream ""
  foreach run $runs {
    lassign $run clocks band
    if {$upstream ne ""} {
      set name scan_lockup_${bit}_$lockups
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$upstream findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$upstream getLocation]
      $latch setPlacementStatus PLACED
      puts "scan: chain [plain_name $scan_in] passes to [join $clocks {, }] through $name after [plain_name $upstream]"
      incr lockups
    }
    set half [expr {[llength $band] / 2}]
    set outward [lrange $band 0 [expr {$half - 1}]]
    set inward [lrange $band $half end]
    set ordered [concat [lsort -real -index $along_index -$scan_outward $outward] \
                        [lsort -real -index $along_index -$scan_inward $inward]]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      set upstream $inst
    }
  }

  # Let the last flop drive the port's output buffer in place of the tie-off
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    $scan_out connect $net
  }
  set counts [lmap run $runs {format "%d on %s" [llength [lindex $run 1]] [join [lindex $run 0] {, }]}]
  puts "scan: chain [plain_name $scan_in] has [llength $chain] flops, [join $counts {, then }]"
}
if {$lockups} {
  global_connect
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

# Buffer the ports
# The FEC outputs go without. The inverter behind each FEC output register stands under its port and drives
# it alone, so a port buffer added only a stage and 41 um2 (R25).
estimate_parasitics -placement
set unbuffered_nets [get_nets -quiet -of_objects [get_ports -quiet $unbuffered_outputs]]
if {[llength $unbuffered_nets]} {
  set_dont_touch $unbuffered_nets
}
buffer_ports -inputs -outputs
if {[llength $unbuffered_nets]} {
  unset_dont_touch $unbuffered_nets
}

# Keep the buffers of the named inputs, which timing repair would strip again
foreach port [get_ports -quiet $held_port_buffers] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set_dont_touch [get_cells -of_objects $pin]
  }
}

# Repair slew, load and fanout, scan_en and test_mode included, and legalize
repair_design -case_ports
detailed_placement
check_placement

# Stop on an untimed endpoint, an unclocked register or a supply pin left open. The timer also lists
# ends that a set_max_delay alone times, and inputs of the lane views that have arcs to a clock pin held
# by case analysis, so a listed end counts only where no path to it is timed, and a listed clock pin
# only where no constant holds it.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $build/3_place_checks.rpt
set channel [open $build/3_place_checks.rpt]
set findings {}
set heading ""
foreach line [split [read $channel] \n] {
  if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> heading]} {
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  if {[string match "unconstrained endpoint*" $heading]} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    sta::redirect_string_begin
    if {[llength $pins]} {
      report_checks -to $pins -format end
    }
    if {[regexp {\((MET|VIOLATED)\)} [sta::redirect_string_end]]} {
      continue
    }
  } elseif {[string match "unclocked register*" $heading] && [sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
    continue
  }
  lappend findings "$heading: $name"
}
close $channel
puts "place: [llength $findings] untimed ends or unclocked pins"

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}

# Keep the paths out of a block that has no timing view yet
set views_missing 0
foreach view $block_timing {
  if {![file exists $view]} {
    incr views_missing
  }
}
if {$views_missing && [llength $findings]} {
  puts "place: [llength $findings] untimed endpoints kept, as $views_missing block timing views are missing"
  set findings {}
}
if {[llength $findings] || $open_supplies} {
  foreach finding [lrange $findings 0 9] {
    puts "place:   $finding"
  }
  puts "place: constraint gaps in 3_place_checks.rpt, $open_supplies supply pins open"
  exit 1
}

# Report timing at the slow corner, with derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $build/3_place_timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build/3_place_ends.rpt
report_worst_slack -max
report_tns
report_design_area

# Judge congestion by a trial global route that changes nothing
set routable [check_routability -allow_congestion -report_file $build/3_place_congestion.rpt]
puts "place: [expr {$routable ? "routes clean" : "congested, see 3_place_congestion.rpt"}]"

write_db $build/3_1_place.odb
