source $::env(FLOW_DIR)/common.tcl
load_stage $build/3_1_global_place.odb

# DETAILED PLACEMENT
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_2_detail_place
require_legal_macros
require_connected_supplies 1
