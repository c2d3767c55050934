# Power grid

set stage_input 2_2_scan.odb
source flow/load.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "visor_lane"} {
  # Build rails and M5 and M6 straps, with the M6 straps as the lane's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.2
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.2
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
} else {
  # Build rails and straps up to M9, whose straps are the top's supply pins and feed points
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  # M8 and M9 carry no signal at the top, so their straps stand every 10.8 um. At 21.6 um the FIFO column
  # east of the last M9 strap dropped 4.65% through the M8 straps alone.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The deck wants 45 nm between V6 cuts and more between V8 cuts than the default arrays give.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Join the lanes' M6 supply pins to the M7 straps
  define_pdn_grid -name lanes -macro -cells visor_lane -grid_over_pg_pins
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

  # Join the lookahead macros' M4 supply bars to the M5 straps
  define_pdn_grid -name memories -macro -cells fakeram_256x128 -halo $keep_out
  add_pdn_connect -grid memories -layers {M4 M5}

  # Give the FIFO macros a denser M5 and M6 mesh of their own. Each draws 2 mW through 19 narrow M4 bars, and on
  # the core straps alone they dropped 2.4%, the worst of the top.
  define_pdn_grid -name fifos -macro -cells fakeregfile_64x64 -halo $keep_out
  add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
  add_pdn_stripe -grid fifos -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.54
  add_pdn_connect -grid fifos -layers {M4 M5}
  add_pdn_connect -grid fifos -layers {M5 M6}
  add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
