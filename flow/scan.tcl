source $::env(FLOW_DIR)/common.tcl
load_stage $build/2_2_pins.odb

# SCAN REPLACEMENT
# Flops become their scan twins here, ahead of the grid, because scan_replace fails once the grid exists.
# Chains are stitched by location after global placement.
set_dft_config -max_chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_RING)}] -clock_mixing no_mix
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

save_stage 2_3_scan
