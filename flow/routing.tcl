# ANTENNAS
# A net that still breaks the antenna rule gets a diode and is routed again, with the fillers lifted for the
# diode's site.
proc repair_antenna_nets {route_options} {
  set round 0
  while {[check_antennas] && $round < $::env(ANTENNA_ITERATIONS)} {
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_options
    incr round
  }
}

# ROUTE SUMMARY
# Router markers, antenna nets and unrouted nets go to one report. Markers and antenna nets are left to the
# sign-off's DRC and antenna checks, and an unrouted net stops the flow.
proc summarise_route {stage drc_report} {
  set markers 0
  set report [open $drc_report]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report

  set antenna_nets [check_antennas -report_file $::build/reports/${stage}_antennas.txt]

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }

  set summary [open $::build/reports/${stage}_summary.txt w]
  puts $summary "router DRC markers $markers"
  puts $summary "antenna nets       $antenna_nets"
  puts $summary "unrouted nets      [llength $unrouted]"
  close $summary
  puts [exec cat $::build/reports/${stage}_summary.txt]

  save_stage $stage
  require_connected_supplies 1
  if {[llength $unrouted]} {
    error "$stage leaves [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
  }
}
