source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
load_clocked_stage $build/4_1_cts.odb
estimate_parasitics -placement
report_stage_timing 4_2_shift_before

# SHIFT HOLD
# This session reads the shift constraints, where each scan input is timed from the previous flop of its chain.
# Those paths are disabled in func, so their hold buffers are added here.
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -match_cell_footprint

# LEGALISATION
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_2_shift_hold

save_stage 4_2_shift_hold
require_connected_supplies 1
