# Spare cell check

set level $::env(LEVEL)
set layout $::env(LAYOUT_DB)
set targets_file [expr {[info exists ::env(SPARE_TARGETS)] ? $::env(SPARE_TARGETS) : "scripts/spare_targets.txt"}]
set faults 0

proc fault {message} {
  global faults
  puts "check_spares: FAIL $message"
  incr faults
}

proc finish {} {
  global faults
  if {$faults} {
    puts "CHECK SPARES FAIL ($faults)"
    exit 1
  }
  puts "CHECK SPARES PASS"
  exit 0
}

# Instance names with the escapes of the database taken out
proc plain {object} {
  string map {\\ {}} [$object getName]
}

# Regular expression of a name pattern in which only * is special
proc glob_regexp {pattern} {
  set parts {}
  foreach part [split $pattern *] {
    lappend parts [regsub -all {[][\\.^$+?(){}|]} $part {\\&}]
  }
  return "^[join $parts .*]\$"
}

# Distance from a point to a box, in um
proc box_distance {x y box} {
  lassign $box x_min y_min x_max y_max
  set dx [expr {max($x_min - $x, 0.0, $x - $x_max)}]
  set dy [expr {max($y_min - $y, 0.0, $y - $y_max)}]
  return [expr {hypot($dx, $dy)}]
}

# read the targets
if {![file readable $targets_file]} {
  fault "missing input $targets_file"
  finish
}
set channel [open $targets_file]
set lines [split [read $channel] "\n"]
close $channel
set kinds {}
set units {}
set minimum(flop) ""
set minimum(gate) ""
set cover_distance ""
set cluster_span ""
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string match #* [lindex $words 0]]} {
    continue
  }
  set key [lindex $words 0]
  if {$key eq "kind" && [llength $words] >= 5 && [lindex $words 3] in {flop gate}} {
    if {$level in [lrange $words 4 end]} {
      lassign $words - kind master class
      lappend kinds $kind
      set kind_master($kind) $master
      set kind_class($kind) $class
      set tie_high($kind) {}
    }
  } elseif {$key eq "tie" && [llength $words] == 4} {
    lassign $words - side master pin
    set tie_master($side) $master
    set tie_pin($side) $pin
  } elseif {$key eq "tie_high" && [llength $words] >= 3} {
    set high_pins([lindex $words 1]) [lrange $words 2 end]
  } elseif {$key eq "minimum" && [llength $words] == 4 && [lindex $words 2] in {flop gate}
            && [string is integer -strict [lindex $words 3]]} {
    if {[lindex $words 1] eq $level} {
      set minimum([lindex $words 2]) [lindex $words 3]
    }
  } elseif {$key in {cover_distance cluster_span} && [llength $words] == 2 && [string is double -strict [lindex $words 1]]} {
    set $key [lindex $words 1]
  } elseif {$key eq "unit" && [llength $words] == 4} {
    if {[lindex $words 1] eq $level} {
      lappend units [lindex $words 2] [lindex $words 3]
    }
  } else {
    fault "$targets_file line $number unparsed: [string trim $line]"
  }
}
foreach kind [array names high_pins] {
  if {[info exists tie_high($kind)]} {
    set tie_high($kind) $high_pins($kind)
  }
}
if {![llength $kinds] || ![llength $units] || $minimum(flop) eq "" || $minimum(gate) eq "" || $cover_distance eq ""
    || $cluster_span eq "" || ![info exists tie_master(lo)] || ![info exists tie_master(hi)]} {
  fault "$targets_file gives no kinds, units, minimums, distances or tie cells for $level"
}
if {$faults} {
  finish
}

# read the layout
if {![file readable $layout]} {
  fault "missing input $layout"
  finish
}
read_db $layout
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fault "$layout holds [$block getName], not $level"
  finish
}
set micron [$block getDbUnitsPerMicron]
puts "check_spares: $level, $layout"

# find the spares and their clusters
set clusters {}
set spares {}
foreach inst [$block getInsts] {
  set name [plain $inst]
  if {![regexp {^spare_([0-9]+)_(.+)$} $name -> cluster rest]} {
    continue
  }
  if {$cluster ni $clusters} {
    lappend clusters $cluster
    set members($cluster) {}
    foreach kind $kinds {
      set held($cluster,$kind) 0
    }
  }
  lappend members($cluster) $inst
  set master [[$inst getMaster] getName]
  if {$rest in {tielo tiehi}} {
    set side [string range $rest 3 end]
    if {[info exists tie($cluster,$side)]} {
      fault "cluster $cluster has two $rest cells"
    }
    set tie($cluster,$side) $inst
    if {$master ne $tie_master($side)} {
      fault "$name is $master, not $tie_master($side)"
    }
  } elseif {[regexp {^(.+)_([0-9]+)$} $rest -> kind] && $kind in $kinds} {
    lappend spares [list $inst $cluster $kind]
    incr held($cluster,$kind)
    if {$master ne $kind_master($kind)} {
      fault "$name is $master, not $kind_master($kind)"
    }
  } else {
    fault "$name names no $level spare kind or tie cell"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "$name is not placed"
  }
}
set clusters [lsort -integer $clusters]
if {![llength $spares]} {
  fault "no spare cell in $layout (no instance named spare_<cluster>_<kind>_<n>)"
}

# clusters numbered from 0 without a gap, and no tie net left without its cluster
set expected 0
foreach cluster $clusters {
  if {$cluster != $expected} {
    fault "cluster numbers skip from $expected to $cluster"
  }
  set expected [expr {$cluster + 1}]
}
foreach net [$block getNets] {
  if {[regexp {^spare_([0-9]+)_(lo|hi)$} [plain $net] -> cluster] && $cluster ni $clusters} {
    fault "net [plain $net] belongs to no cluster"
  }
}

# counts by kind and class against the level's minimums
foreach class {flop gate} {
  set total($class) 0
}
set line {}
foreach kind $kinds {
  set count 0
  foreach cluster $clusters {
    incr count $held($cluster,$kind)
  }
  incr total($kind_class($kind)) $count
  lappend line "$kind $count"
}
puts "check_spares: spares by kind: [join $line {, }]"
foreach class {flop gate} {
  if {$total($class) < $minimum($class)} {
    fault "$total($class) spare ${class}s against at least $minimum($class)"
  } else {
    puts "check_spares: PASS $total($class) spare ${class}s, at least $minimum($class)"
  }
}

# every kind and both tie cells in every cluster, within the span
set complete {}
foreach cluster $clusters {
  set missing {}
  foreach kind $kinds {
    if {!$held($cluster,$kind)} {
      lappend missing $kind
    }
  }
  foreach side {lo hi} {
    if {![info exists tie($cluster,$side)]} {
      lappend missing tie$side
    }
  }
  if {[llength $missing]} {
    fault "cluster $cluster lacks [join $missing {, }]"
  } else {
    lappend complete $cluster
  }
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach inst $members($cluster) {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($micron))}]
    set y_min [expr {min($y_min, [$box yMin] / double($micron))}]
    set x_max [expr {max($x_max, [$box xMax] / double($micron))}]
    set y_max [expr {max($y_max, [$box yMax] / double($micron))}]
  }
  set cluster_box($cluster) [list $x_min $y_min $x_max $y_max]
  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  if {$width > $cluster_span || $height > $cluster_span} {
    fault [format "cluster %s spans %.2f by %.2f um, over %s um" $cluster $width $height $cluster_span]
  }
  puts [format "check_spares: cluster %s, %d cells in %.2f by %.2f um at (%.2f, %.2f)" $cluster \
    [llength $members($cluster)] $width $height $x_min $y_min]
}
if {[llength $clusters] && [llength $complete] == [llength $clusters]} {
  puts "check_spares: PASS every kind in each of the [llength $clusters] clusters"
}

# inputs on the cluster's tie nets, outputs open, supplies connected
set tie_faults 0
set open_outputs 0
set tied_clocks 0
set flops 0
foreach spare $spares {
  lassign $spare inst cluster kind
  set name [plain $inst]
  if {$kind_class($kind) eq "flop"} {
    incr flops
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set type [$iterm getSigType]
    set net [$iterm getNet]
    if {$type in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fault "supply pin $name/$pin is not on a $type net"
      }
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set side [expr {$pin in $tie_high($kind) ? "hi" : "lo"}]
      if {$net eq "NULL"} {
        fault "spare input $name/$pin is open"
        incr tie_faults
      } elseif {[$net getName] ne "spare_${cluster}_$side"} {
        fault "spare input $name/$pin is on net [plain $net], not spare_${cluster}_$side"
        incr tie_faults
      } elseif {$type eq "CLOCK" && $kind_class($kind) eq "flop"} {
        incr tied_clocks
      }
    } elseif {$net ne "NULL"} {
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$others} {
        fault "spare output $name/$pin drives net [plain $net] with $others other pins"
      } else {
        incr open_outputs
      }
    } else {
      incr open_outputs
    }
  }
}

# tie nets hold their tie cell and their cluster's spare inputs alone
foreach cluster $clusters {
  foreach side {lo hi} {
    set net [$block findNet spare_${cluster}_$side]
    if {$net eq "NULL"} {
      fault "cluster $cluster has no net spare_${cluster}_$side"
      incr tie_faults
      continue
    }
    if {[llength [$net getBTerms]]} {
      fault "tie net spare_${cluster}_$side reaches a port"
      incr tie_faults
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [plain $inst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {[info exists tie($cluster,$side)] && $inst eq $tie($cluster,$side)
            && [[$iterm getMTerm] getName] eq $tie_pin($side)} {
          incr drivers
        } else {
          fault "tie net spare_${cluster}_$side is driven by $name/[[$iterm getMTerm] getName]"
          incr tie_faults
        }
      } elseif {![regexp "^spare_${cluster}_" $name] || [regexp {^spare_[0-9]+_tie(lo|hi)$} $name]} {
        fault "tie net spare_${cluster}_$side reaches $name/[[$iterm getMTerm] getName], which is no spare of cluster $cluster"
        incr tie_faults
      }
    }
    if {$drivers != 1} {
      fault "tie net spare_${cluster}_$side has $drivers drivers from its tie cell"
      incr tie_faults
    }
  }
}
if {[llength $spares] && !$tie_faults} {
  puts "check_spares: PASS every spare input on its cluster's tie net, $tied_clocks of $flops flop clocks tied low"
}
if {[llength $spares] && $tied_clocks != $flops} {
  fault "[expr {$flops - $tied_clocks}] of $flops spare flop clocks are not tied"
}
puts "check_spares: $open_outputs spare outputs open"

# Registers of each unit, and the synthesized cells in the cones of their inputs other than the clock.
# A cone stops at registers, latches, clock gates (every master with a clock pin), macros, the lanes,
# tie cells and ports. It passes through cells added by the layout but counts only synthesized ones.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[info exists stops($master_name)]} {
    continue
  }
  set stop [expr {[$master isBlock] ? 1 : 0}]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set stop 1
    }
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
  set stops($master_name) [expr {$stop || !$inputs}]
  set flop_master($master_name) [regexp {^(DFF|SDF)} $master_name]
}
set control {}
foreach {unit pattern} $units {
  set regexp [glob_regexp $pattern]
  set registers {}
  foreach inst [$block getInsts] {
    if {$flop_master([[$inst getMaster] getName]) && [regexp $regexp [plain $inst]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    fault "unit $unit ($pattern) has no register"
    continue
  }
  array unset seen
  set cells $registers
  set pending {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        lappend pending $iterm
      }
    }
  }
  while {[llength $pending]} {
    set iterm [lindex $pending end]
    set pending [lreplace $pending end end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$driver getInst]
      if {[info exists seen($inst)] || $stops([[$inst getMaster] getName])} {
        continue
      }
      set seen($inst) 1
      if {[regexp {^_[0-9]+_$} [plain $inst]]} {
        lappend cells $inst
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
          lappend pending $input
        }
      }
    }
  }
  puts "check_spares: unit $unit, [llength $registers] registers and [expr {[llength $cells] - [llength $registers]}] synthesized cells in their cones"
  foreach inst $cells {
    if {![info exists unit_of($inst)]} {
      set unit_of($inst) $unit
      lappend control $inst
    }
  }
}

# cover of every control cell by a complete cluster
set worst -1
set worst_cell ""
set uncovered {}
foreach cluster $complete {
  set alone($cluster) 0
}
set any_worst -1
set any_covered 0
foreach inst $control {
  set box [$inst getBBox]
  set x [expr {[$box xCenter] / double($micron)}]
  set y [expr {[$box yCenter] / double($micron)}]
  set any_nearest Inf
  foreach cluster $clusters {
    set any_nearest [expr {min($any_nearest, [box_distance $x $y $cluster_box($cluster)])}]
  }
  set any_worst [expr {max($any_worst, $any_nearest)}]
  if {$any_nearest <= $cover_distance} {
    incr any_covered
  }
  set nearest Inf
  set near {}
  foreach cluster $complete {
    set distance [box_distance $x $y $cluster_box($cluster)]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= $cover_distance} {
      lappend near $cluster
    }
  }
  if {[llength $near] == 1} {
    incr alone($near)
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell "[plain $inst] ($unit_of($inst))"
  }
  if {$nearest > $cover_distance} {
    lappend uncovered $inst
  }
}
foreach cluster $complete {
  puts "check_spares: cluster $cluster alone covers $alone($cluster) control cells"
}
if {[llength $complete] < [llength $clusters]} {
  puts [format "check_spares: with every cluster counted, complete or not, %d of %d control cells within %s um, worst %.2f um" \
    $any_covered [llength $control] $cover_distance $any_worst]
}
set covered [expr {[llength $control] - [llength $uncovered]}]
if {![llength $control]} {
  fault "no control cell found"
} elseif {![llength $complete]} {
  fault "none of the [llength $control] control cells is covered, since no cluster holds every kind"
} elseif {[llength $uncovered]} {
  set listed {}
  foreach inst [lrange $uncovered 0 4] {
    lappend listed "[plain $inst] ($unit_of($inst))"
  }
  fault [format "%d of %d control cells lie over %s um from a complete cluster, worst %.2f um at %s; first: %s" \
    [llength $uncovered] [llength $control] $cover_distance $worst $worst_cell [join $listed {, }]]
} else {
  puts [format "check_spares: PASS %d of %d control cells within %s um of a complete cluster, worst %.2f um at %s" \
    $covered [llength $control] $cover_distance $worst $worst_cell]
}

finish
