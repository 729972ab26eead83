# NEAR-LIMIT GATES
# check_antennas leaves out each pin's own Metal1, and on run eighteenth-pass's layout the GDS read 200.5 where it
# read 196.7 (map_write_data[16]). Every gate that it puts within ANTENNA_GDS_MARGIN percent of a required ratio on
# any layer therefore gets a diode beside it, and the nets that changed are routed again.
proc near_limit_pins {ratios} {
  check_antennas -verbose -report_file $ratios
  set threshold [expr {1.0 - $::env(ANTENNA_GDS_MARGIN) / 100.0}]
  set pins [dict create]
  set report [open $ratios]
  set pin ""
  set ratio ""
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {[string match "Pin:*" $line]} {
      set pin [string trim [string range $line 4 [string last " (" $line]]]
    } elseif {[regexp {area ratio:\s+(\S+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^Required ratio:\s+(\S+)} $line -> required]} {
      if {$ratio ne "" && $required > 0 && $ratio > $threshold * $required} {
        dict set pins $pin 1
      }
      set ratio ""
    }
  }
  close $report
  file delete $ratios
  return [dict keys $pins]
}

proc guard_near_limit_gates {stage route_options} {
  set block [ord::get_db_block]
  set names [near_limit_pins $::build/reports/${stage}_antenna_ratios.txt]
  remove_fillers
  global_route -start_incremental
  set cells [record_cells]
  set nets [record_nets]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set count 0
  foreach name $names {
    set slash [string last "/" $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no cell for the pin $name of the antenna report"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master near_diode_$count]
    $diode setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr count
  }
  puts "antenna: $count gates within $::env(ANTENNA_GDS_MARGIN)% of a limit get a diode"
  legalise_repaired $cells
  set changed [unroute_changed_nets $nets]
  global_route -end_incremental -allow_congestion -congestion_report_file $::build/reports/${stage}_near_congestion.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  unmark_congested_guides
  detailed_route {*}$route_options
  repair_antenna_nets $route_options
  return [llength $changed]
}
