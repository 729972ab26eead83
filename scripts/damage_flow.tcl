source $::env(FLOW_DIR)/common.tcl
load_stage $::env(DAMAGE_DB)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  illegal_macro {
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth] - 50000}] [expr {[$die yMax] - 200000}]
        break
      }
    }
    require_legal_macros
  }
  unconnected_supply {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VDDARRAY!] disconnect
        break
      }
    }
    $block clearGlobalConnect
    require_connected_supplies
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}
