source $::env(FLOW_DIR)/common.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# write_abstract_lef covers the whole bounding box on every layer that holds a shape, the notch and TopMetal2
# included, so the abstract is written here: the L as OVERLAP, obstructions over the L up to the top routing
# layer, and holes at the pins so that the chip can reach them.

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# NOTCH
# The floorplan's notch obstructions reach the die's north-east corner.
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
if {$notch eq ""} {
  error "abstract: no notch obstruction in the final database"
}
lassign $notch notch_x notch_y
set outline [list [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
  [list [$die xMin] $notch_y $notch_x [$die yMax]]]

# PIN SHAPES
set pins [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $rect
      continue
    }
    set pieces [list [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] \
      [list $x0 [expr {max($y0, $hy0)}] $hx0 [expr {min($y1, $hy1)}]] \
      [list $hx1 [expr {max($y0, $hy0)}] $x1 [expr {min($y1, $hy1)}]]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend result $piece
      }
    }
  }
  return $result
}

# LEF
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set lef [open $build/6_final.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $::env(DESIGN_NAME)"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $::env(DESIGN_NAME) 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

foreach name [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  set term [$block findBTerm $name]
  set use [expr {[$term getSigType] in {POWER GROUND CLOCK} ? [$term getSigType] : "SIGNAL"}]
  puts $lef "  PIN [$term getName]"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE $use ;"
  foreach pin [$term getBPins] {
    puts $lef "    PORT"
    foreach box [$pin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
    }
    puts $lef "    END"
  }
  puts $lef "  END [$term getName]"
}

puts $lef "  OBS"
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMin]]\
  [microns [$die xMax]] [microns $notch_y] [microns $notch_x] [microns $notch_y] [microns $notch_x]\
  [microns [$die yMax]] [microns [$die xMin]] [microns [$die yMax]] ;"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set rects $outline
  if {[dict exists $pins [$layer getName]]} {
    foreach hole [dict get $pins [$layer getName]] {
      set rects [subtract $rects $hole]
    }
  }
  puts $lef "    LAYER [$layer getName] ;"
  foreach rect $rects {
    puts $lef "      RECT [join [lmap value $rect {microns $value}]] ;"
  }
}
puts $lef "  END"
puts $lef "END $::env(DESIGN_NAME)\n\nEND LIBRARY"
close $lef
