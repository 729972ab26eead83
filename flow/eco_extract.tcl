source $::env(FLOW_DIR)/common.tcl
read_db $build/5_2_detail_route.odb

# EXTRACTION
# Extraction joins each net's wires into ordered paths, which the detailed router misreads (DRT-1010), so this
# session only writes the parasitics, one SPEF per corner scaled as sign-off's, and never saves the database.
extract_corners 5_3_eco
