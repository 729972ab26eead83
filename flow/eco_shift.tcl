source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
open_eco_stage 5_2_detail_route.odb 5_3_eco_shift 5_3_eco
set reports $build/reports
report_stage_timing 5_3_eco_shift_before

set cells [record_cells]
set nets [record_nets]

# SCAN ENABLE AND TEST MODE LOADS
# Both modes hold scan_en and test_mode constant, and repair passes over a constant net, so their trees kept
# slew of up to 3.1 ns at sign-off in run seventh-pass. The constants are lifted while the loads are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_electrical -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
set_case_analysis 1 [get_ports {scan_en test_mode}]

# SHIFT HOLD
# This session reads the shift constraints, where each scan input is timed from the previous flop of its chain.
# The constraints of the two modes cannot share a session, so func is repaired in the next stage, which also
# repairs any setup that these hold buffers cost.
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
legalise_repaired $cells
set changed [unroute_changed_nets $nets]
puts "eco: shift repair changed [llength $changed] nets"
# Incremental global routing overflows where the repaired nets cross crowded gcells. The overflow is reported and
# accepted, and the detailed router takes those nets round it.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_eco_shift_congestion.rpt
report_stage_timing 5_3_eco_shift

save_stage 5_3_eco_shift
