# ECO settings whose final routing report holds a line of another form, which the stage cannot count

source flow/visor_fsi_eco.cfg.tcl

# the check is defined after the settings, so its trace is set once fill has run
proc case_unread_report {command args} {
  set report [lindex $command 1]
  set channel [open $report a]
  puts $channel "3 violations of another form"
  close $channel
  puts "eco case: a line of another form added to $report"
}
trace add execution filler_placement leave [list apply {{args} {
  trace add execution check_final_routing leave case_unread_report
}}]
