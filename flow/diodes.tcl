source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
load_clocked_stage $build/4_2_shift_hold.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [record_cells]

# MACRO DIODES
# The SRAMs' abstracts count less metal behind each pin than their layouts hold, up to 41% of the limit, so
# check_antennas and repair_antennas pass nets that the GDS fails. Every SRAM input, and every gate that
# an SRAM output drives, therefore gets a diode of its own before global routing, placed just outside the macro
# or at the gate. A diode guards only from the layer that joins it, so it must sit beside the pin rather than
# anywhere on the net.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diode_count 0
set diode_pins [dict create]

proc add_diode {pin x y} {
  global block diode_master diode_count diode_pins
  set net [$pin getNet]
  set diode [odb::dbInst_create $block $diode_master macro_diode_$diode_count]
  dict set diode_pins macro_diode_$diode_count $pin
  incr diode_count
  $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# The pin's centre is moved straight out across the nearest macro edge, past the halo by 2 um.
proc outside_macro {macro iterm} {
  global dbu
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set offset [expr {int(($::env(MACRO_HALO) + 2) * $dbu)}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

set macro_inputs 0
set driven_gates 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      add_diode $iterm {*}[outside_macro $macro $iterm]
      incr macro_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[$sink getInst] getMaster] eq $diode_master} continue
        if {[[[$sink getInst] getMaster] isBlock]} continue
        lassign [$sink getAvgXY] found x y
        add_diode $sink $x $y
        incr driven_gates
      }
    }
  }
}
puts "diodes: $macro_inputs at macro inputs, $driven_gates at gates that macros drive"

# LEGALISATION
legalise_repaired $cells
global_connect

# Each diode's distance from the pin that it guards, as placed.
set reach [expr {$::env(MACRO_HALO) + 20}]
set far 0
set farthest 0.0
dict for {name pin} $diode_pins {
  lassign [[[$block findInst $name] findITerm A] getAvgXY] found x y
  set box [$pin getBBox]
  set distance [expr {(max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])) /
    double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $reach} {
    incr far
  }
}
puts [format "diodes: farthest %.1f um from its pin, %d more than %d um" $farthest $far $reach]

save_stage 4_3_diodes
