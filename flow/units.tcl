# UNIT OF EACH CELL
# Registers keep their unit's instance name through flattening, while the logic between them is renamed. Each
# unnamed cell takes the unit of the nearest named cell, counted in nets of a few pins, so that clock, reset and
# scan enable nets do not join the units.
proc unit_name {inst_name} {
  set dot [string first . $inst_name]
  if {$dot < 0} {
    return ""
  }
  return [string range $inst_name 0 [expr {$dot - 1}]]
}

proc cell_units {block {max_pins 16}} {
  set units [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_name [$inst getName]]
    if {$unit ne ""} {
      dict set units $inst $unit
      lappend front $inst
    }
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      set unit [dict get $units $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_pins} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $units $neighbour] || [[$neighbour getMaster] isBlock]} continue
          dict set units $neighbour $unit
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return $units
}

# UNIT REGIONS
# Each unit has a box next to the macros that it reads and writes. Every box is taken from the macros and the die,
# so the regions follow the floorplan.
proc macro_boxes {block pattern} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [unit_name [$inst getName]]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "no macro of unit $pattern"
  }
  return $boxes
}

proc box_bound {boxes index function} {
  return [tcl::mathfunc::$function {*}[lmap box $boxes {lindex $box $index}]]
}

proc unit_regions {block} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set channel [expr {round($::env(MACRO_CHANNEL) * [$block getDbUnitsPerMicron])}]

  # Map rows
  set maps [concat [macro_boxes $block u_cmap*] [macro_boxes $block u_tmap*]]
  set lower_bottom [box_bound $maps 1 min]
  set lower_top [box_bound [lmap box $maps {expr {[lindex $box 1] == $lower_bottom ? $box : [continue]}}] 3 max]
  set upper [lmap box $maps {expr {[lindex $box 1] > $lower_top ? $box : [continue]}}]
  set upper_bottom [box_bound $upper 1 min]
  set upper_top [box_bound $upper 3 max]

  set surge [macro_boxes $block u_surge]
  set flow [macro_boxes $block u_flow*]

  set regions [dict create]
  dict set regions interp units {u_interp}
  dict set regions interp box [list [$core xMin] $lower_top [$core xMax] $upper_bottom]
  dict set regions mapidx units {u_mapidx}
  dict set regions mapidx box [list [$core xMin] $upper_top [box_bound $surge 2 max] [box_bound $surge 1 min]]
  dict set regions solve units {u_solve*}
  dict set regions solve box [list [expr {[box_bound $flow 0 min] - $channel}] $upper_top [$core xMax] $notch_y]
  dict set regions north units {u_integ u_seq}
  dict set regions north box [list [$core xMin] $notch_y $notch_x [$core yMax]]
  dict set regions result units {u_result}
  dict set regions result box [list [$core xMin] [$core yMin] [$core xMax] $lower_bottom]
  return $regions
}

# Each unit's cells are moved from the quadratic placement into its box, scaled so that they keep their order.
proc seed_units {block regions} {
  set units [cell_units $block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name region} $regions {
    set members {}
    dict for {inst unit} $units {
      foreach pattern [dict get $region units] {
        if {[string match $pattern $unit]} {
          lappend members $inst
          break
        }
      }
    }
    if {![llength $members]} {
      error "region $name holds no cells"
    }
    set xs [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
    set last [expr {[llength $members] - 1}]
    set x_low [lindex $xs [expr {$last / 20}]]
    set x_high [lindex $xs [expr {$last - $last / 20}]]
    set y_low [lindex $ys [expr {$last / 20}]]
    set y_high [lindex $ys [expr {$last - $last / 20}]]
    lassign [dict get $region box] x0 y0 x1 y1
    foreach inst $members {
      lassign [$inst getLocation] x y
      set u [expr {min(1.0, max(0.0, ($x - $x_low) / double(max(1, $x_high - $x_low))))}]
      set v [expr {min(1.0, max(0.0, ($y - $y_low) / double(max(1, $y_high - $y_low))))}]
      $inst setLocation [expr {round($x0 + $u * ($x1 - $x0 - [[$inst getMaster] getWidth]))}] \
        [expr {round($y0 + $v * ($y1 - $y0 - [[$inst getMaster] getHeight]))}]
    }
    puts [format "region %-7s %7.1f %7.1f %7.1f %7.1f um, %6d cells" $name [expr {$x0 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $members]]
  }
}
