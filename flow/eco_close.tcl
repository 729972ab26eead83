source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
source $::env(FLOW_DIR)/closing.tcl
set stage $::env(ECO_STAGE)
open_closing_stage $::env(ECO_INPUT).odb $stage $::env(ECO_EXTRACT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_stage_timing ${stage}_before
set cells [record_cells]
set nets [record_nets]

# ROUTED LOADS
# The last func pass added its fanout buffers on placement estimates and routed them afterwards, and in run
# fifteenth-pass one buf_1 then drove 0.43 pF of routed wire. Every pin over a limit on this extraction is
# repaired before anything else changes the timer's parasitics.
puts "close: pins over a limit on their routed wires [repair_routed_loads $::env(ECO_LOAD_BUFFER) $::env(ECO_LOAD_MARGIN)]"

# TIE CELLS
# Synthesis gives each flop without a reset its own tie cell on RESET_B, about 9,000 cells and 2.8% of the L.
# Flops within one square of CLOSE_TIE_REACH share the tie nearest their middle, up to the fanout limit, and the
# other ties go. A tie that drives nothing goes too.
proc tie_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm L_HI] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return $loads
}

set tie_groups [dict create]
set reach [expr {$::env(CLOSE_TIE_REACH) * $dbu}]
set dead_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
  set loads [tie_loads $inst]
  if {[llength $loads] == 0} {
    set net [[$inst findITerm L_HI] getNet]
    delete_instance [get_cells [$inst getName]]
    delete_net [get_nets [$net getName]]
    incr dead_ties
    continue
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "RESET_B"} continue
  lassign [[lindex $loads 0] getAvgXY] found x y
  dict lappend tie_groups [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $inst $x $y]
}

set kept_ties 0
set removed_ties 0
dict for {square members} $tie_groups {
  set members [lsort -real -index 1 [lsort -real -index 2 $members]]
  for {set first 0} {$first < [llength $members]} {incr first $::env(CLOSE_FANOUT_LIMIT)} {
    set group [lrange $members $first [expr {$first + $::env(CLOSE_FANOUT_LIMIT) - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set middle_x [expr {$sum_x / [llength $group]}]
    set middle_y [expr {$sum_y / [llength $group]}]
    set keep ""
    foreach member $group {
      lassign [[[lindex $member 0] findITerm L_HI] getAvgXY] found x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$keep eq "" || $distance < $keep_distance} {
        set keep [lindex $member 0]
        set keep_distance $distance
      }
    }
    set keep_net [get_nets [[[$keep findITerm L_HI] getNet] getName]]
    foreach member $group {
      set inst [lindex $member 0]
      if {$inst eq $keep} continue
      set load [lindex [tie_loads $inst] 0]
      set pin [get_pins [[$load getInst] getName]/RESET_B]
      set net_name [[[$inst findITerm L_HI] getNet] getName]
      disconnect_pin [get_nets $net_name] $pin
      connect_pin $keep_net $pin
      delete_instance [get_cells [$inst getName]]
      delete_net [get_nets $net_name]
      incr removed_ties
    }
    incr kept_ties
  }
}
puts "close: tie cells kept $kept_ties, removed $removed_ties, unloaded removed $dead_ties"

# TREE FANOUT
# The tree builder leaves the bottom level of an H-tree above the fanout limit (16 loads on each of the
# integrator's third-level buffers in run fifteenth-pass). A level split this way loads the level above it with
# more copies, so the split repeats until no tree buffer is over.
set split_buffers 0
while {1} {
  set tree_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
  set split [split_fanout $tree_nets $::env(CLOSE_FANOUT_LIMIT) {^sg13g2_(buf|inv)_} 1]
  if {$split == 0} break
  incr split_buffers $split
}
puts "close: tree buffers over the fanout limit $split_buffers"

# LEGALISATION
legalise_repaired $cells
set changed [unroute_changed_nets $nets]
end_eco_global_route $stage
puts "close: [llength $changed] nets changed"

# INCREMENTAL ROUTE
route_eco_stage $stage
