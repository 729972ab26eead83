# SCAN CHAINS
# Flops are stitched in the order of a serpentine over their placed positions. A flop whose output feeds only
# the data pin of another flop of its domain (a synchroniser's first stage above all) is kept right before it,
# so that no chain ends on a synchroniser's first stage and no first stage drives a foreign scan input.

proc domain_flops {clock} {
  set flops {}
  foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![[$db_inst getMaster] isBlock]} {
      lappend flops $db_inst
    }
  }
  return $flops
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Strings of flops that must stay together, in order.
proc flop_strings {flops} {
  set member [dict create]
  foreach flop $flops {
    dict set member [$flop getName] $flop
  }
  set next [dict create]
  set taken [dict create]
  foreach flop $flops {
    set net [pin_net $flop Q]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $member [$follower getName]]} continue
    if {[dict exists $taken [$follower getName]] || $follower eq $flop} continue
    dict set next [$flop getName] $follower
    dict set taken [$follower getName] 1
  }
  set strings {}
  set used [dict create]
  foreach flop $flops {
    if {[dict exists $taken [$flop getName]]} continue
    set string {}
    set current $flop
    while {1} {
      lappend string $current
      dict set used [$current getName] 1
      if {![dict exists $next [$current getName]]} break
      set current [dict get $next [$current getName]]
      if {[dict exists $used [$current getName]]} break
    }
    lappend strings $string
  }
  # A closed ring of such flops has no head: open it anywhere.
  foreach flop $flops {
    if {![dict exists $used [$flop getName]]} {
      set string {}
      set current $flop
      while {![dict exists $used [$current getName]]} {
        lappend string $current
        dict set used [$current getName] 1
        if {![dict exists $next [$current getName]]} break
        set current [dict get $next [$current getName]]
      }
      lappend strings $string
    }
  }
  return $strings
}

proc serpentine {strings band} {
  set keyed {}
  foreach string $strings {
    lassign [[lindex $string 0] getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $string]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}

proc split_chains {strings count} {
  set total 0
  foreach string $strings {
    incr total [llength $string]
  }
  set chains {}
  set chain {}
  set done 0
  foreach string $strings {
    set target [expr {double($total) * ([llength $chains] + 1) / $count}]
    if {[llength $chain] && $done + [llength $string] / 2.0 > $target && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$string
    incr done [llength $string]
  }
  lappend chains $chain
  return $chains
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A scan port's buffer stands at its pin.
proc place_at_pin {inst term} {
  set pin [[lindex [$term getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  $inst setLocation [$core xMin] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

proc new_port_buffer {term} {
  set block [ord::get_db_block]
  set name "port_buffer_[regsub -all {\W+} [$term getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
  place_at_pin $buffer $term
  return $buffer
}

# The net behind an input port's buffer. A scan input drives nothing before stitching, so it gets its buffer here.
proc buffered_input {name} {
  set block [ord::get_db_block]
  set net [port_net $name]
  set term [$block findBTerm $name]
  set buffer [port_buffer $term]
  if {$buffer eq ""} {
    if {[llength [$net getITerms]]} {
      error "port $name drives logic without a buffer"
    }
    set buffer [new_port_buffer $term]
    connect_pin $buffer A $net
    connect_pin $buffer X [odb::dbNet_create $block "[$buffer getName]_out"]
  }
  return [[$buffer findITerm X] getNet]
}

# The scan output is held at 0 outside test mode by an AND gate with test_mode, as the RTL's constant was.
proc drive_scan_out {index last} {
  set block [ord::get_db_block]
  set term [$block findBTerm "scan_out\[$index\]"]
  if {$term eq "NULL"} {
    error "no port scan_out\[$index\]"
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  set out [odb::dbNet_create $block "scan_out_$index"]
  $term connect $out
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  connect_pin $gate A [pin_net $last Q]
  connect_pin $gate B [buffered_input test_mode]
  connect_pin $gate X $gated
  place_at_pin $gate $term
  set buffer [new_port_buffer $term]
  connect_pin $buffer A $gated
  connect_pin $buffer X $out
}

proc stitch_chains {} {
  set band [expr {round(100 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set core [domain_flops clk]
  set ring [domain_flops ring_clk]
  set chains [split_chains [serpentine [flop_strings $core] $band] $::env(SCAN_CHAINS_CORE)]
  lappend chains {*}[split_chains [serpentine [flop_strings $ring] $band] $::env(SCAN_CHAINS_RING)]

  set enable [buffered_input scan_en]
  set report [open $::build/scan_chains.txt w]
  set index 0
  foreach chain $chains {
    set source [buffered_input "scan_in\[$index\]"]
    foreach flop $chain {
      connect_pin $flop SCE $enable
      connect_pin $flop SCD $source
      set source [pin_net $flop Q]
    }
    drive_scan_out $index [lindex $chain end]
    puts $report "chain $index [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
  }
  close $report
  puts [exec cat $::build/scan_chains.txt]
}
