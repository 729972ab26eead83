# SESSION
# The port budgets count from the register nearest the clock's mean arrival. A closing stage reads its mode's
# constraints after the extraction, as sign-off does, so that the register is picked on the routed clock wires.
# Picked on estimates, the register for clk in run sixteenth-pass was 0.125 ns earlier than sign-off's, and the
# paths from res_ready read 0.145 ns better than they signed off. Otherwise this opens a stage as
# open_eco_stage does.
proc open_closing_stage {input output extract} {
  if {!$::env(ECO_REPAIR)} {
    file copy -force $::build/5_2_detail_route.odb $::build/$output.odb
    exit
  }
  load_stage $::build/$input
  use_clock_wire_layer
  file mkdir $::build/reports
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TREE_LAYERS)
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::build/${extract}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
}

# FANOUT
# A driver over the fanout limit keeps the loads nearest it, up to the limit, and a copy of it beside each further
# group drives the rest from the same inputs. Loads are halved along the longer side of their box until each group
# fits.
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * int(ceil([llength $loads] / double($groups)))}]
  set half [expr {min($half, [llength $loads] - 1)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# Nets over the limit whose driver is a single-output cell matching the pattern. With share set, the driver and its
# copies take the size that keeps each one's share of the old load at the old strength, so that a tree level keeps
# its delay. Returns the number of nets split.
proc split_fanout {nets limit pattern share} {
  set block [ord::get_db_block]
  set split 0
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit || [$net getBTermCount]
        || ![regexp $pattern [[$driver getMaster] getName]]} continue
    set output ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
      }
    }
    lassign [[$driver findITerm $output] getAvgXY] found driver_x driver_y
    set groups [split_groups $loads $limit]
    set nearest 0
    set nearest_distance ""
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set distance 0.0
      foreach load [lindex $groups $index] {
        set distance [expr {$distance + abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
      }
      set distance [expr {$distance / [llength [lindex $groups $index]]}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set master [$driver getMaster]
    if {$share && [regexp {^(.*_)([0-9]+)$} [$master getName] -> family strength]} {
      set size [expr {max(1, $strength / [llength $groups])}]
      while {$size > 1 && [[ord::get_db] findMaster $family$size] eq "NULL"} {
        incr size -1
      }
      set master [[ord::get_db] findMaster $family$size]
      $driver swapMaster $master
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} continue
      set name [$driver getName]_copy$index
      set inst [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType [$net getSigType]
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$inst findITerm $output] connect $copy_net
      set sum_x 0.0
      set sum_y 0.0
      foreach load [lindex $groups $index] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set count [llength [lindex $groups $index]]
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
    }
    incr split
  }
  global_connect
  return $split
}

# TIMING QUERIES
# Paths come one path group at a time, and the asynchronous group's recovery paths can come before the clock's, so
# they are sorted by slack. Unsorted, the leaf of u_result.word_held[16] read +0.345 ns, the recovery slack of
# another sink on its leaf, where its own endpoint missed by 0.106 ns.
proc worst_path {side scene args} {
  return [lindex [find_timing_paths -path_delay $side -scene $scene -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args] 0]
}

proc worst_slack {side scene args} {
  set path [worst_path $side $scene {*}$args]
  if {$path eq ""} {
    return 1e3
  }
  return [sta::time_sta_ui [$path slack]]
}

# After edits, the nets that changed lose their wires and are estimated, and the others take their extraction
# again, which may still name cells that the edits moved or removed (STA-1648 and STA-1650). The repairs stop on an
# inconsistent parasitics state (EST-0104) after edits unless the estimates are made again this way.
proc reload_extraction {nets} {
  unroute_changed_nets $nets
  estimate_parasitics -placement
  suppress_message STA 1648
  suppress_message STA 1650
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::build/$::env(ECO_EXTRACT)_$corner.spef
  }
  unsuppress_message STA 1648
  unsuppress_message STA 1650
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  sta::delays_invalid
}

# SIZING ON THE EXTRACTION
# The timing repair estimates again every net of a cell that it resizes, and a long routed net reads light on its
# estimate (the heavy nets carry a median of 1.6 times their estimate here). In a trial on run fifteenth-pass's
# block, the repair read -0.018 ns where the extraction of its result read -0.201. Cells on the paths under the
# margin are therefore sized with every net kept on its extraction, and a size is kept only where the path
# through the cell gains and the paths through the drivers of its inputs do not lose.
proc larger_sizes {inst} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} [get_property $inst ref_name] -> family strength]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${family}*] {
    set size [string range [get_name $cell] [string length $family] end]
    if {[string is integer -strict $size] && $size > $strength && ![get_property $cell dont_use]} {
      lappend sizes $size
    }
  }
  return [lmap size [lsort -integer -unique $sizes] {expr {"$family$size"}}]
}

# The loads that a larger input pin slows are on the nets that drive the cell.
proc input_drivers {cell} {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $drivers
}

proc side_slack {drivers} {
  if {$drivers eq {}} {
    return 1e3
  }
  return [worst_slack max slow -through $drivers]
}

# Paths are read as pin names before any cell changes, since an edit leaves the timer's path objects stale.
proc size_on_extraction {} {
  for {set round 1} {$round <= $::env(CLOSE_SIZE_ROUNDS)} {incr round} {
    set path_pins {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count $::env(CLOSE_SIZE_PATHS) \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $::env(CLOSE_SIZE_MARGIN)] {
      lappend path_pins [lmap pin [lreverse [[$path path] pins]] {get_full_name $pin}]
    }
    set round_sized 0
    set tried [dict create]
    foreach names $path_pins {
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[dict exists $tried [get_full_name $cell]]} continue
        dict set tried [get_full_name $cell] 1
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]
            || [regexp {_(s?df|dly|slgcp|tie)} [get_property $cell ref_name]]} continue
        set sizes [larger_sizes $cell]
        if {$sizes eq {}} continue
        set original [get_property $cell ref_name]
        set drivers [input_drivers $cell]
        set side [side_slack $drivers]
        set best $original
        set best_through [worst_slack max slow -through $pin]
        foreach size $sizes {
          replace_cell $cell $size
          set through [worst_slack max slow -through $pin]
          set size_side [side_slack $drivers]
          if {$through > $best_through + 0.005
              && ($size_side >= $side - 1e-4 || $size_side >= $::env(CLOSE_SIZE_MARGIN))} {
            set best $size
            set best_through $through
          }
        }
        replace_cell $cell $best
        if {$best ne $original} {
          incr round_sized
        }
      }
    }
    set scene [sta::find_scene slow]
    puts [format "close: sizing round %d sized %d cells on %d paths, worst slack %.3f ns, TNS %.3f ns" $round \
      $round_sized [llength $path_pins] [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    if {$round_sized == 0} break
  }
}

# FLOP OUTPUTS
# A flop has no size above _2, and in a trial of these passes the worst path began at a Q pin that drove 0.16 pF
# in 0.72 ns. A flop that starts a path under zero and drives CLOSE_FLOP_LOAD (pF) or more on the extraction gets
# a buffer beside it. The pins are read before any buffer goes in. Returns the number of buffers.
proc buffer_heavy_flops {} {
  set scene [sta::find_scene slow]
  set pins {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
    foreach pin [lreverse [[$path path] pins]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "output" || $cell eq "" || ![regexp {_s?df} [get_property $cell ref_name]]} {
        continue
      }
      if {[[get_nets -of_objects $pin] capacitance $scene max] >= $::env(CLOSE_FLOP_LOAD) * 1e-12} {
        lappend pins [get_full_name $pin]
      }
      break
    }
  }
  set pins [lsort -unique $pins]
  foreach name $pins {
    buffer_pin [get_pins $name] $::env(CLOSE_FLOP_BUFFER) eco_flop
  }
  return [llength $pins]
}
