source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
load_clocked_stage $build/5_2_detail_route.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TREE_LAYERS)

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_input.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_3_eco_input.spef
}
report_stage_timing 5_3_eco_before

proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
set setup_misses 0
set hold_misses 0
foreach corner $::env(CORNERS) {
  if {[worst $corner max] < 0} {
    set setup_misses 1
  }
  if {[worst $corner min] < 0} {
    set hold_misses 1
  }
}

set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical_misses slew and capacitance misses"

if {!$setup_misses && !$hold_misses && !$electrical_misses} {
  puts "eco: no setup, hold or electrical miss, the routed database is kept as it is"
  save_stage 5_3_eco
  return
}

# NETLIST BEFORE
# Each instance's master and place, and each net's pins, so that the nets that the repair touches can be found.
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set instances_before [instance_state]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
remove_fillers
global_route -start_incremental

# ELECTRICAL
# Global routing left a clock gate enable of the map index at 3.7 ns of slew behind a nand4_1 and a 1 mm wire,
# which its own repair did not buffer. A repair on placement estimates does, and it avoids the tree from the
# saved guides that stopped rebuffering here (RSZ-0074).
if {$electrical_misses} {
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/5_3_eco_input.spef
  }
}
if {$setup_misses && $::env(ECO_REPAIR_SETUP)} {
  # On the routed block, rebuffering stopped with RSZ-0074 (no tree from the saved guides) and buffer removal
  # crashed in the same tree code, so setup is mended by sizing and pin swaps alone.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -match_cell_footprint -sequence sizeup,swap
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -match_cell_footprint
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed, or whose cells were resized or moved, loses its wires and is routed again.
set instances_after [instance_state]
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {![dict exists $instances_before $inst] ||
          [dict get $instances_before $inst] ne [dict get $instances_after $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# ROUTE AND FILL
detailed_route -output_drc $reports/5_3_eco_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/5_3_eco_antennas.txt]
set markers [llength [lsearch -all [split [exec cat $reports/5_3_eco_drc.rpt] \n] "violation type:*"]]
puts "eco: $markers DRC markers, $antenna_nets antenna nets"

save_stage 5_3_eco
require_connected_supplies 1
if {$markers || $antenna_nets} {
  error "eco leaves $markers DRC markers and $antenna_nets antenna nets"
}
