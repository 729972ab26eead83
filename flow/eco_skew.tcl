source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
source $::env(FLOW_DIR)/closing.tcl
source $::env(FLOW_DIR)/skew.tcl
set stage $::env(ECO_STAGE)
open_closing_stage $::env(ECO_INPUT).odb $stage $::env(ECO_EXTRACT)
set block [ord::get_db_block]

# Edits below are estimated on placement, as in the func passes, and every other net keeps its extraction.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/$::env(ECO_EXTRACT)_$corner.spef
}
report_stage_timing ${stage}_before
set cells [record_cells]
set nets [record_nets]

# USEFUL SKEW
puts "close: leaves behind a delay cell [skew_leaves]"

reload_extraction $nets
report_stage_timing ${stage}_skewed

# SIZING ON THE EXTRACTION
size_on_extraction
puts "close: flops buffered [buffer_heavy_flops]"
reload_extraction $nets
report_stage_timing ${stage}_sized

# HOLD
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# LEGALISATION
legalise_repaired $cells
set changed [unroute_changed_nets $nets]
end_eco_global_route $stage
report_stage_timing ${stage}_repaired
puts "close: [llength $changed] nets changed"

# INCREMENTAL ROUTE
route_eco_stage $stage
