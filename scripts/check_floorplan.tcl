set database $::env(CHECK_DB)
if {![file isfile $database]} {
  puts "check_floorplan: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc check {condition message} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
set notch [odb::Rect]
$notch init [expr {[$die xMin] + $width / 2}] [expr {[$die yMin] + $height / 2}] [$die xMax] [$die yMax]
set core_notch [odb::Rect]
$core_notch init [$notch xMin] [$notch yMin] [$core xMax] [$core yMax]
set l_area [expr {[um [$core dx]] * [um [$core dy]] - [um [$core_notch dx]] * [um [$core_notch dy]]}]
puts "outline [um $width] x [um $height] um, notch from ([um [$notch xMin]], [um [$notch yMin]]), L core [format %.0f $l_area] um2"
check {abs([um $width] - $::env(DIE_WIDTH)) < 0.001 && abs([um $height] - $::env(DIE_HEIGHT)) < 0.001} \
  "outline is the fixed $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um"

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [$core_notch xMin] && [$box yMin] <= [$core_notch yMin] &&
      [$box xMax] >= [$core_notch xMax] && [$box yMax] >= [$core_notch yMax]} {
    set blocked 1
  }
}
check {$blocked} "notch has a hard placement blockage"
set rows_in_notch [llength [lmap row [$block getRows] {expr {[overlap [$row getBBox] $notch] ? $row : [continue]}}]]
check {$rows_in_notch == 0} "no row enters the notch ($rows_in_notch do)"
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] && [$box xMax] >= [$notch xMax] &&
      [$box yMax] >= [$notch yMax]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    lappend open_layers [$layer getName]
  }
}
check {[llength $open_layers] == 0} "notch obstructed on every routing layer (open: $open_layers)"

# UTILISATION OVER THE L
set cell_area 0.0
set macro_area 0.0
set in_notch {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst isPlaced] && [overlap [$inst getBBox] $notch]} {
    lappend in_notch [$inst getName]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "utilisation over the L %.1f%% (macros %.0f um2, cells %.0f um2)" $utilization $macro_area $cell_area]
check {$utilization <= $::env(L_UTILIZATION) + 2 && $utilization >= $::env(L_UTILIZATION) - 12} \
  [format "utilisation %.1f%% lies below the %s%% target, within the growth still to come" $utilization $::env(L_UTILIZATION)]
check {[llength $in_notch] == 0} "no instance in the notch ([lrange $in_notch 0 4])"

# MACROS
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check {[$inst getOrient] in {R0 MX}} "$name orientation [$inst getOrient] is N or FS"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] &&
    [$box yMax] <= [$core yMax]} "$name lies inside the core"
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set that [$other getBBox]
    set dx [expr {max([$that xMin] - [$box xMax], [$box xMin] - [$that xMax])}]
    set dy [expr {max([$that yMin] - [$box yMax], [$box yMin] - [$that yMax])}]
    if {max($dx, $dy) < $channel} {
      fail "$name and [$other getName] are [um [expr {max($dx, $dy)}]] um apart"
    }
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend crowded [$inst getName]
      break
    }
  }
}
check {[llength $crowded] == 0} "no cell within the $::env(MACRO_HALO) um keep-out of a macro ([llength $crowded] are: [lrange $crowded 0 4])"

# PINS
# Each interface has its own edge: x or y fixed at the edge, the other coordinate within a span.
proc edge_of {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set half_x [$notch xMin]
set half_y [$notch yMin]
set corner_span [expr {round(400 * $dbu)}]
set tolerance [expr {round(2 * $dbu)}]
set rules [list \
  {act_*}   [list y $half_y $half_x [expr {$half_x + $corner_span}] "notch south edge near the inner corner"] \
  {map_*}   [list x $half_x $half_y [expr {$half_y + $corner_span}] "notch west edge near the inner corner"] \
  {res_*}   [list y 0 0 $width "south edge"] \
  {ring_* step_tick clk rst_n test_mode scan_*} [list x 0 0 $height "west edge"]]
set unmatched {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {patterns value} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule $value
      }
    }
  }
  if {$rule eq ""} {
    lappend unmatched $name
    continue
  }
  lassign $rule axis edge low high where
  if {[llength [$term getBPins]] != 1} {
    fail "$name has [llength [$term getBPins]] pins"
    continue
  }
  lassign [edge_of $term] x y
  set fixed [expr {$axis eq "x" ? $x : $y}]
  set along [expr {$axis eq "x" ? $y : $x}]
  if {abs($fixed - $edge) > $tolerance || $along < $low || $along > $high} {
    fail "$name at ([um $x], [um $y]) is not on the $where"
  }
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3}} {
    fail "$name is on $layer"
  }
}
incr checks
if {[llength $unmatched]} {
  fail "ports without an edge rule: $unmatched"
} else {
  pass "every signal pin on its interface's edge"
}

# PORT BUFFERS
# Every port but the clocks and the tied outputs meets exactly one cell, a buffer.
set bare {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} || [$term getName] in {clk ring_clk}} continue
  set net [$term getNet]
  if {$net ne "NULL" && [lsearch -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] sg13g2_tie*] >= 0} {
    continue
  }
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 ||
      ![string match sg13g2_buf_* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    lappend bare [$term getName]
  }
}
check {[llength $bare] == 0} "every port but the clocks meets a buffer ([llength $bare] do not: [lrange $bare 0 4])"

# SUPPLY TAPS
# Five TopMetal1 pads a rail: the west edge at 1/6, 1/2 and 5/6 of the height, the south edge at 1/4 and 3/4.
set margin [expr {round(60 * $dbu)}]
set reach [expr {round(30 * $dbu)}]
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    fail "no $net pin"
    continue
  }
  set wanted [list [list x [expr {$height / 6}]] [list x [expr {$height / 2}]] [list x [expr {5 * $height / 6}]] \
    [list y [expr {$width / 4}]] [list y [expr {3 * $width / 4}]]]
  set found {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set where ""
      foreach tap $wanted {
        lassign $tap side position
        if {$side eq "x" && $cx < $margin && abs($cy - $position) < $reach} {set where $tap}
        if {$side eq "y" && $cy < $margin && abs($cx - $position) < $reach} {set where $tap}
      }
      if {$layer ne "TopMetal1" || $where eq ""} {
        fail "$net pin on $layer at ([um $cx], [um $cy]) is not a tap"
      } else {
        lappend found $where
      }
    }
  }
  check {[llength [lsort -unique $found]] == 5 && [llength $found] == 5} "$net has exactly the five taps ([llength $found] pins)"
}

# ROUTING LAYERS
set top [$tech findLayer TopMetal1]
set bottom [$tech findLayer Metal1]
check {[$block getMaxRoutingLayer] == [$top getRoutingLevel] || [$block getMaxRoutingLayer] == 0} \
  "block routing stops at TopMetal1 (level [$block getMaxRoutingLayer])"
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend high [$net getName]
        break
      }
    }
  }
}
check {[llength $high] == 0} "no signal wire above TopMetal1 ([lrange $high 0 4])"
set special_high {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend special_high $net
      }
    }
  }
}
check {[llength $special_high] == 0} "the grid stays at or below TopMetal1"

# SCAN
# Chains run from scan_in[k] through SCD and Q to an AND gate with test_mode that drives scan_out[k].
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists ::clock_roots($key)]} {
    set ::clock_roots($key) [trace_clock $net]
  }
  return $::clock_roots($key)
}
proc trace_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
# Repair may buffer any scan net, so nets are followed through buffers in both directions.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_of $next]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc root_of {net} {
  if {$net eq "NULL"} {
    return $net
  }
  set key [$net getName]
  if {![info exists ::net_roots($key)]} {
    set ::net_roots($key) [trace_root $net]
  }
  return $::net_roots($key)
}
proc trace_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
check {[llength $plain] == 0} "every flop has a scan input ([llength $plain] do not: [lrange $plain 0 4])"
set enable [[$block findBTerm scan_en] getNet]
set loose {}
foreach flop $flops {
  set net [[$flop findITerm SCE] getNet]
  if {$enable eq "NULL" || $net eq "NULL" || [root_of $net] ne $enable} {
    lappend loose [$flop getName]
  }
}
check {[llength $loose] == 0} "every scan enable on scan_en ([llength $loose] are not: [lrange $loose 0 4])"

set chained [dict create]
set lengths {}
set test_mode [[$block findBTerm test_mode] getNet]
for {set index 0} {$index < 8} {incr index} {
  set wanted_clock [expr {$index < 7 ? "clk" : "ring_clk"}]
  set in [$block findBTerm "scan_in\[$index\]"]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    fail "chain $index has no ports"
    continue
  }
  set net [$in getNet]
  set chain {}
  set broken ""
  while {1} {
    set next {}
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      set broken "[$net getName] feeds [llength $next] scan inputs"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      set broken "[$flop getName] is in two chains"
      break
    }
    dict set chained [$flop getName] $index
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$broken ne ""} {
    fail "chain $index: $broken"
    continue
  }
  if {[llength $chain] == 0} {
    fail "chain $index is empty"
    continue
  }
  lappend lengths [llength $chain]
  # The last flop's output can also feed functional AND gates, so every AND among its loads is tried.
  set gated 0
  foreach iterm [loads_of $net] {
    set gate [$iterm getInst]
    if {![string match sg13g2_and2* [[$gate getMaster] getName]]} continue
    if {[[$gate findITerm X] getNet] eq [root_of [$out getNet]] &&
        ([root_of [[$gate findITerm A] getNet]] eq $test_mode || [root_of [[$gate findITerm B] getNet]] eq $test_mode)} {
      set gated 1
    }
  }
  check {$gated} "chain $index ends on scan_out\[$index\] through an AND with test_mode"
  set clocks [lsort -unique [lmap flop $chain {clock_root [$flop findITerm CLK]}]]
  check {$clocks eq $wanted_clock} "chain $index ([llength $chain] flops) runs on $wanted_clock alone ($clocks)"
  set last [lindex $chain end]
  set loads {}
  foreach iterm [loads_of [[$last findITerm Q] getNet]] {
    if {[$iterm getInst] ne $gate} {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  check {![string match *sync.stage\\\[0\\\]* [$last getName]] && $loads ne "D"} \
    "chain $index does not end on a synchroniser's first stage ([$last getName])"
}
check {[dict size $chained] == [llength $flops]} "every scan flop is in a chain ([dict size $chained] of [llength $flops])"
if {[llength $lengths] == 8} {
  set core_lengths [lrange $lengths 0 6]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  check {$longest <= 1.1 * $shortest + 2} "the seven core chains are balanced ($shortest to $longest flops)"
}

puts "check_floorplan: $failures of $checks checks failed"
exit [expr {$failures ? 1 : 0}]
