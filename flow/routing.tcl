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
# Router markers, antenna nets, unrouted nets and open nets go to one report. Markers and antenna nets are left to
# the sign-off's DRC and antenna checks, and an unrouted or open net stops the flow after the database is saved.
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
  set open [find_open_nets $::build/reports/${stage}_open_nets.txt]

  set summary [open $::build/reports/${stage}_summary.txt w]
  puts $summary "router DRC markers $markers"
  puts $summary "antenna nets       $antenna_nets"
  puts $summary "unrouted nets      [llength $unrouted]"
  puts $summary "open nets          [llength $open]"
  close $summary
  puts [exec cat $::build/reports/${stage}_summary.txt]

  save_stage $stage
  require_connected_supplies 1
  if {[llength $unrouted]} {
    error "$stage leaves [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
  }
  if {[llength $open]} {
    error "$stage leaves [llength $open] open nets ([lrange $open 0 9]), see ${stage}_open_nets.txt"
  }
}

# OPEN NETS
# The router can end with no marker while a net that kept its wire has lost a piece of it, and OpenROAD has no
# command that finds such an open on a signal net. The pins of each routed net must fall in one group, where a
# point joins a run of its layer that it lies on, a via joins its two layers, and a point inside a pin shape joins
# that pin. Patches and widths are left out, so a net that only they join is reported open rather than passed.
proc find_open_nets {report_file} {
  set open {}
  set decoder [odb::dbWireDecoder]
  set report [open $report_file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set groups [pin_groups $net $decoder]
    if {$groups > 1} {
      lappend open [$net getName]
      puts $report "[$net getName] pins in $groups groups"
    }
  }
  close $report
  rename $decoder ""
  return $open
}

proc pin_groups {net decoder} {
  global pin_group_parent
  array unset pin_group_parent
  set points {}
  set runs [dict create]
  set junctions [dict create]
  set count 0
  set last {}

  # WIRE
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last [dict get $junctions [$decoder getJunctionValue]]
      lset last 0 [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
      set id [incr count]
      set pin_group_parent($id) $id
      if {[llength $last] && [lindex $last 0] eq $layer} {
        lassign $last -> from_x from_y from_id
        join_groups $id $from_id
        if {$from_y == $y && $from_x != $x} {
          dict lappend runs "$layer h $y" [list [expr {min($x, $from_x)}] [expr {max($x, $from_x)}] $id]
        } elseif {$from_x == $x && $from_y != $y} {
          dict lappend runs "$layer v $x" [list [expr {min($y, $from_y)}] [expr {max($y, $from_y)}] $id]
        }
      }
      lappend points [list $layer $x $y $id]
      set last [list $layer $x $y $id]
      dict set junctions [$decoder getJunctionId] $last
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {![llength $last]} continue
      lassign $last layer x y from_id
      set id [incr count]
      set pin_group_parent($id) $id
      join_groups $id $from_id
      lappend points [list $bottom $x $y $id] [list $top $x $y $id]
      set last [list [expr {$layer eq $bottom ? $top : $bottom}] $x $y $id]
      dict set junctions [$decoder getJunctionId] $last
    }
  }

  # JOINS
  set places [dict create]
  set buckets [dict create]
  foreach point $points {
    lassign $point layer x y id
    if {[dict exists $places "$layer $x $y"]} {
      join_groups $id [dict get $places "$layer $x $y"]
    } else {
      dict set places "$layer $x $y" $id
    }
    foreach {key at} [list "$layer h $y" $x "$layer v $x" $y] {
      if {![dict exists $runs $key]} continue
      foreach run [dict get $runs $key] {
        lassign $run low high run_id
        if {$at >= $low && $at <= $high} {
          join_groups $id $run_id
        }
      }
    }
    dict lappend buckets "$layer [expr {$x / 5000}] [expr {$y / 5000}]" [list $x $y $id]
  }

  # PINS
  set shapes {}
  foreach iterm [$net getITerms] {
    lappend shapes [lmap geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes $boxes
  }
  set roots {}
  foreach boxes $shapes {
    set pin [incr count]
    set pin_group_parent($pin) $pin
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      for {set column [expr {$x_min / 5000}]} {$column <= $x_max / 5000} {incr column} {
        for {set row [expr {$y_min / 5000}]} {$row <= $y_max / 5000} {incr row} {
          if {![dict exists $buckets "$layer $column $row"]} continue
          foreach point [dict get $buckets "$layer $column $row"] {
            lassign $point x y id
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
              join_groups $pin $id
            }
          }
        }
      }
    }
    lappend roots $pin
  }
  return [llength [lsort -unique [lmap pin $roots {find_group $pin}]]]
}

proc find_group {id} {
  global pin_group_parent
  while {$pin_group_parent($id) != $id} {
    set pin_group_parent($id) [set id $pin_group_parent($pin_group_parent($id))]
  }
  return $id
}

proc join_groups {first second} {
  global pin_group_parent
  set pin_group_parent([find_group $first]) [find_group $second]
}

# TRUNK WIRES
# Sets the wire type of every routed net with a non-default rule, the clock trunks. The detailed router leaves a
# FIXED wire as it is.
proc set_trunk_wire_type {type} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    write_wire_paths [$net getWire] [wire_paths [$net getWire]] $type
    incr count
  }
  return $count
}

# A wire as a list of paths, each with its layer, its rule and its points, vias and patches. The decoder gives Tcl
# no rectangle, so a patch is read from the wire's own operands.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  set paths {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend paths [list [$decoder getLayer] NULL]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset paths end 1 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lset paths end end+1 [list point {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lset paths end end+1 [list point {*}[lrange [$decoder getPoint_ext] 0 2]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lset paths end end+1 [list tech_via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lset paths end end+1 [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set at [$decoder getJunctionId]
      lset paths end end+1 [list rect {*}[lmap index [list $at [incr at] [incr at] [incr at]] {$wire getData $index}]]
    } else {
      error "[[$wire getNet] getName] has wire opcode $op, which only an ordered wire has"
    }
  }
  rename $decoder ""
  return $paths
}

proc write_wire_paths {wire paths type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer rule
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item [lrange $path 2 end] {
      switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        tech_via { $encoder addTechVia [lindex $item 1] }
        via { $encoder addVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
  rename $encoder ""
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
# from the global routes, and every other net keeps the parasitics extracted from its wires by the named stage.
proc open_eco_stage {input output extract} {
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
    read_spef -corner $corner $::build/${extract}_$corner.spef
  }
}
