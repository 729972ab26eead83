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
  bare_port {
    set net [[$block findBTerm step_tick] getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    set buffered [[$buffer findITerm X] getNet]
    foreach iterm [$buffered getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    require_port_buffers
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}
