# Incremental global routing overflows where the repaired nets cross crowded gcells. The overflow is reported and
# accepted, and the detailed router takes those nets round it. Where the incremental route aborts on the 3D maze's
# heap underflow (GRT-0183), the whole block is routed globally again, and only the nets without a wire use it.
proc end_eco_global_route {stage} {
  set report $::build/reports/${stage}_congestion.rpt
  if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
    if {![string match *GRT-0183* $message]} {
      error $message
    }
    puts "eco: incremental global route aborted ($message), routing the whole block"
    global_route -allow_congestion -congestion_report_file $report
  }
}

# INCREMENTAL ROUTE
# The router routes the nets without a wire, and its marker repair may reroute part of a net that kept one. In run
# fifth-eco it found two markers on the clock trunk net47896 alone, rerouted part of the trunk and lost the rest of
# its Metal5 run. The trunks' wires are therefore FIXED while the ECO routes. Fixing every clock net instead left
# Metal2 shorts at leaf clock wires that the router could not move.
proc route_eco_stage {stage} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  unmark_congested_guides
  puts "eco: trunk nets with fixed wires [set_trunk_wire_type FIXED]"
  set trunk_obstructions [add_trunk_obstructions]
  puts "eco: trunk segments drawn as obstructions [llength $trunk_obstructions]"
  set drc_report $::build/reports/${stage}_drc.rpt
  set route_options [list -output_drc $drc_report -drc_report_iter_step 1 -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_options
  repair_antenna_nets $route_options
  remove_obstructions $trunk_obstructions
  set_trunk_wire_type ROUTED
  summarise_route $stage $drc_report
  require_port_buffers
}

# TRUNK OBSTRUCTIONS
# The detailed router reads every wire at its layer's default width and applies a non-default spacing only to
# wires that it may move. Beside a FIXED double-width trunk it therefore saw 0.28 um where 0.18 um was drawn, and
# left an M4.b and M4.e error in run ninth-pass. While the trunks are FIXED, each of their wide segments is also
# an obstruction of its drawn size, which the router keeps the layer's spacing from.
proc add_trunk_obstructions {} {
  set block [ord::get_db_block]
  set obstructions {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach path [wire_paths [$net getWire]] {
      lassign $path layer path_rule
      set previous {}
      foreach item [lrange $path 2 end] {
        switch [lindex $item 0] {
          tech_via -
          via {
            set via [lindex $item 1]
            set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
          }
          point {
            set point [lrange $item 1 end]
            if {$previous ne {} && $path_rule ne "NULL"} {
              set obstruction [segment_obstruction $block $layer [$rule getLayerRule $layer] $previous $point]
              if {$obstruction ne {}} {
                lappend obstructions $obstruction
              }
            }
            set previous $point
          }
        }
      }
    }
  }
  return $obstructions
}

# A segment between two wire points, each with an optional extension, drawn at its rule's width. A segment no
# wider than the layer's default needs no obstruction.
proc segment_obstruction {block layer layer_rule from to} {
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
    return {}
  }
  set half [expr {[$layer_rule getWidth] / 2}]
  lassign $from x1 y1 extension1
  lassign $to x2 y2 extension2
  if {$extension1 eq ""} { set extension1 $half }
  if {$extension2 eq ""} { set extension2 $half }
  if {$x1 == $x2 && $y1 == $y2} {
    return {}
  }
  if {$y1 == $y2} {
    if {$x1 > $x2} {
      lassign [list $x2 $x1 $extension2 $extension1] x1 x2 extension1 extension2
    }
    return [odb::dbObstruction_create $block $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] \
      [expr {$x2 + $extension2}] [expr {$y1 + $half}]]
  }
  if {$y1 > $y2} {
    lassign [list $y2 $y1 $extension2 $extension1] y1 y2 extension1 extension2
  }
  return [odb::dbObstruction_create $block $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] \
    [expr {$x1 + $half}] [expr {$y2 + $extension2}]]
}

proc remove_obstructions {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# ROUTED LOADS
# repair_design judges a wire by its placement estimate, so a routed net whose extracted load or slew is over
# its limit can pass it. In run ninth-pass 3 slew and 12 capacitance pins were left, most of them SRAM data
# pins on long wires. Each is repaired from the report of the extracted block. A macro output or a slow load pin
# gets a buffer beside it, and a standard cell driving too much is sized up.
# The checks list the worst pins with their limits, in fF and ps so that the margin is read to 1%, whether they
# fail or not. A pin within the margin of its limit is taken as well, because the wires that the ECO reroutes
# change their neighbours' coupling (_242695_/Y rose to 305 fF against 300 fF in run tenth-eco).
proc limit_violators {check margin} {
  set_cmd_units -capacitance fF -time ps
  sta::redirect_string_begin
  sta::report_${check}_checks NULL 20000 0 0 [sta::scenes] max
  set report [sta::redirect_string_end]
  set_cmd_units -capacitance pF -time ns
  set pins {}
  set rows 0
  set inside 0
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)$} $line -> pin limit value]} {
      incr rows
      set inside [expr {$value > $limit * (1 - $margin)}]
      if {$inside} {
        lappend pins $pin
      }
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "unread line in the $check report: $line"
    }
  }
  if {$rows == 0 || $inside} {
    error "the $check report ended within the margin after $rows pins"
  }
  return [lsort -unique $pins]
}

proc repair_routed_loads {buffer margin} {
  set count 0
  foreach check {capacitance slew} {
    foreach name [limit_violators $check $margin] {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "input" || [get_property [get_lib_cells -of_objects $inst] is_memory]} {
        buffer_pin $pin $buffer eco_load
      } else {
        size_up $inst
      }
      puts "eco: $check on $name repaired"
      incr count
    }
  }
  return $count
}

# A buffer beside the pin takes over the pin's wire. At an output it drives the pin's old net, and at an input
# it is driven by it. Its name takes the first index that no earlier ECO pass used, since the timer crashes on
# a second instance of one name.
proc buffer_pin {pin buffer prefix} {
  set index 0
  while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set name ${prefix}_$index
  set old_net [get_nets -of_objects $pin]
  set input [expr {[get_property $pin direction] eq "input"}]
  make_instance $name [lindex [get_lib_cells $buffer] 0]
  set new_net [make_net ${name}_net]
  disconnect_pin $old_net $pin
  connect_pin $new_net $pin
  connect_pin [expr {$input ? $old_net : $new_net}] [get_pins $name/A]
  connect_pin [expr {$input ? $new_net : $old_net}] [get_pins $name/X]
  est::estimate_parasitic_net $new_net
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc size_up {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    error "[get_full_name $inst]: no drive strength in $master"
  }
  set larger {}
  foreach cell [get_lib_cells -quiet ${family}*] {
    set strength [string range [get_name $cell] [string length $family] end]
    if {[string is integer -strict $strength] && $strength > $size && ![get_property $cell dont_use]} {
      lappend larger $strength
    }
  }
  if {$larger eq {}} {
    error "[get_full_name $inst]: $master has no larger size"
  }
  replace_cell $inst $family[lindex [lsort -integer $larger] 0]
}

# LONG WIRES
# Some gates on the worst paths drive a long wire alone, and have no larger size (an a21oi_2 took 0.52 ns into
# u_tmap3.bit_mismatch[21] in run ninth-pass, and an a221oi_1 0.63 ns on the path from res_ready in run tenth-eco).
# A gate on one of the given paths gets a buffer beside it when it is of strength 1 or 2 and drives one of the given
# heavy nets, or when the path is under the given slack in ns and the next pin on the path is beyond the reach in
# um. An empty slack leaves the reach out. The load catches a gate whose far pin is off the path: in run eleventh-pass the worst
# path's a21oi_2 drove a near pin on the path and a far one off it (0.18 pF, 0.94 ns).
# The pins are collected before any buffer goes in, since an edit leaves the timer's paths stale.
proc long_wire_pins {reach heavy_nets far_slack paths} {
  set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pins {}
  foreach path $paths {
    set short [expr {$far_slack ne "" && [sta::time_sta_ui [$path slack]] < $far_slack}]
    set path_pins [lreverse [[$path path] pins]]
    foreach pin [lrange $path_pins 0 end-1] next [lrange $path_pins 1 end] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"
          || [regexp {_(buf|dly|s?df|slgcp)} [get_property $cell ref_name]]
          || [get_property [get_lib_cells -of_objects $cell] is_memory]} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x1 y1
      lassign [[sta::sta_to_db_pin $next] getAvgXY] found x2 y2
      set far [expr {$short && abs($x1 - $x2) + abs($y1 - $y2) >= $reach}]
      set heavy 0
      if {[regexp {_([0-9]+)$} [get_property $cell ref_name] -> strength] && $strength <= 2} {
        set heavy [dict exists $heavy_nets [get_full_name [get_nets -of_objects $pin]]]
      }
      if {$far || $heavy} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $pins]
}

# Paths under the given slack in ns, up to ten into each endpoint. An interpolator lane's endpoint is reached
# through parallel paths with a weak gate on each. In run eco-heavy the worst path into near_step_high[15] after
# the second pass ran through an o21ai_1 driving 0.062 pF, which the extraction had put on none of the first three
# paths into that endpoint.
proc short_paths {margin} {
  return [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 10 -unique_paths_to_endpoint \
    -slack_max $margin]
}

# Signal nets that carry at least the given load in pF at the slow corner. They are taken from the extraction before
# the repair, because the repair estimates again every net that it touches. In run twelfth-pass the second pass
# then read 0.09 pF on the and4_2 whose routed net carried 0.31 pF.
proc heavy_nets {load} {
  set scene [sta::find_scene slow]
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && [$sta_net capacitance $scene max] >= $load * 1e-12} {
      dict set nets [get_full_name $sta_net] 1
    }
  }
  return $nets
}

proc buffer_long_wires {buffer pins} {
  foreach name $pins {
    buffer_pin [get_pins $name] $buffer eco_wire
  }
  return [llength $pins]
}

# RESET PATHS INTO THE ENABLES
# A core reset clears the registers behind the clock gates' and the SRAMs' enables from each unit's reset copy.
# The flow leaves clear arcs untimed, so no repair sees those paths, and in run eleventh-pass an and4_2 on the worst
# of them drove 0.28 pF in 0.98 ns (-0.392 ns). The arcs are timed while the long wires on those paths are found.
proc reset_enable_long_wires {reach heavy_nets margin} {
  set copies {}
  foreach cell [get_cells -quiet *_reset.copy*] {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
      lappend copies $cell
    }
  }
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && [regexp {_(MEN|WEN|REN|BIST_EN)$} $name]} {
          lappend enables [get_pins [$inst getName]/$name]
        }
      }
    } elseif {[string match sg13g2_slgcp* [$master getName]]} {
      lappend enables [get_pins [$inst getName]/GATE]
    }
  }
  if {[llength $copies] == 0 || [llength $enables] == 0} {
    error "reset paths: [llength $copies] reset copies and [llength $enables] enables found"
  }
  set ::sta_preset_clear_arcs_enabled 1
  set paths [find_timing_paths -from $copies -to $enables -path_delay max -scene slow -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $margin]
  puts "eco: reset paths into the enables below the margin [llength $paths]"
  set pins [long_wire_pins $reach $heavy_nets $margin $paths]
  set ::sta_preset_clear_arcs_enabled 0
  return $pins
}

# REBUFFER CHAINS
# remove_buffers crashed in the global router's net removal (signal 11 in GlobalRouter::removeNet) on run
# eleventh-pass's databases, given the whole list at once after global routing and one cell at a time in this
# stage. Each chained cell is therefore taken out by hand: its loads move to its input net, and the cell and its
# output net are deleted.
proc remove_chained_rebuffers {} {
  set block [ord::get_db_block]
  set chained [chained_rebuffers]
  set removed 0
  foreach name $chained {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]]} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach pin $loads {
      disconnect_pin [get_nets [$output getName]] $pin
      connect_pin [get_nets [$input getName]] $pin
    }
    set output_name [$output getName]
    delete_instance [get_cells $name]
    delete_net [get_nets $output_name]
    incr removed
  }
  return $removed
}
