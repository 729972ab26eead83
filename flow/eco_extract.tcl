source $::env(FLOW_DIR)/common.tcl
load_stage $build/$::env(ECO_INPUT).odb

# EXTRACTION
# Extraction joins each net's wires into ordered paths, which the detailed router misreads (DRT-1010), so this
# session only writes the parasitics, one SPEF per corner scaled as sign-off's, and never saves the database. The
# corners are loaded with the database, because each SPEF is read back into its corner.
extract_corners $::env(ECO_EXTRACT)
