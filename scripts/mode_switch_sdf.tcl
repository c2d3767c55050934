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
report_parasitic_annotation

# Drive the inputs as the constraints do, without their case analysis, so that
# the paths of both line clocks get their delays.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lclka lclkb fclk sclk}]
set_load 4 [all_outputs]

# Write the delays
write_sdf -no_timestamp -no_version $::env(SDF)
puts "mode_switch_sdf: wrote $::env(SDF)"
