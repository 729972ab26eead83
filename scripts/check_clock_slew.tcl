set database $::env(CHECK_DB)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "typical"}]
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.150}]
if {![file isfile $database]} {
  puts "check_clock_slew: no database $database"
  exit 1
}

# CORNER
# One corner a session. The specification's clock slew limit holds at the typical corner, which the flow itself
# never loads; the other corners are reported against the same figure and do not fail the check.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow {slow_1p08V_125C slow_1p08V_125C} typical {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $views $corner]} {
  puts "check_clock_slew: no corner $corner"
  exit 1
}
lassign [dict get $views $corner] cell_view macro_view
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$macro_view.lib
}
read_db $database

# PARASITICS
# Without a SPEF, the tree's wires take the upper clock layer's RC, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/mvem_func.sdc"}]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "Metal5"}]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# SLEW AT THE SINKS
# Register and SRAM clock pins of both clocks, the larger of the rising and falling slew.
set slews {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set value 0.0
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set value [expr {max($value, [sta::time_sta_ui [$vertex slew $transition max]])}]
      }
    }
    lappend slews [list $value [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
}
if {![llength $slews]} {
  puts "FAIL no clock sinks"
  exit 1
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
puts [format "%s corner, %s: clock pin slew max %.3f ns at %s, %d of %d pins over %.3f ns" $corner $parasitics \
  {*}[lrange [lindex $slews 0] 0 1] $over [llength $slews] $limit]
foreach entry [lrange $slews 0 9] {
  puts [format "  %.3f ns  %s on %s" {*}$entry]
}
set failed [expr {$corner eq "typical" && $over}]
puts "check_clock_slew: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
