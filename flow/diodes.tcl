source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
set stage 5_10_diodes
load_clocked_stage $build/5_9_close_shift.odb
file mkdir $build/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TREE_LAYERS)
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [record_cells]
set nets [record_nets]

# MACRO DIODES
# The SRAMs' abstracts count less metal behind each pin than their layouts hold, up to 41% of the limit, so
# check_antennas and repair_antennas pass nets that the GDS fails. Every SRAM input, and every gate that
# an SRAM output drives, therefore gets a diode of its own, placed just outside the macro or at the gate. A diode
# guards only from the layer that joins it, so it must sit beside the pin rather than anywhere on the net.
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

# GATES NEAR THE LIMIT
# The GDS also counts each pin's own Metal1 and the drawn gate area, and on a routed trial it read 200.5 where
# check_antennas read 196.7. Every gate that check_antennas puts within ANTENNA_GDS_MARGIN percent of a required
# ratio on any layer therefore gets a diode beside it too. The report is read before any diode joins a net.
set ratios $build/reports/${stage}_antenna_ratios.txt
check_antennas -verbose -report_file $ratios
set threshold [expr {1.0 - $::env(ANTENNA_GDS_MARGIN) / 100.0}]
set near_pins [dict create]
set report [open $ratios]
set pin ""
set ratio ""
while {[gets $report line] >= 0} {
  set line [string trim $line]
  if {[string match "Pin:*" $line]} {
    set pin [string trim [string range $line 4 [string last " (" $line]]]
  } elseif {[regexp {area ratio:\s+(\S+)} $line -> value]} {
    set ratio $value
  } elseif {[regexp {^Required ratio:\s+(\S+)} $line -> required]} {
    if {$ratio ne "" && $required > 0 && $ratio > $threshold * $required} {
      dict set near_pins $pin 1
    }
    set ratio ""
  }
}
close $report
file delete $ratios

set near_gates 0
foreach name [dict keys $near_pins] {
  set slash [string last "/" $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "diodes: no cell for the pin $name of the antenna report"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  add_diode $iterm $x $y
  incr near_gates
}
puts "diodes: $near_gates at gates within $::env(ANTENNA_GDS_MARGIN)% of an antenna limit"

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
set changed [unroute_changed_nets $nets]
end_eco_global_route $stage
puts "diodes: [llength $changed] nets changed"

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

# INCREMENTAL ROUTE
route_eco_stage $stage
