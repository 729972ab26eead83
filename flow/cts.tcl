source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
load_stage $build/3_3_repair.odb
use_clock_wire_layer
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock them well apart from the registers
# that they talk to. Their clock pins are taken off the clock nets here and hung on the register tree's leaves
# once it is built.
set clock_nets {}
foreach port {clk ring_clk} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set macro_clock_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins [list $iterm [$net getName]]
    }
  }
}
foreach pair $macro_clock_pins {
  [lindex $pair 0] disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREE
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -tree_buf $::env(CTS_TREE_BUFFER) -repair_clock_nets \
  -apply_ndr none

# HANGING THE SRAMS
# Each macro clock pin joins the nearest register leaf below its own clock source, so that it is clocked at the
# registers' level of the tree. A leaf at the fanout limit makes room by giving up one of the tree builder's dummy
# loads, since the macro pin loads it in their place.
proc clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set below {}
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_cell $inst]} {
        if {[output_net $inst] ne "NULL"} {
          lappend below [output_net $inst]
        }
      } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        incr registers
      }
    }
    lappend pending {*}$below
    if {![llength $below] && $registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc leaf_room {net limit} {
  set loads 0
  set dummy ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[clock_cell $inst] && [output_net $inst] eq "NULL"} {
      set dummy $inst
    }
  }
  if {$loads < $limit} {
    return free
  }
  return $dummy
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

file mkdir $build/reports
set hung [open $build/reports/4_1_cts_macro_clocks.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach pair $macro_clock_pins {
  lassign $pair iterm source
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves [$block findNet $source]] {
    set room [leaf_room $leaf $::env(CTS_CLUSTER_SIZE)]
    if {$room eq ""} continue
    lassign [[net_driver $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_room $room
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $source has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$best_room ne "free"} {
    odb::dbInst_destroy $best_room
  }
  $iterm connect $best
  puts $hung [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $hung

# LEAF BUFFERS
# The tree builder hangs some leaf buffers on a branch net 500 to 760 um from their driver, and each such hop took
# 0.35 ns at the slow corner where a short one takes 0.14 ns, so these leaves were the latest of the block. A leaf
# buffer farther than CTS_LEAF_REACH from its driver moves to the nearest net of the same tree and depth whose driver
# is less than half as far, so that its arrival stays level with the other leaves. A net takes moved leaves while it
# drives fewer than CTS_CLUSTER_SIZE loads, since the sign-off holds every output to a fanout of 8 as well.
proc tree_nets {roots} {
  set nets {}
  set pending $roots
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_cell [$iterm getInst]] && [output_net [$iterm getInst]] ne "NULL"} {
        lappend pending [output_net [$iterm getInst]]
      }
    }
  }
  return $nets
}

proc leaf_feeds {root} {
  set feeds {}
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_cell [$iterm getInst]]} continue
      set below [output_net [$iterm getInst]]
      if {$below eq "NULL"} continue
      set inner 0
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && [clock_cell [$load getInst]] && [output_net [$load getInst]] ne "NULL"} {
          set inner 1
        }
      }
      if {$inner} {
        lappend pending $below [expr {$depth + 1}]
      } else {
        lappend leaves [$iterm getInst]
      }
    }
    if {[llength $leaves] && ![$net getBTermCount]} {
      dict lappend feeds $depth [list $net $leaves]
    }
  }
  return $feeds
}

set leaf_reach [expr {round($::env(CTS_LEAF_REACH) * $dbu)}]
set moved_leaves 0
foreach root $clock_nets {
  dict for {depth feeds} [leaf_feeds $root] {
    set drivers {}
    foreach feed $feeds {
      set net [lindex $feed 0]
      lassign [[net_driver $net] getAvgXY] found x y
      dict set drivers $net [list $x $y [expr {[llength [$net getITerms]] - 1}]]
    }
    foreach feed $feeds {
      lassign $feed net leaves
      lassign [dict get $drivers $net] driver_x driver_y
      foreach leaf $leaves {
        lassign [[$leaf findITerm A] getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $leaf_reach} continue
        set best ""
        dict for {other place} $drivers {
          lassign $place other_x other_y loads
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other eq $net || $loads >= $::env(CTS_CLUSTER_SIZE) || $other_distance >= $distance / 2} continue
          if {$best eq "" || $other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best eq ""} continue
        set input [$leaf findITerm A]
        set fixed [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        $input disconnect
        $input connect $best
        $leaf setDoNotTouch $fixed
        dict set drivers $best [lreplace [dict get $drivers $best] 2 2 [expr {[lindex [dict get $drivers $best] 2] + 1}]]
        incr moved_leaves
      }
    }
  }
}
puts "leaf buffers moved to a nearer branch: $moved_leaves"

# FAR SINKS
# The tree builder leaves some registers on branch nets hundreds of microns from their driver, and the SRAMs hang
# on leaves up to 300 um away, which gave 300 ps of clock slew at the typical corner. Every sink farther than
# CTS_SINK_REACH from its driver gets a buffer beside it, shared with the sinks of that net within one cluster
# diameter. The buffer stays on the sinks' own net: fed from the net above, its long wire slowed every branch there.
set reach [expr {round($::env(CTS_SINK_REACH) * $dbu)}]
set diameter [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
set sink_buffer [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
set far_buffers 0
set far_sinks 0
foreach net [tree_nets $clock_nets] {
  if {[$net getBTermCount]} continue
  lassign [[net_driver $net] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [clock_cell [$iterm getInst]]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    set far [lassign $far first]
    lassign $first iterm first_x first_y
    set group [list $iterm]
    set sum_x $first_x
    set sum_y $first_y
    set rest {}
    foreach entry $far {
      lassign $entry other x y
      if {[llength $group] < $::env(CTS_CLUSTER_SIZE) && abs($x - $first_x) + abs($y - $first_y) <= $diameter} {
        lappend group $other
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set name clkbuf_far_$far_buffers
    set buffer [odb::dbInst_create $block $sink_buffer $name]
    set output [odb::dbNet_create $block clknet_far_$far_buffers]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach member $group {
      $member disconnect
      $member connect $output
    }
    set count [llength $group]
    $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $buffer setPlacementStatus PLACED
    incr far_buffers
    incr far_sinks $count
  }
}
global_connect
puts "far sinks: $far_sinks behind $far_buffers buffers"

# TREE
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement
report_cts -out_file $build/reports/4_1_cts_tree.txt
report_stage_timing 4_1_cts_tree
report_clock_arrival 4_1_cts_tree

# TIMING REPAIR
set_gate_enable_margin 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS) \
  -max_utilization $::env(MAX_UTILIZATION) -match_cell_footprint
remove_rebuffer_chains
set_gate_enable_margin 0
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -match_cell_footprint

# LEGALISATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_1_cts
set insertion [report_clock_arrival 4_1_cts]

save_stage 4_1_cts
require_connected_supplies 1
if {$insertion > $::env(INSERTION_DELAY_LIMIT)} {
  error [format "insertion delay %.3f ns is over the limit of %.1f ns" $insertion $::env(INSERTION_DELAY_LIMIT)]
}
