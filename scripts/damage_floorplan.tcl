read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  macro_orientation {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
      }
    }
  }
  result_pin_side {
    set pin [lindex [[$block findBTerm {res_data[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set die [$block getDieArea]
    odb::dbBox_create $pin $layer 0 [expr {[$die yMax] / 3}] 1000 [expr {[$die yMax] / 3 + 300}]
  }
  extra_supply_pin {
    set term [$block findBTerm VDD]
    set pin [odb::dbBPin_create $term]
    set die [$block getDieArea]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer TopMetal1] [expr {[$die xMax] - 20000}] 0 [expr {[$die xMax] - 6000}] 20000
  }
  broken_chain {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
      }
    }
  }
  outline {
    set die [$block getDieArea]
    set wider [odb::Rect]
    $wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 960}] [$die yMax]
    $block setDieArea $wider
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
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}
write_db $::env(CHECK_DB)
