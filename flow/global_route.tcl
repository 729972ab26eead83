source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
load_clocked_stage $build/4_3_diodes.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# LAYERS
# Metal1 keeps most of its tracks for the cells' pins. Metal2 and Metal3 are cut more than the layers above, which
# moves long wires up and shortens detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TREE_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO OBSTRUCTIONS
# Metal4 over an SRAM holds only the macro's supply pins and blockages, in gaps too narrow for a wire, but global
# routing counted tracks there and sent nets across. Detailed routing then left most of its violations over the
# macros, shorted to the supply pins, so Metal4 is obstructed over every SRAM.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach name $::env(MACRO_OBSTRUCTION_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# CLOCK TRUNK
# The router takes its clock nets from the timing graph, whatever their signal type, and keeps each one that drives
# no register on the clock layers: the trunk and every net between tree buffers, 584 of 2,524 clock nets in run
# sixth-pass. With TopMetal1 as the only vertical clock layer they overflowed it at 1,638 places, so Metal4 is a
# clock layer too. The trunk follows single buffers from clk, since repair can put one ahead of the root, and its
# nets get double width and spacing.
create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
set trunk {}
set net [[$block findBTerm clk] getNet]
while {$net ne "NULL"} {
  lappend trunk $net
  assign_ndr -ndr clock_trunk -net [$net getName]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
puts "clock trunk nets [llength $trunk]"

# GLOBAL ROUTE
# Global routing stops with an error when overflow remains, so a congested block never reaches detailed routing.
file mkdir $build/reports
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# ELECTRICAL REPAIR
# Wires that global routing has to take round the macros are longer than placement assumed, so slew and load are
# repaired again on the routed estimate, and the changed nets are routed again. The slew margin here is wider
# than at placement, because the cells' own limit of 2.51 ns passes wires round an SRAM that cost the
# interpolator lanes a nanosecond each.
estimate_parasitics -global_routing
repair_electrical -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
global_route -start_incremental
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# TIMING REPAIR
# Setup fell by about a nanosecond between the tree and global routing in run fourth-pass, so setup and hold are
# repaired again on the routed estimate. This repair strung 209 rebuffer cells into chains in run state-channel,
# one of 40 buf_1 cells on the worst path. Removing the chains here, as after the tree, gained 0.026 ns in run
# tenth-pass, and in run eleventh-pass it crashed the stage in the router's net removal (signal 11 in
# GlobalRouter::removeNet), both outside and inside the router's incremental mode. The chains therefore stay until
# the ECO, which takes them out by hand.
estimate_parasitics -global_routing
set_gate_enable_margin 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -repair_tns $::env(REPAIR_TNS)
set_gate_enable_margin 0
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.txt

# TIMING
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route
report_clock_arrival 5_1_global_route

save_stage 5_1_global_route
require_port_buffers
require_connected_supplies 1
