# Floorplan

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round a length to a grid
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Put the ports of one bus on an edge in bit order, one pitch apart from the given start.
proc place_bus {ports layer edge start pitch} {
  global die_width die_height
  set position $start
  foreach port $ports {
    switch $edge {
      top    { set location [list $position $die_height] }
      bottom { set location [list $position 0] }
      left   { set location [list 0 $position] }
      right  { set location [list $die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# List the ports that match the patterns
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# List the ports of a bus, lowest bit first
proc bus_bits {name} {
  lsort -dictionary [port_names $name*]
}

if {$level eq "visor_lane"} {
  # Size the lane: a fixed height, and the width that holds the cells at the planned utilization once
  # the scan swap, taps and placement buffers have grown them
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_height [expr {$core_rows * 0.27}]
  set sites [expr {int(ceil($cell_area * $placed_growth / $utilization / $core_height / 0.054))}]
  set die_width [expr {$sites * 0.054 + [lindex $core_margin 2] + [lindex $core_margin 3]}]
  set die_height [expr {$core_height + [lindex $core_margin 0] + [lindex $core_margin 1]}]

  # Centre the sample pins, which span bus bits 48 to 513
  set sample_pin_start [expr {round(($die_width / 2 - 280.5 * $pin_pitch) / $pin_pitch) * $pin_pitch + 0.012}]
  puts [format "floorplan: lane %.3f x %.3f um, %.1f um2 of cells, core %.1f um2" $die_width $die_height $cell_area \
          [expr {$sites * 0.054 * $core_height}]]

  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list [lindex $core_margin 2] [lindex $core_margin 0] \
                     [expr {$die_width - [lindex $core_margin 3]}] [expr {$die_height - [lindex $core_margin 1]}]]
  source $platform/openRoad/make_tracks.tcl

  # Place the sample inputs on the north edge, each under the front-end pin that feeds it. Bit 32s + j of a lane
  # stands under bus bit 128s + 48 + j, halfway between the bits of lanes 1 and 2, so that no lane's
  # wire jogs by more than 48 pitches.
  set sample_bits [bus_bits s_smp_data]
  for {set symbol 0} {$symbol < 4} {incr symbol} {
    set start [expr {$sample_pin_start + (128 * $symbol + 48) * $pin_pitch}]
    place_bus [lrange $sample_bits [expr {32 * $symbol}] [expr {32 * $symbol + 31}]] M5 top $start $pin_pitch
  }
  place_bus {s_smp_valid s_smp_ctrl} M5 top [expr {$sample_pin_start + 512 * $pin_pitch}] $pin_pitch

  # Place the forward bus, clocks and links on the east edge, north to south
  foreach {group region} $east_regions {
    set_io_pin_constraint -region right:[join $region -] -pin_names [port_names $east_groups($group)] -group -order
  }
  place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
} else {
  # Size the top from its parts. The lane stack and its strips set the height, unless the parts in a row
  # across the die (lane, least spine, lookahead block, FIFO column) need more than 1.5 times that in width.
  set db [ord::get_db]
  set lane_master [$db findMaster visor_lane]
  set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
  set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
  set ram [$db findMaster fakeram_256x128]
  set ram_width [expr {double([$ram getWidth]) / $dbu}]
  set ram_height [expr {double([$ram getHeight]) / $dbu}]
  set regfile [$db findMaster fakeregfile_64x64]
  set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
  set regfile_height [expr {double([$regfile getHeight]) / $dbu}]

  set lane_step [snap_up [expr {$lane_height + $lane_channel}] $grid]
  set lane_bottom [snap_up [expr {$core_margin + $south_strip}] $grid]
  set stack_top [expr {$lane_bottom + 3 * $lane_step + $lane_height + $north_strip}]
  set block_width [expr {4 * $ram_width + 2 * $deframer_channel + $back_gap}]
  set fifo_width [expr {$back_gap + 2 * $regfile_width + $fifo_channel}]
  # Allow one grid step for the snap of each of the six macro columns
  set row_width [expr {$lane_x + $lane_width + $spine_least + $block_width + $fifo_width + $core_margin + 6 * $grid}]
  set die_height [expr {max($stack_top + $core_margin, $row_width / $aspect)}]
  set core_top [expr {$core_margin + [snap_up [expr {$die_height - 2 * $core_margin}] 0.27]}]
  set die_height [expr {$core_top + $core_margin}]
  set die_width [expr {$core_margin * 2 + [snap_up [expr {$aspect * $die_height - 2 * $core_margin}] 0.054]}]
  set core_right [expr {$die_width - $core_margin}]

  # Set the FIFO macros in the north-east corner, two abreast and one subcarrier a row with subcarrier 0
  # north. The two of a subcarrier face each other across their channel, and the high one stands at the
  # core's east edge.
  set fifo_high_x [snap_down [expr {$core_right - $regfile_width}] $grid]
  set fifo_low_x [snap_down [expr {$fifo_high_x - $fifo_channel - $regfile_width}] $grid]
  set regfile_origins {}
  for {set k 0} {$k < 4} {incr k} {
    set y [snap_down [expr {$core_top - $keep_out - $regfile_height - $k * ($regfile_height + $keep_out)}] $grid]
    dict set regfile_origins $k low [list $fifo_low_x $y]
    dict set regfile_origins $k high [list $fifo_high_x $y]
  }
  set regfile_orientations {low MY high R0}

  # Set the lookahead pairs west of them, back to back with the FIFO column and with each other:
  # subcarriers 0 and 1 beside lanes 0 and 1, 2 and 3 beside lanes 2 and 3
  set ram_origins {}
  set east [expr {$fifo_low_x - $back_gap}]
  foreach column {1 0} {
    set odd_x [snap_down [expr {$east - $ram_width}] $grid]
    set even_x [snap_down [expr {$odd_x - $deframer_channel - $ram_width}] $grid]
    foreach {k half} [list $column north [expr {$column + 2}] south] {
      set pair_bottom [expr {$half eq "north" ? $lane_bottom + 2 * $lane_step : $lane_bottom}]
      set y [snap_down [expr {$pair_bottom + ($lane_step + $lane_height - $ram_height) / 2}] $grid]
      dict set ram_origins $k even [list $even_x $y]
      dict set ram_origins $k odd [list $odd_x $y]
    }
    set east [expr {$even_x - $back_gap}]
  }
  set block_west [lindex [dict get $ram_origins 0 even] 0]

  # Check the spine between the lanes and the lookahead macros
  set spine_west [expr {$lane_x + $lane_width}]
  set spine_east $block_west
  set spine_width [expr {$spine_east - $spine_west}]
  puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
          [expr {$core_right - $core_margin}] [expr {$core_top - $core_margin}]]
  puts [format "floorplan: lanes %.3f x %.3f um every %.3f um, stack top %.2f um, parts across %.2f um" \
          $lane_width $lane_height $lane_step $stack_top $row_width]
  puts [format "floorplan: spine %.2f um from x %.2f, lookahead block %.2f um, FIFO column %.2f um" \
          $spine_width $spine_west [expr {$fifo_low_x - $back_gap - $block_west}] [expr {$core_right - $fifo_low_x + $back_gap}]]
  if {$spine_width < $spine_least} {
    puts "floorplan: the spine is narrower than $spine_least um"
    exit 1
  }

  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
  source $platform/openRoad/make_tracks.tcl

  # Stack the lanes at the west, lane 0 north, east edges toward the spine
  for {set k 0} {$k < 4} {incr k} {
    set y [expr {$lane_bottom + (3 - $k) * $lane_step}]
    place_inst -name u_lane$k -location [list $lane_x $y] -orientation R0 -status FIRM
  }

  # Place the macros. A lookahead pair faces its channel: the even macro is mirrored so that its pins,
  # on the master's west edge, turn east. The FIFO pairs do the same.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [get_full_name [get_cells [$inst getName]]]
    if {$master eq "fakeram_256x128"} {
      regexp {u_channel(\d)\.u_sram_(even|odd)} $name -> k parity
      lassign [dict get $ram_origins $k $parity] x y
      set orientation [expr {$parity eq "even" ? "MY" : "R0"}]
    } elseif {$master eq "fakeregfile_64x64"} {
      regexp {u_channel(\d)\.u_fifo\.u_regfile_(low|high)} $name -> k half
      lassign [dict get $regfile_origins $k $half] x y
      set orientation [dict get $regfile_orientations $half]
    } else {
      continue
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }

  # Place the front-end bus on the north edge, each bit above the lane pins it feeds, bit 0 westmost. Lane k takes
  # bit 128s + 32k + j, and its pin for it stands under bus bit 128s + 48 + j.
  set lane_pin [$lane_master findMTerm {s_smp_data[0]}]
  set bus_start [expr {$lane_x + double([[$lane_pin getBBox] xMin] + [[$lane_pin getBBox] xMax]) / 2 / $dbu - 48 * $pin_pitch}]
  set next [place_bus [bus_bits fe_data] M7 top $bus_start $pin_pitch]
  place_bus {fe_valid fe_ctrl} M7 top $next $pin_pitch

  # Place the FEC bus on the east half, one group for each subcarrier, subcarrier 0 westmost
  set data [bus_bits fec_data]
  set id [bus_bits fec_id]
  set fec_step [expr {($core_right - $block_west) / 4}]
  for {set k 0} {$k < 4} {incr k} {
    set ports [concat [lrange $data [expr {128 * $k}] [expr {128 * $k + 127}]] \
                 fec_valid\[$k\] fec_sof\[$k\] fec_lock\[$k\] [lrange $id [expr {4 * $k}] [expr {4 * $k + 3}]]]
    place_bus $ports M5 top [snap_up [expr {$block_west + $k * $fec_step}] $grid] $pin_pitch
  }

  # Place the clocks, mode select and scan on the south edge, clocks at the foot of the spine
  set spine_middle [expr {($spine_west + $spine_east) / 2}]
  set south_regions [list \
    lane_scan [list [expr {$spine_middle - 24}] [expr {$spine_middle - 3}]] \
    clocks [list [expr {$spine_middle - 2.5}] [expr {$spine_middle + 2.5}]] \
    top_scan [list [expr {$spine_middle + 3}] [expr {$spine_middle + 10}]]]
  foreach {group region} $south_regions {
    set_io_pin_constraint -region bottom:[join $region -] -pin_names [port_names $south_groups($group)] -group -order
  }
  place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Cut the rows around the blocks and place taps. Above and below a block the cut reaches halfway across
# the lane channels, so that these stay plain.
set halo_y $keep_out
if {$level eq "visor_fsi"} {
  set halo_y [expr {max($keep_out, ($lane_step - $lane_height) / 2 + 0.27)}]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out -halo_width_y $halo_y

# Report the rows, which are the area open to the level's own cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set tap_area [expr {$tap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
puts [format "floorplan: %.0f um2 of rows, %.0f um2 of them taps" $row_area $tap_area]

write_db $build/2_1_floorplan.odb
