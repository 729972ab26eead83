source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stitch.tcl
source $::env(FLOW_DIR)/units.tcl
source $::env(FLOW_DIR)/pin_registers.tcl
load_stage $build/2_4_grid.odb

# INITIAL PLACEMENT
# A quadratic placement orders the scan chains, and the full placement then sees the stitched netlist.
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

# UNIT SEEDS
# Optional: each unit listed in UNIT_REGIONS is moved into its box beside its macros, and the full placement starts
# from there. The placer's own regions diverge on this floorplan (GPL-0305), since each region counts the unusable
# area of the whole L core as its own and gets a negative target density.
set block [ord::get_db_block]
set regions [dict filter [unit_regions $block] key {*}$::env(UNIT_REGIONS)]
set start {}
if {[dict size $regions]} {
  seed_units $block $regions
  set start -skip_initial_place
}
set pin_registers [place_pin_registers $block $::env(PIN_REGISTER_MACROS) $::env(MACRO_HALO) $::env(CELL_PAD)]
stitch_chains
read_constraints
require_constrained
require_connected_supplies

# GLOBAL PLACEMENT
global_placement {*}$start -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)
foreach inst $pin_registers {
  $inst setPlacementStatus PLACED
}

# PARTIAL BLOCKAGES
# The detailed placer treats a partial blockage as a full one and would empty the state channel, so the
# blockages go once global placement has spread the cells at their densities.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

require_connected_supplies
save_stage 3_1_global_place
