# Floorplan and scan check

set level $::env(LEVEL)
set def_file $::env(DEF)
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/$level.cfg.tcl"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Set the targets of each level
set targets {
  visor_lane {utilization 58.0 routing M6 grid M6 chains 4 first_port 0}
  visor_fsi  {utilization 52.0 routing M7 grid M9 chains 4 first_port 16}
}
set tolerance 1.0
set target [dict get $targets $level]

# Check the settings
puts "check_floorplan: $level, settings $config, layout $def_file"
source $config
foreach {name wanted} [list top_layer [dict get $target routing] scan_chains [dict get $target chains] \
                            scan_first_port [dict get $target first_port]] {
  if {[set $name] ne $wanted} {
    fail "setting $name is [set $name], not $wanted"
  } else {
    pass "setting $name $wanted"
  }
}
if {[lindex $grid_layers end] ne [dict get $target grid]} {
  fail "the power grid ends on [lindex $grid_layers end], not [dict get $target grid]"
} else {
  pass "power grid up to [dict get $target grid]"
}
if {$level eq "visor_lane" && abs($utilization * 100 - [dict get $target utilization]) > 0.01} {
  fail "setting utilization is $utilization, not [expr {[dict get $target utilization] / 100}]"
}

# Check that the locked limits name the same top routing layer
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer]} {
  fail "signoff/$level.limits.toml gives no routing top_layer"
} elseif {$limit_layer ne $top_layer} {
  fail "the limits route to $limit_layer, the settings to $top_layer"
} else {
  pass "routing layer agrees with the limits ($limit_layer)"
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach view $block_views {
  read_lef $view
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Check the outline against the fixed figures of the settings, their area against the limits' goal, and
# the top's against the 1.5:1 shape with its long edge north
lassign $die_area x_low y_low x_high y_high
set planned_width [expr {$x_high - $x_low}]
set planned_height [expr {$y_high - $y_low}]
set planned_area [expr {$planned_width * $planned_height}]
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> area_limit]} {
  fail "signoff/$level.limits.toml gives no die_area_um2 goal"
} elseif {$planned_area > $area_limit} {
  fail [format "the settings' outline of %.1f um2 is over the limit of %s um2" $planned_area $area_limit]
} else {
  pass [format "the settings' outline of %.3f x %.3f um (%.1f um2) is within %s um2" $planned_width $planned_height \
          $planned_area $area_limit]
}
if {$level eq "visor_fsi"} {
  set ratio [expr {$planned_width / $planned_height}]
  if {abs($ratio - 1.5) > 0.0075} {
    fail [format "the settings' outline is %.3f:1, not 1.5:1 with its long edge north" $ratio]
  } else {
    pass [format "the settings' outline is %.3f:1, long edge north" $ratio]
  }
}
set layout_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
set core [$block getCoreArea]
set layout_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
set moved 0
foreach {name layout planned} [list die $layout_die $die_area core $layout_core $core_area] {
  foreach value $layout figure $planned {
    if {abs($value - $figure) > 0.0005} {
      incr moved
      puts "check_floorplan:      the $name is [join $layout { }] um, the settings give [join $planned { }] um"
      break
    }
  }
}
if {$moved} {
  fail "the layout's outline differs from the fixed figures"
} else {
  pass [format "die %.3f x %.3f um and core as the settings fix them" [microns [$die dx]] [microns [$die dy]]]
}

# Check every signal pin against the pin table
source flow/$level.pins.tcl
set table [dict create]
foreach row $pin_table {
  dict set table [lindex $row 0] [lrange $row 1 5]
}
set off_table 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [plain_name $bterm]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [microns $value]}]]
    }
  }
  if {![dict exists $table $name]} {
    incr off_table
    puts "check_floorplan:      $name has no row in the pin table"
  } elseif {$shapes ne [list [dict get $table $name]]} {
    incr off_table
    if {$off_table <= 5} {
      puts "check_floorplan:      $name is at [join $shapes {, }], the table gives [dict get $table $name]"
    }
  }
}
set unused 0
foreach name [dict keys $table] {
  if {[$block findBTerm $name] eq "NULL"} {
    incr unused
  }
}
if {$off_table} {
  fail "$off_table of $pins pins differ from the pin table"
} else {
  pass "$pins pins where the pin table puts them"
}
if {$unused > 0} {
  puts "check_floorplan: info $unused rows of the pin table name no port of the layout"
}

# Measure the utilization: cells and taps over the rows, which cover the core less blocks, macros, their
# keep-outs and the lane channels
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set percent [expr {100.0 * $cell_area / $row_area}]
set wanted [dict get $target utilization]
set message [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows), target %.0f%% +- %.0f" \
               $percent $cell_area $row_area $wanted $tolerance]

# Judge the utilization on a placed layout only. The specification sets it at placement, and a routed
# layout adds the clock tree, hold cells and repair buffers.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "check_floorplan: info routed [string map {"target" "judged at placement against"} $message]"
} elseif {abs($percent - $wanted) > $tolerance} {
  fail $message
} else {
  pass $message
}

# Check that blocks and macros lie inside the core and clear of each other
set core [$block getCoreArea]
set illegal 0
foreach macro $blocks {
  set outline [$macro getBBox]
  if {[$outline xMin] < [$core xMin] || [$outline yMin] < [$core yMin] ||
      [$outline xMax] > [$core xMax] || [$outline yMax] > [$core yMax]} {
    incr illegal
    puts "check_floorplan:      [plain_name $macro] leaves the core"
  }
  foreach other $blocks {
    if {$other ne $macro} {
      set box [$other getBBox]
      if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] &&
          [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
        incr illegal
        puts "check_floorplan:      [plain_name $macro] overlaps [plain_name $other]"
      }
    }
  }
}
if {$illegal} {
  fail "$illegal blocks or macros placed illegally"
} elseif {[llength $blocks]} {
  pass "[llength $blocks] blocks and macros inside the core, apart"
}

# Check the keep-outs: no cell closer to a block or macro than the keep-out, and none in a lane channel
set keep_out_dbu [expr {round($keep_out * $dbu)}]
set regions {}
foreach macro $blocks {
  set outline [$macro getBBox]
  lappend regions [list [plain_name $macro] [expr {[$outline xMin] - $keep_out_dbu}] [expr {[$outline yMin] - $keep_out_dbu}] \
                     [expr {[$outline xMax] + $keep_out_dbu}] [expr {[$outline yMax] + $keep_out_dbu}]]
}
set lanes [lsort -integer -index 1 [lmap macro $blocks {
  if {[[$macro getMaster] getName] ne "visor_lane"} continue
  set outline [$macro getBBox]
  list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
}]]
foreach lower [lrange $lanes 0 end-1] upper [lrange $lanes 1 end] {
  lappend regions [list "a lane channel" [lindex $lower 0] [lindex $lower 3] [lindex $upper 2] [lindex $upper 1]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach region $regions {
    lassign $region name x_low y_low x_high y_high
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan:      [plain_name $inst] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie in keep-outs"
} else {
  pass "no cell within $keep_out um of [llength $blocks] blocks and macros or in [expr {max(0, [llength $lanes] - 1)}] lane channels"
}

# Check the pin sides
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

proc centre_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

if {$level eq "visor_lane"} {
  set sides {s_smp_* north * east}
} else {
  set sides {fe_* north fec_* north * south}
}
set misplaced 0
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  set edge [edge_of $bterm]
  if {$edge ne $side} {
    incr misplaced
    puts "check_floorplan:      $name is on the $edge edge, not $side"
  } elseif {$level eq "visor_fsi" && [string match fe_* $name] && [centre_x $bterm] > $middle} {
    incr misplaced
    puts "check_floorplan:      $name is on the east half"
  } elseif {$level eq "visor_fsi" && [string match fec_* $name] && [centre_x $bterm] < $middle} {
    incr misplaced
    puts "check_floorplan:      $name is on the west half"
  }
}
if {$misplaced} {
  fail "$misplaced pins on the wrong side"
} else {
  pass "pins on their planned sides"
}

# Check the bus orders: fe_data from the west in bit order, FEC groups by subcarrier with subcarrier 0
# westmost
if {$level eq "visor_fsi"} {
  set previous -1
  set unordered 0
  for {set bit 0} {$bit < 512} {incr bit} {
    set x [centre_x [$block findBTerm "fe_data\[$bit\]"]]
    if {$x <= $previous} {
      incr unordered
    }
    set previous $x
  }
  set previous -1
  for {set k 0} {$k < 4} {incr k} {
    foreach name [list "fec_data\[[expr {128 * $k}]\]" "fec_data\[[expr {128 * $k + 127}]\]" "fec_valid\[$k\]" "fec_id\[[expr {4 * $k + 3}]\]"] {
      set x [centre_x [$block findBTerm $name]]
      if {$x <= $previous} {
        incr unordered
      }
      set previous $x
    }
  }
  if {$unordered} {
    fail "$unordered bus pins out of order"
  } else {
    pass "fe_data in bit order from the west, FEC groups by subcarrier from the west"
  }
}

# Check the orientations: each macro pair faces its channel
if {$level eq "visor_fsi"} {
  set rules {
    {u_lane*} R0
    {*u_sram_even*} MY
    {*u_sram_odd*} R0
    {*u_regfile_low*} MY
    {*u_regfile_high*} R0
  }
  set turned 0
  foreach inst $blocks {
    set name [plain_name $inst]
    foreach {pattern orientation} $rules {
      if {[string match $pattern $name]} {
        if {[$inst getOrient] ne $orientation} {
          incr turned
          puts "check_floorplan:      $name is [$inst getOrient], not $orientation"
        }
        break
      }
    }
  }
  if {$turned} {
    fail "$turned blocks or macros wrongly turned"
  } else {
    pass "[llength $blocks] blocks and macros in their orientation"
  }
}

# Check the arrangement: the lanes stacked at the west with lane 0 north and channels of at most 12 um,
# the lookahead pairs of subcarriers 0 and 1 north of those of 2 and 3 with the even macro west of the odd
# one, and the FIFO macros east of them in the north-east
if {$level eq "visor_fsi"} {
  set box_of [dict create]
  foreach inst $blocks {
    dict set box_of [plain_name $inst] [$inst getBBox]
  }
  set misplaced 0
  set widest_channel 0.0
  for {set k 0} {$k < 4} {incr k} {
    set lane [dict get $box_of u_lane$k]
    if {[$lane xMin] != [[dict get $box_of u_lane0] xMin]} {
      incr misplaced
      puts "check_floorplan:      u_lane$k is not in the stack at the west"
    }
    if {$k > 0} {
      set upper [dict get $box_of u_lane[expr {$k - 1}]]
      set channel [microns [expr {[$upper yMin] - [$lane yMax]}]]
      set widest_channel [expr {max($widest_channel, $channel)}]
      if {$channel <= 0 || $channel > 12.0} {
        incr misplaced
        puts "check_floorplan:      the channel above u_lane$k is $channel um"
      }
    }
  }
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set ram_east 0
  for {set k 0} {$k < 4} {incr k} {
    set even [dict get $box_of u_channel$k.u_sram_even.u_macro]
    set odd [dict get $box_of u_channel$k.u_sram_odd.u_macro]
    set ram_east [expr {max($ram_east, [$odd xMax])}]
    set north [expr {([$even yMin] + [$even yMax]) / 2 > $middle_y}]
    if {$north != ($k < 2) || [$even xMax] >= [$odd xMin] || [$even xMin] < [[dict get $box_of u_lane0] xMax]} {
      incr misplaced
      puts "check_floorplan:      the lookahead pair of subcarrier $k is out of place"
    }
  }
  set fifo_low [$die yMax]
  set fifo_high 0
  foreach inst $blocks {
    if {[string match *u_regfile_* [plain_name $inst]]} {
      set box [$inst getBBox]
      set fifo_low [expr {min($fifo_low, [$box yMin])}]
      set fifo_high [expr {max($fifo_high, [$box yMax])}]
      if {[$box xMin] < $ram_east} {
        incr misplaced
        puts "check_floorplan:      [plain_name $inst] is not east of the lookahead macros"
      }
    }
  }
  if {($fifo_low + $fifo_high) / 2 <= $middle_y} {
    incr misplaced
    puts "check_floorplan:      the FIFO macros are not in the north-east"
  }
  if {$misplaced} {
    fail "$misplaced parts out of the planned arrangement"
  } else {
    pass [format "lanes stacked at the west with channels up to %.2f um, lookahead halves and FIFO macros in place" $widest_channel]
  }
}

# Check the block abstracts: every layer up to the block's routing layer closed over the outline, and
# nothing above it
foreach view $block_views {
  set lef [read [open $view]]

  # Find each macro's end by string search, because a regular expression with a back-reference takes
  # minutes on a block abstract
  set macros {}
  set start 0
  while {[regexp -start $start -indices -line {^MACRO (\S+)} $lef match name]} {
    set macro [string range $lef {*}$name]
    set start [string first "\nEND $macro" $lef [lindex $match 1]]
    if {$start < 0} {
      fail "$view does not end the macro $macro"
      break
    }
    lappend macros $macro [string range $lef [lindex $match 1] $start]
  }
  foreach {macro body} $macros {
    set block_limits [read [open signoff/$macro.limits.toml]]
    if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"M(\d+)"} $block_limits -> block_top]} {
      fail "signoff/$macro.limits.toml gives no routing top_layer"
      continue
    }
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $body -> width height]} {
      fail "$view gives $macro no size"
      continue
    }
    set obstructions [string range $body [string first OBS $body] end]
    set closed {}
    foreach {-> layer rect} [regexp -all -inline {LAYER M(\d+) ;\s*RECT\s+([-0-9. ]+);} $obstructions] {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= 0 && $y0 <= 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
        lappend closed $layer
      }
    }
    set open {}
    for {set layer 1} {$layer <= $block_top} {incr layer} {
      if {$layer ni $closed} {
        lappend open M$layer
      }
    }
    set above {}
    foreach {-> layer} [regexp -all -inline {LAYER M(\d+) ;} $body] {
      if {$layer > $block_top} {
        lappend above M$layer
      }
    }
    if {[llength $open]} {
      fail "$macro abstract leaves [join $open {, }] open"
    }
    if {[llength $above]} {
      fail "$macro abstract uses [join [lsort -unique $above] {, }] above M$block_top"
    }
    if {![llength $open] && ![llength $above]} {
      pass "$macro abstract closes M1 to M$block_top over its outline and leaves the layers above free"
    }
  }
}

# Trace the scan chains from each scan_in port through buffers, inverters, lock-up latches and scan inputs
# to its scan_out port. Timing repair after the clock tree puts inverter pairs into the chains. Only a
# scan_out port ends a chain, because a flop's QN also drives functional outputs through inverters.
proc next_stops {net} {
  set stops {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain_name $bterm]]} {
        lappend stops [list port [plain_name $bterm]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] || ([string match DLL* $master] && $pin eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set on_chain [dict create]
set broken 0
set first_port [dict get $target first_port]
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [expr {$first_port + $chain}]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$port\] is missing or unconnected"
    incr broken
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      puts "check_floorplan:      chain $port forks or stops after $length flops ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain $object]} {
      puts "check_floorplan:      chain $port meets a flop twice"
      break
    }
    dict set on_chain $object $port
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$port\]"} {
    fail "chain $port does not reach scan_out\[$port\] ($length flops)"
    incr broken
  } else {
    pass "chain $port: scan_in\[$port\] to scan_out\[$port\] through $length flops"
  }
}
set scan_flops 0
set off_chain 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match SDF* [[$inst getMaster] getName]]
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
      incr off_chain
    }
  }
}
if {$off_chain} {
  fail "$off_chain of $scan_flops scan flops are on no chain"
} elseif {!$broken} {
  pass "all $scan_flops scan flops on [dict get $target chains] chains, $spare_flops spare scan flops on none"
}

# Check the routing layers: no signal pin and no signal wire above the top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach bterm [$block getBTerms] {
  # Skip the supply pins, which the top's grid raises to M9
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
set wire_opcodes [lmap name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT} {set odb::dbWireDecoder_$name}]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode in $wire_opcodes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr above
      break
    }
  }
}
if {$above} {
  fail "$above pins or signal nets above $top_layer"
} else {
  pass "pins and signal wires at or below $top_layer"
}

if {$failures} {
  puts "CHECK FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
