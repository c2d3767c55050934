# Spare flop clock pins

# Return why an unclocked register clock pin is not that of a spare flop, or nothing where it is one. The
# spare stage names its cells spare_<cluster>_<kind>_<n> and ties a flop's clock to its own cluster's tie
# net, spare_<cluster>_lo or _hi, which that cluster's tie cell drives. Names are compared within the
# pin's own level, so a lane's spare must sit on that lane's tie net.
proc spare_clock_fault {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![regexp {^(.*/)?spare_([0-9]+)_[^/]+_[0-9]+$} $cell -> prefix cluster]} {
    return "belongs to $cell, which is no spare cell"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return "is open"
  }
  set net_name [get_full_name $net]
  set side ""
  foreach tie {lo hi} {
    if {$net_name eq "${prefix}spare_${cluster}_$tie"} {
      set side $tie
    }
  }
  if {$side eq ""} {
    return "is on net $net_name, not on its own cluster's tie net ${prefix}spare_${cluster}_lo or _hi"
  }

  # Check the tie cell and the value that the timer holds
  set drivers [lmap driver [get_pins -quiet -of_objects $net -filter "direction == output"] {get_full_name $driver}]
  if {$drivers ne [list ${prefix}spare_${cluster}_tie$side/[expr {$side eq "lo" ? "L" : "H"}]]} {
    return "is on net $net_name, which is driven by '[join $drivers]' and not by its tie cell ${prefix}spare_${cluster}_tie$side"
  }
  if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
    return "is on its cluster's tie net $net_name but not held at a constant"
  }
  return ""
}
