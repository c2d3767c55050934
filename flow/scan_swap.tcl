# Scan flop swap

set stage_input 2_1_floorplan.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Pick the flops to swap
# The mux flops run on the raw clocks and a synchronizer's first stage may go metastable, so neither
# joins a chain. Flops with an asynchronous reset have no scan twin in the kit.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_skip {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  # Replace the flop by its scan twin under the same name
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept kept off the chains"

# Join the new cells to the supplies
global_connect

write_db $build/2_2_scan.odb
