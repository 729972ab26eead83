source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
load_clocked_stage $build/5_9_close_shift.odb
set block [ord::get_db_block]

# FINAL DATABASE
global_connect
save_stage 6_final

# NETLISTS
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  expr {$master in $::env(FILL_CELLS) ? $master : [continue]}
}]]
write_verilog -remove_cells $physical $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical $build/6_final_pg.v

# DEF
# The notch's obstructions are for the router alone, so the DEF for the stream-out goes without them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def

# PARASITICS
extract_corners 6_final
report_stage_timing 6_final
report_clock_arrival 6_final
