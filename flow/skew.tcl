# USEFUL SKEW
# The gated trees arrive up to 0.5 ns before the register tree, so paths from the register tree into them lose
# that much. A leaf of an endpoint that misses takes its clock later through a delay cell in front of its leaf
# buffer, which keeps the leaf's own routed net. The cell is the smallest that brings the leaf's worst endpoint to
# CLOSE_SKEW_MARGIN, while the paths that its sinks launch keep that margin, the paths into them keep their hold,
# and no sink's insertion delay at the slow corner, with the constraints' late derate, passes INSERTION_DELAY_LIMIT
# less CLOSE_SKEW_INSERTION_MARGIN. Where the launching paths are what stops a leaf, the leaf that they end in is
# taken in the next round.
proc leaf_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
      }
    }
  }
  return ""
}

proc path_leaf {path} {
  set cell [get_cells -quiet -of_objects [lindex [[$path path] pins] 0]]
  if {$cell eq ""} {
    return ""
  }
  return [leaf_driver [sta::sta_to_db_inst $cell]]
}

# Every register and SRAM that the buffer clocks, through the buffers, delay cells and clock gates below it. A
# buffer that drives flops can also drive further tree buffers, and a delay cell in front of it delays all of them.
proc leaf_sinks {driver} {
  set sinks {}
  set queue [list [[$driver findITerm X] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {_s?df|^RM_} $master]} {
        lappend sinks [get_cells [$inst getName]]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Hold into a flop's scan data pin does not stop a leaf. The hold repair below buffers that pin alone, which no
# func path passes. In a trial of these stages with the constraints read after the extraction, such a scan path
# from u_integ kept the delay cell off the leaf of u_result.word_held[51], the worst endpoint.
proc leaf_slacks {sinks} {
  set into [worst_slack max slow -to $sinks]
  set launch [worst_slack max slow -from $sinks]
  set pins {}
  foreach pin [get_pins -of_objects $sinks -filter "direction == input"] {
    if {![regexp {/SC[DE]$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set hold [expr {min([worst_slack min fast -to $pins], [worst_slack min slow -to $pins]) - $::env(HOLD_SLACK_MARGIN)}]
  return [list $into $launch $hold]
}

# The latest rising clock arrival at the sinks' clock pins, over the corners loaded (the slow corner's is the
# latest).
proc leaf_insertion {sinks} {
  set latest 0.0
  foreach pin [get_pins -of_objects $sinks -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $value)}]
  }
  return $latest
}

proc skew_cell {driver} {
  set block [ord::get_db_block]
  set name [$driver getName]_skew
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set input [$driver findITerm A]
  set parent [$input getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CLOSE_SKEW_CELLS) 0]] $name]
  set skew_net [odb::dbNet_create $block ${name}_net]
  $skew_net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $parent
  [$inst findITerm X] connect $skew_net
  $input connect $skew_net
  lassign [$input getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  est::estimate_parasitic_net [sta::find_net [$parent getName]]
  est::estimate_parasitic_net [sta::find_net [$skew_net getName]]
  return $inst
}

proc remove_skew_cell {driver inst} {
  set input [$driver findITerm A]
  set parent [[$inst findITerm A] getNet]
  set skew_net [$input getNet]
  $input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $skew_net
  $input connect $parent
  est::estimate_parasitic_net [sta::find_net [$parent getName]]
  sta::delays_invalid
}

proc skew_leaves {} {
  set margin $::env(CLOSE_SKEW_MARGIN)
  set insertion_bound [expr {$::env(INSERTION_DELAY_LIMIT) - $::env(CLOSE_SKEW_INSERTION_MARGIN)}]
  set targets [dict create]
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0] {
    set driver [path_leaf $path]
    if {$driver ne ""} {
      dict set targets $driver $margin
    }
  }

  set skewed [dict create]
  for {set round 1} {$round <= $::env(CLOSE_SKEW_ROUNDS) && [dict size $targets]} {incr round} {
    set next [dict create]
    dict for {driver goal} $targets {
      set sinks [leaf_sinks $driver]
      lassign [leaf_slacks $sinks] into launch hold
      if {$into >= $goal || $launch < $margin} {
        puts [format "close: round %d leaf %s at %.3f ns for %.3f, launches at %.3f, kept" $round [$driver getName] \
          $into $goal $launch]
        continue
      }
      set existing [[ord::get_db_block] findInst [$driver getName]_skew]
      set candidates $::env(CLOSE_SKEW_CELLS)
      if {$existing ne "NULL"} {
        set candidates [lrange $candidates [expr {[lsearch $candidates [[$existing getMaster] getName]] + 1}] end]
      }
      set inst [skew_cell $driver]
      set chosen [expr {$existing eq "NULL" ? "" : [[$existing getMaster] getName]}]
      set limited 0
      foreach cell $candidates {
        replace_cell [get_cells [$inst getName]] $cell
        sta::delays_invalid
        lassign [leaf_slacks $sinks] cell_into cell_launch cell_hold
        set cell_insertion [leaf_insertion $sinks]
        if {$cell_launch < $margin || $cell_hold < 0 || $cell_insertion > $insertion_bound} {
          set limited [expr {$cell_launch < $margin}]
          if {$cell_insertion > $insertion_bound} {
            puts [format "close: leaf %s behind %s reaches %.3f ns of insertion, over %.3f" [$driver getName] $cell \
              $cell_insertion $insertion_bound]
          }
          break
        }
        set chosen $cell
        if {$cell_into >= $goal} break
      }
      if {$chosen eq ""} {
        remove_skew_cell $driver $inst
      } else {
        replace_cell [get_cells [$inst getName]] $chosen
        sta::delays_invalid
        dict set skewed $driver $chosen
      }
      lassign [leaf_slacks $sinks] into launch hold
      puts [format "close: round %d leaf %s behind %s at %.3f ns for %.3f, launches at %.3f, hold %.3f, insertion %.3f" \
        $round [$driver getName] [expr {$chosen eq "" ? "nothing" : $chosen}] $into $goal $launch $hold \
        [leaf_insertion $sinks]]
      if {$limited && $into < $goal} {
        set helper [path_leaf [worst_path max slow -from $sinks]]
        if {$helper ne "" && $helper ne $driver} {
          set helper_into [worst_slack max slow -to [leaf_sinks $helper]]
          dict set next $helper [expr {$helper_into + $goal - $into}]
          dict set next $driver $goal
        }
      }
    }
    set targets $next
  }
  global_connect
  return [dict size $skewed]
}
