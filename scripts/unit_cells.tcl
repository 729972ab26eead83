source $::env(FLOW_DIR)/units.tcl
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set units [cell_units $block]

# CELLS BY UNIT
# One line a cell or macro: unit, then the box in database units. Fill and the like have no unit.
set out [open $::env(UNIT_CELLS) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {[dict exists $units $inst]} {
    set unit [string map {\\ {}} [dict get $units $inst]]
  } else {
    set unit none
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
