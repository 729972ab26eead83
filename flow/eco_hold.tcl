source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
source $::env(FLOW_DIR)/closing.tcl
source $::env(FLOW_DIR)/skew.tcl
set stage $::env(ECO_STAGE)
open_closing_stage $::env(ECO_INPUT).odb $stage $::env(ECO_EXTRACT)

# HOLD ON THE EXTRACTION
# The port budgets count from the register nearest the clock's mean arrival, which the constraints pick over every
# corner loaded. With both corners the flow's register for clk was 0.11 ns later at the fast corner than the one
# that sign-off picks with that corner alone, so scan_in[4] met hold in the shift stage and missed it by 0.019 ns
# at sign-off in run eleventh-pass. Shift is therefore repaired with the fast corner alone, after the func passes.
# Func keeps both corners, so that its hold buffers cost no setup at the slow corner.
if {[file tail $::env(MODE_SDC)] eq "mvem_shift.sdc" && $::env(CORNERS) ne "fast"} {
  error "$stage: load the fast corner alone in shift, not $::env(CORNERS)"
}

proc report_fast_hold {name} {
  set scene [sta::find_scene fast]
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts [format "$name: fast  hold  worst slack %8.3f ns, TNS %9.3f ns" $slack $tns]
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > $::build/reports/${name}_hold_paths.txt
}

report_fast_hold ${stage}_before
set cells [record_cells]
set nets [record_nets]

# In func the leaves of endpoints that still miss on this extraction are delayed once more, as in the skew stage,
# and the cells on the paths under the margin are sized once more. In a trial of these stages the skew stage's
# route took u_result.word_held[16] from +0.01 ns on its estimate to -0.106 ns, and its leaf had no delay cell.
if {[file tail $::env(MODE_SDC)] eq "mvem_func.sdc"} {
  report_stage_timing ${stage}_before
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::build/$::env(ECO_EXTRACT)_$corner.spef
  }
  puts "eco: leaves behind a delay cell [skew_leaves]"
  size_on_extraction
  puts "eco: flops buffered [buffer_heavy_flops]"
  reload_extraction $nets
}
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Buffers and sizes from the closing passes are checked once more on their routed wires, after the hold
# repair, which stops on an inconsistent parasitics state (EST-0104) after such edits. The router's antenna
# diodes load nets too, and took one buffer to 9 loads in a trial of these passes.
if {[file tail $::env(MODE_SDC)] eq "mvem_func.sdc"} {
  puts "eco: pins over a limit on their routed wires [repair_routed_loads $::env(ECO_LOAD_BUFFER) $::env(ECO_LOAD_MARGIN)]"
  set signal_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
  puts "eco: nets over the fanout limit split [split_fanout $signal_nets $::env(CLOSE_FANOUT_LIMIT) \
    {^sg13g2_(buf|inv|and|or|nand|nor|a[0-9]|o[0-9]|xor|xnor|mux)} 0]"
}

# LEGALISATION
legalise_repaired $cells
set changed [unroute_changed_nets $nets]
puts "eco: hold repair changed [llength $changed] nets"
end_eco_global_route $stage
report_fast_hold $stage

# INCREMENTAL ROUTE
route_eco_stage $stage
