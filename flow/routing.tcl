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
    unmark_congested_guides
    detailed_route {*}$route_options
    incr round
  }
}

# CONGESTED GUIDES
# After the ECO's incremental global routes, the antenna repair's reroute marks guides congested where overflow
# remains, and the detailed router stops on any such guide (DRT-0352). They are written again unmarked, and the
# router takes their nets round the overflow.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [lmap guide [$net getGuides] {expr {[$guide isCongested] ? $guide : [continue]}}] {
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  puts "guides unmarked as congested: $count"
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

# ECO PLACEMENT
# Master, place and orientation of every cell, taken before an ECO repair.
proc record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Cells that the repair left as they were are locked while the new and resized cells are legalised, so that only
# those move and every other routed wire stays valid.
proc legalise_repaired {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Cells of the routed block, antenna diodes among them, already sit closer to a neighbour than the padding, so
  # the check runs without it.
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
}

# Each signal net's pins with their cells' masters and places. A net whose entry changes over a repair has lost
# the route that its wire follows.
proc record_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $nets
}

# Removes the wires of the nets that a repair changed and returns their names.
proc unroute_changed_nets {before} {
  set changed {}
  dict for {name pins} [record_nets] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed $name
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}

# An ECO stage opens the routed database without its fillers. Nets that the repair changes take their parasitics
# from the global routes, and every other net keeps the parasitics extracted from its wires.
proc open_eco_stage {input output} {
  if {!$::env(ECO_REPAIR)} {
    file copy -force $::build/5_2_detail_route.odb $::build/$output.odb
    exit
  }
  load_clocked_stage $::build/$input
  file mkdir $::build/reports
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TREE_LAYERS)
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::build/5_3_eco_$corner.spef
  }
}
