source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/antenna.tcl
load_clocked_stage $build/5_1_global_route.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TREE_LAYERS)

# FILL
# Filler cells only, because the kit's decap cells break Metal1 spacing beside some cells. They go in before
# detailed routing so that the router sees their rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
# Markers are written after every iteration, since a run that does not converge is stopped before its own report.
set route_options [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 1 -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options

repair_antenna_nets $route_options
puts "antenna: [guard_near_limit_gates 5_2_detail_route $route_options] nets routed again"
summarise_route 5_2_detail_route $reports/5_2_route_drc.rpt
