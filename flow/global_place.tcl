source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stitch.tcl
load_stage $build/2_4_grid.odb

# INITIAL PLACEMENT
# A quadratic placement orders the scan chains, and the full placement then sees the stitched netlist.
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
stitch_chains
read_constraints
require_constrained
require_connected_supplies

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left $::env(CELL_PAD) \
  -pad_right $::env(CELL_PAD)

require_connected_supplies
save_stage 3_1_global_place
