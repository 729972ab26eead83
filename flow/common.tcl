set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

# Constraints are read after every netlist change, with clock_tree_built telling the SDC which clocks to propagate.
proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(MODE_SDC)
  source $::platform/setRC.tcl
}

proc load_stage {database} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

source $::env(FLOW_DIR)/checks.tcl
