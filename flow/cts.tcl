# Clock tree

set stage_input 3_place.odb
source flow/corners.tcl
set block [ord::get_db_block]

# Estimate clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5

# Build the tree below the clock mux
# The mux flops and both clock gates of the mux sit at the middle of the east edge with the clock
# ports, so the tree starts there. LVT buffers keep insertion well under the 600 ps that the lane
# shares with the top's trunk. Options that only this router has come from the tool layer.
set tree_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$tree_options
report_cts

# Time the ports again from the built tree
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
estimate_parasitics -placement

puts "cts: after the tree"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repair slew and load on the tree's fanout, then setup at SS and hold at FF
# The hold margin covers the few picoseconds that flat timing through the top reads worse than the
# lane alone.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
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

# Report the scan enable tree, level by level
set level_nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
while {[llength $level_nets]} {
  set next_nets {}
  set widest 0
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^BUF|^INV} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "cts: scan_en level $depth, [llength $level_nets] nets, fanout up to $widest"
  set level_nets $next_nets
  incr depth
}

write_db $build/4_cts.odb
