# Delays of both routed levels for the mode switch simulation

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner $::env(CORNER)

# Read the cells and macros of the corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach master {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Link both levels and read their parasitics
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design visor_fsi
read_spef $::env(TOP_SPEF)
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}
# Count the drivers without parasitics, leaving out those that have no net or no load, such as an
# adder's unused carry output, which have no wire to extract and no path through them
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set bare 0
set loose 0
foreach {line pin} [regexp -all -inline {(?n)^ (\S+)$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net]])} {
    incr bare
  } else {
    incr loose
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] ||
    $bare + $loose != $unannotated + $partial} {
  puts "mode_switch_sdf: cannot read the parasitic annotation report"
  exit 1
}
puts "mode_switch_sdf: $bare drivers with a load lack parasitics, $loose without a load left out"

# Drive the inputs as the constraints do, without their case analysis, so that
# the paths of both line clocks get their delays.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lclka lclkb fclk sclk}]
set_load 4 [all_outputs]

# Write the delays
write_sdf -no_timestamp -no_version $::env(SDF)
puts "mode_switch_sdf: wrote $::env(SDF)"
