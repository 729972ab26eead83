# REGISTERS AT SRAM PINS
# The global placer pulls a read register toward its many loads and away from the macro, and the SRAM's 5.2 ns
# clock-to-output leaves no room for the wire. The registers that a listed macro's data outputs reach through a
# few gates are fixed at those pins for global placement, and released for legalisation after it.
proc sequential {inst} {
  return [[$inst getMaster] isSequential]
}

proc read_registers {macro {depth 5}} {
  set registers [dict create]
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nets [list [$iterm getNet]]
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
          dict set seen $inst 1
          if {[sequential $inst]} {
            dict lappend registers $inst $pin
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

# A register read by one macro goes just outside the macro's halo on its pin side, and one read by two macros
# midway between their pins.
proc register_targets {block macros halo} {
  set pins [dict create]
  set boxes {}
  foreach macro $macros {
    lappend boxes [$macro getBBox]
    dict for {inst points} [read_registers $macro] {
      dict lappend pins $inst {*}$points
    }
  }
  set targets [dict create]
  dict for {inst points} $pins {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    foreach box $boxes {
      if {$x < [$box xMin] || $x > [$box xMax]} continue
      if {abs($y - [$box yMin]) < $halo} {
        set y [expr {[$box yMin] - $halo}]
      } elseif {abs($y - [$box yMax]) < $halo} {
        set y [expr {[$box yMax] + $halo}]
      }
    }
    dict set targets $inst [list $x $y]
  }
  return $targets
}

# Each register takes the free site nearest its target, in rows a few rows either side of it.
proc fix_registers {block targets pad} {
  set rows {}
  foreach row [$block getRows] {
    lappend rows $row
  }
  set taken [dict create]
  set order [lsort -real -index 1 [lmap {inst point} $targets {list $inst [lindex $point 0] [lindex $point 1]}]]
  set fixed {}
  foreach entry $order {
    lassign $entry inst x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set dy [expr {abs($row_y - $y)}]
      if {$dy > 8 * [$box dy]} continue
      set site [$row getSpacing]
      set left [expr {[$box xMin] + $pad}]
      set right [expr {[$box xMax] - $pad - $width}]
      if {$right < $left} continue
      set want [expr {$x - $width / 2}]
      set want [expr {min(max($want, $left), $right)}]
      set want [expr {[$box xMin] + round(double($want - [$box xMin]) / $site) * $site}]
      set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
      foreach candidate [free_positions $spans $want $width $pad $site $left $right] {
        set cost [expr {abs($candidate + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $candidate]
        }
      }
    }
    if {$best eq ""} {
      error "no site for [$inst getName]"
    }
    lassign $best cost row position
    dict lappend taken $row [list [expr {$position - $pad}] [expr {$position + $width + $pad}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $position [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
  return $fixed
}

# The nearest free position on each side of the wanted one.
proc free_positions {spans want width pad site left right} {
  set candidates {}
  foreach step [list $site -$site] {
    set position $want
    while {$position >= $left && $position <= $right} {
      set clash 0
      foreach span $spans {
        if {$position - $pad < [lindex $span 1] && $position + $width + $pad > [lindex $span 0]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        lappend candidates $position
        break
      }
      incr position $step
    }
  }
  return $candidates
}

proc place_pin_registers {block patterns halo_um pad_sites} {
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[regexp "^$pattern\\M" [$inst getName]]} {
        lappend macros $inst
      }
    }
  }
  if {[llength $macros] != [llength $patterns]} {
    error "pin registers: [llength $macros] macros for [llength $patterns] patterns"
  }
  set site [[lindex [$block getRows] 0] getSpacing]
  set targets [register_targets $block $macros [expr {round($halo_um * $dbu)}]]
  set fixed [fix_registers $block $targets [expr {$pad_sites * $site}]]
  puts "registers fixed at the pins of [join $patterns {, }]: [llength $fixed]"
  return $fixed
}
