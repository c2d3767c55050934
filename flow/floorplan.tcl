# Floorplan

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give an instance's name as the timer writes it
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Sum the cell area before the die is drawn, blocks and macros left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Draw the fixed outline
lassign $die_area x_low y_low x_high y_high
puts [format "floorplan: %s die %.3f x %.3f um, core %s um, %.1f um2 of cells" $level [expr {$x_high - $x_low}] \
        [expr {$y_high - $y_low}] [join $core_area { }] $cell_area]
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

if {$level eq "visor_fsi"} {
  # Stop if the lane abstract differs from the outline that the top is planned around
  set lane_master [[ord::get_db] findMaster visor_lane]
  set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
  set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
  if {abs($lane_width - [lindex $lane_size 0]) > 0.0005 || abs($lane_height - [lindex $lane_size 1]) > 0.0005} {
    puts [format "floorplan: the lane abstract is %.3f x %.3f um, not the planned %.3f x %.3f um" \
            $lane_width $lane_height {*}$lane_size]
    exit 1
  }

  # Place the lanes and macros
  set planned [dict merge $lane_places $macro_places]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    if {![dict exists $planned $name]} {
      puts "floorplan: $name has no planned place"
      exit 1
    }
    lassign [dict get $planned $name] x y orientation
    if {[dict exists $lane_places $name]} {
      place_inst -name $name -location [list $x $y] -orientation $orientation -status FIRM
    } else {
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
    }
    lappend placed $name
  }
  if {[llength $placed] != [dict size $planned]} {
    puts "floorplan: [expr {[dict size $planned] - [llength $placed]}] planned blocks or macros are not in the netlist"
    exit 1
  }
  puts "floorplan: [dict size $lane_places] lanes and [dict size $macro_places] macros placed"
}

# Place the pins from the level's pin table. A row whose port has left the netlist stays empty, so the
# other pins keep their places.
source flow/$level.pins.tcl
set tech [ord::get_db_tech]
set absent {}
foreach row $pin_table {
  lassign $row name layer x_min y_min x_max y_max status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend absent $name
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus $status
}
if {[llength $absent]} {
  puts "floorplan: [llength $absent] rows of the pin table name no port and stay empty: [join $absent {, }]"
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [plain_name $bterm]
  }
}
if {[llength $unplaced]} {
  puts "floorplan: [llength $unplaced] ports have no row in flow/$level.pins.tcl: [join [lrange $unplaced 0 9] {, }]"
  exit 1
}
puts "floorplan: [expr {[llength $pin_table] - [llength $absent]}] pins placed from flow/$level.pins.tcl"

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Cut the rows around the blocks and place taps. Above and below a lane the cut reaches halfway across
# the lane channels, so that these stay plain.
set halo_y $keep_out
if {$level eq "visor_fsi"} {
  set lane_bottoms [lsort -real [lmap {name place} $lane_places {lindex $place 1}]]
  set channel [expr {[lindex $lane_bottoms 1] - [lindex $lane_bottoms 0] - [lindex $lane_size 1]}]
  set halo_y [expr {max($keep_out, round(($channel / 2 + 0.27) * $dbu) / double($dbu))}]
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

# Stop where the cells no longer fit the fixed outline. Grown by what scan, taps and placement add, they
# may fill the rows up to the planned utilization and its tolerance, and the die never grows for them.
set expected [expr {$cell_area * $placed_growth / $row_area}]
set ceiling [expr {$utilization + $utilization_tolerance}]
set allowed [expr {$ceiling * $row_area / $placed_growth}]
puts [format "floorplan: %.1f um2 of cells grow to %.1f%% of the rows at placement; %.0f%% allows %.1f um2" \
        $cell_area [expr {100 * $expected}] [expr {100 * $ceiling}] $allowed]
if {$expected > $ceiling} {
  puts [format "floorplan: the cells no longer fit the fixed outline: %.1f um2 would fill %.1f%% of the rows, more than %.0f%% and one point allow (%.1f um2)" \
          $cell_area [expr {100 * $expected}] [expr {100 * $utilization}] $allowed]
  exit 1
}

write_db $build/2_1_floorplan.odb
