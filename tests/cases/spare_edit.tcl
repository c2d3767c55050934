# Spare cluster edits for the checks' failing cases

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set edit $::env(EDIT)
set cluster $::env(CLUSTER)

# Release the spares and their nets, which the layout may hold as dont_touch.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# find one spare of the cluster or stop
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "spare_edit: the layout has no $name"
    exit 1
  }
  return $inst
}

if {$edit eq "remove_cluster"} {
  # Remove every cell and both tie nets of the cluster.
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match "spare_${cluster}_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach side {lo hi} {
    set net [$block findNet spare_${cluster}_$side]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  if {!$removed} {
    puts "spare_edit: the layout has no cluster $cluster"
    exit 1
  }
  puts "spare_edit: removed the $removed cells of cluster $cluster"

} elseif {$edit eq "remove_all"} {
  # Remove every spare cell and tie net.
  set removed 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_(lo|hi)$} [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  if {!$removed} {
    puts "spare_edit: the layout has no spare"
    exit 1
  }
  puts "spare_edit: removed all $removed spare and tie cells"

} elseif {$edit eq "remove_kind"} {
  # Remove every cell of one kind from the cluster.
  set kind $::env(KIND)
  set removed 0
  foreach inst [$block getInsts] {
    if {[regexp "^spare_${cluster}_${kind}_\[0-9\]+\$" [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {!$removed} {
    puts "spare_edit: cluster $cluster has no $kind"
    exit 1
  }
  puts "spare_edit: removed the $removed $kind cells of cluster $cluster"

} elseif {$edit eq "move_cell"} {
  # Move one inverter 20 um towards the middle of the die.
  set inst [spare spare_${cluster}_inv_0]
  set die [$block getDieArea]
  lassign [$inst getLocation] x y
  set step [expr {20 * [$block getDbUnitsPerMicron]}]
  set x [expr {$x > ([$die xMin] + [$die xMax]) / 2 ? $x - $step : $x + $step}]
  # the stage holds its spares FIRM, which a move must undo first
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  puts "spare_edit: spare_${cluster}_inv_0 moved 20 um along x"

} elseif {$edit eq "connect_output"} {
  # Put a NAND output on a synthesized net that already has a driver and a load.
  set output [[spare spare_${cluster}_nand2_0] findITerm Y]
  set done 0
  foreach net [$block getNets] {
    if {[regexp {^_[0-9]+_$} [$net getName]] && [llength [$net getITerms]] >= 2} {
      $net setDoNotTouch 0
      $output disconnect
      $output connect $net
      puts "spare_edit: spare_${cluster}_nand2_0/Y now on net [$net getName]"
      set done 1
      break
    }
  }

} elseif {$edit eq "open_input"} {
  # Take one NOR input off its tie net.
  [[spare spare_${cluster}_nor2_0] findITerm A] disconnect
  puts "spare_edit: spare_${cluster}_nor2_0/A left open"

} elseif {$edit eq "clock_on_tree"} {
  # Move a spare flop's clock onto the clock net of the first placed register that is no spare.
  set clock [[spare spare_${cluster}_dff_0] findITerm CLK]
  set done 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
      [$pin getNet] setDoNotTouch 0
      $clock disconnect
      $clock connect [$pin getNet]
      puts "spare_edit: spare_${cluster}_dff_0/CLK now on net [[$pin getNet] getName]"
      set done 1
      break
    }
  }

} elseif {$edit eq "register_on_tie"} {
  # Move the clock of the first placed flop that is no spare onto the cluster's low tie net.
  set net [$block findNet spare_${cluster}_lo]
  if {$net eq "NULL"} {
    puts "spare_edit: the layout has no net spare_${cluster}_lo"
    exit 1
  }
  set done 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]} {
      [$pin getNet] setDoNotTouch 0
      $pin disconnect
      $pin connect $net
      puts "spare_edit: [$inst getName]/CLK now on net spare_${cluster}_lo"
      set done 1
      break
    }
  }

} elseif {$edit eq "clock_on_other_tie"} {
  # Move a spare flop's clock onto the low tie net of another cluster.
  set clock [[spare spare_${cluster}_dff_0] findITerm CLK]
  set done 0
  foreach net [$block getNets] {
    if {[regexp {^spare_([0-9]+)_lo$} [$net getName] -> other] && $other != $cluster} {
      $clock disconnect
      $clock connect $net
      puts "spare_edit: spare_${cluster}_dff_0/CLK now on net [$net getName]"
      set done 1
      break
    }
  }

} else {
  puts "spare_edit: unknown edit $edit"
  exit 1
}
if {[info exists done] && !$done} {
  puts "spare_edit: no net found for $edit"
  exit 1
}

write_db $::env(EDITED_DB)
