source $::env(FLOW_DIR)/common.tcl
read_db $build/5_2_detail_route.odb

# EXTRACTION
# Extraction joins each net's wires into ordered paths, which the detailed router misreads (DRT-1010), so this
# session only writes the parasitics and never saves the database. Each corner names its own rules file, and one
# extraction serves every corner that shares a file.
set extracted ""
foreach corner $::env(CORNERS) rules $::env(ECO_EXTRACTION_RULES) {
  if {$rules ne $extracted} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set extracted $rules
  }
  write_spef $build/5_3_eco_$corner.spef
}
