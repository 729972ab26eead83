source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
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

# Extraction has joined each net's wires into ordered paths, which the detailed router's reader (and the DRC
# check built on it) misreads at turns, so the routed database is copied rather than saved again.
if {!$::env(ECO_REPAIR) || (!$setup_misses && !$hold_misses && !$electrical_misses)} {
  puts "eco: no repair, the routed database is kept as it is"
  file copy -force $build/5_2_detail_route.odb $build/5_3_eco.odb
  exit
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

# TIMING
# Rebuffering stopped with RSZ-0074 (no tree from the saved guides) and buffer removal crashed in the same tree
# code, so setup is mended by sizing and pin swaps alone.
if {$setup_misses} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -sequence sizeup,swap
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# ROUTE AGAIN
# A router started on a saved routed database routes every net again over the old wires, and it misreads the
# ordered paths left by extraction (DRT-1010). Every signal net therefore loses its wires, and the repaired
# block is routed afresh from its global routes.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set route_options [list -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 1 -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options
repair_antenna_nets $route_options
summarise_route 5_3_eco $reports/5_3_eco_drc.rpt
require_port_buffers
