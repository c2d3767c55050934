# Spare cells

set stage_input 3_1_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Find the control units' cells
# A unit is its registers and the synthesized gates in their fan-in cones. The cones stop at registers,
# ports, macros and lane pins, so a gate shared by two units counts for both.
set unit_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
    continue
  }
  foreach pattern $spare_units {
    if {[string match $pattern $name]} {
      lappend unit_registers $register
      break
    }
  }
}
if {![llength $unit_registers]} {
  puts "spares: no register of the control units $spare_units"
  exit 1
}
set control [dict create]
foreach register $unit_registers {
  dict set control [get_full_name $register] [sta::sta_to_db_inst $register]
  set inputs [get_pins -quiet -of_objects $register -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -flat -only_cells] {
    set name [get_full_name $cell]
    if {[regexp {^_[0-9]+_$} $name]} {
      dict set control $name [sta::sta_to_db_inst $cell]
    }
  }
}
set points {}
foreach inst [dict values $control] {
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "spares: [llength $unit_registers] registers and [expr {[dict size $control] - [llength $unit_registers]}] gates in the control units"

# Find the places where a cluster can stand: rows clear of macros, lanes and blockages
set step [expr {round($spare_grid * $dbu)}]
set clear [expr {round(2.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                            [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Count the cell area in bins of 2 um, so that clusters stand where the rows have room
set bin [expr {round(2.0 * $dbu)}]
set filled [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr filled "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight]}]
}
set window_area [expr {9.0 * $bin * $bin}]

set core [$block getCoreArea]
set candidates {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax] - $clear} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax] - $clear} {incr y $step} {
    set free 1
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    set used 0
    for {set i [expr {$x / $bin - 1}]} {$i <= $x / $bin + 1} {incr i} {
      for {set j [expr {$y / $bin - 1}]} {$j <= $y / $bin + 1} {incr j} {
        if {[dict exists $filled "$i $j"]} {
          incr used [dict get $filled "$i $j"]
        }
      }
    }
    if {$free && $used <= $spare_density * $window_area} {
      lappend candidates [list $x $y]
    }
  }
}

# Choose cluster places by a greedy cover of the control cells
# The cells are counted in the same bins, and a bin counts as reached when its whole square lies within
# the reach, which is the cover's 30 um less what legalization and the cluster's own size may take.
set counts [dict create]
foreach point $points {
  dict incr counts "[expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]"
}
set radius [expr {$spare_reach * $dbu - 0.71 * $bin}]
set span [expr {int(ceil($radius / $bin)) + 1}]
set reached [dict create]
foreach candidate $candidates {
  lassign $candidate cx cy
  set keys {}
  for {set i [expr {$cx / $bin - $span}]} {$i <= $cx / $bin + $span} {incr i} {
    for {set j [expr {$cy / $bin - $span}]} {$j <= $cy / $bin + $span} {incr j} {
      if {[dict exists $counts "$i $j"] && hypot(($i + 0.5) * $bin - $cx, ($j + 0.5) * $bin - $cy) <= $radius} {
        lappend keys "$i $j"
      }
    }
  }
  if {[llength $keys]} {
    dict set reached $candidate $keys
  }
}
set centres {}
while {[dict size $counts]} {
  set best ""
  set best_count 0
  dict for {candidate keys} $reached {
    set count 0
    foreach key $keys {
      if {[dict exists $counts $key]} {
        incr count [dict get $counts $key]
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    puts "spares: control cells in [dict size $counts] bins lie beyond reach of any free place"
    exit 1
  }
  lappend centres $best
  foreach key [dict get $reached $best] {
    dict unset counts $key
  }
}
puts "spares: [llength $centres] clusters cover the control cells"

# Size each cluster so that the clusters together carry the smallest change asked of the level
set flop_kinds {}
set flops_per_cluster 0
set gates_per_cluster 0
foreach {kind master count pins_high} $spare_mix {
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    incr flops_per_cluster $count
  } else {
    incr gates_per_cluster $count
  }
}
set clusters [llength $centres]
set flop_copies [expr {max(1, int(ceil($spare_min_flops / double($clusters * $flops_per_cluster))))}]
set gate_copies [expr {max(1, int(ceil($spare_min_gates / double($clusters * $gates_per_cluster))))}]

# Place the clusters
set tie_low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set spares {}
set index 0
foreach centre $centres {
  lassign $centre cx cy
  set low [odb::dbNet_create $block spare_${index}_lo]
  set high [odb::dbNet_create $block spare_${index}_hi]
  set cells {}
  foreach {master net} [list $tie_low $low $tie_high $high] suffix {tielo tiehi} {
    set tie [odb::dbInst_create $block $master spare_${index}_$suffix]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $tie
  }
  foreach {kind master_name count pins_high} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set copies [expr {[string match *DFF* $master_name] || [string match SDF* $master_name] ? $flop_copies : $gate_copies}]
    for {set n 0} {$n < $count * $copies} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${index}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {[[$iterm getMTerm] getName] in $pins_high ? $high : $low}]
        }
      }
      lappend cells $inst
    }
  }

  # Stack the cluster's cells in rows around its place and leave legalization the last step
  set x [expr {[$core xMin] + ($cx - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($cy - [$core yMin]) / $row_height * $row_height}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}

# Legalize the spares with the cells around them, which move aside by a few sites where a cluster lands
global_connect
detailed_placement
check_placement

# Keep repair away from the spare gates and their ties, and every spare in its place
# A spare flop stays free of dont-touch, since the clock tree builder stops on a flop that it may not
# touch. Left placed, the lane's clusters moved up to 11 um in the clock tree stage's legalization.
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    $inst setDoNotTouch 1
  }
  $inst setPlacementStatus FIRM
}

# Report the spares and how far each cluster spread
set kinds [dict create]
foreach inst $spares {
  if {[regexp {^spare_[0-9]+_(.+)_[0-9]+$} [$inst getName] -> kind]} {
    dict incr kinds $kind
  }
}
puts "spares: $clusters clusters, [llength $spares] cells with ties, [dict size $kinds] kinds"
dict for {kind count} $kinds {
  puts [format "spares:   %-6s %4d" $kind $count]
}
set widest 0.0
for {set index 0} {$index < $clusters} {incr index} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach inst $spares {
    if {[string match spare_${index}_* [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set span [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
  set widest [expr {max($widest, $span)}]
  puts [format "spares: cluster %d at %.1f %.1f um, %.1f um across" $index [expr {$x0 / double($dbu)}] \
          [expr {$y0 / double($dbu)}] $span]
}
if {$widest > $spare_span} {
  puts [format "spares: a cluster spreads over %.1f um, more than %.1f um" $widest $spare_span]
  exit 1
}
report_design_area

write_db $build/3_place.odb
