source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
load_stage $::env(CHECK_DB)

# CLOCKS
# Once the tree is built its clocks are propagated. The reset copies launch from register leaves, and in run
# ninth-pass those came about 1.8 ns after the clock gates' pins, which ideal clocks hide.
if {[llength [get_cells -quiet clkbuf_*]]} {
  use_clock_wire_layer
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
}

# PARASITICS
# Each corner reads its own SPEF, since the extraction's capacitance is scaled per corner.
if {[info exists ::env(CHECK_SPEF_PREFIX)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF_PREFIX)_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# CLEAR ARCS
# The core reset clears the registers behind the SRAMs' enables, the clock gates' enables and
# the ready and valid outputs. It changes just after a clock edge, so those pins must settle
# before the next edge, the ports within their output delays. The address, data and mask pins
# are left out because a macro whose enables are low ignores them.
# The flow leaves clear arcs untimed, since the other paths through them end on registers
# whose values do not matter during a reset.
set sta_preset_clear_arcs_enabled 1

# RESET COPIES
# Every unit clears from its own copy of the core reset, and a copy that synthesis merged
# away would leave one unit with another's tree, so each unit must have exactly one.
set block [ord::get_db_block]
set sources {}
set names {}
foreach cell [get_cells -quiet *_reset.copy*] {
  if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
    lappend sources $cell
    lappend names [get_full_name $cell]
  }
}

set units {u_seq_reset u_mapidx_reset u_interp_reset u_integ_reset u_result_reset u_ring_core_reset u_mbist_reset}
foreach gate [get_cells -quiet u_solve*.u_gate.*] {
  regexp {^(u_solve\[[0-9]+\])} [get_full_name $gate] -> stage
  lappend units $stage.u_reset
}
foreach unit $units {
  set count 0
  foreach name $names {
    if {[string equal -length [string length $unit.copy] $name $unit.copy]} {
      incr count
    }
  }
  if {$count != 1} {
    error "reset paths: expected one reset copy in $unit, found $count"
  }
}
if {[llength $sources] != [llength $units]} {
  error "reset paths: [llength $sources] reset copies for [llength $units] units"
}
puts "reset paths: [llength $sources] reset copies"

set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"
          && [regexp {_(MEN|WEN|REN|BIST_EN)$} [$mterm getName]]} {
        lappend targets [get_pins [$inst getName]/[$mterm getName]]
      }
    }
  } elseif {[string match sg13g2_slgcp* [$master getName]]} {
    lappend targets [get_pins [$inst getName]/GATE]
  }
}
if {[llength $targets] == 0} {
  error "reset paths: no SRAM enables or clock gate enables found"
}
set pin_count [llength $targets]
set ports [get_ports -quiet {act_ready map_ready res_valid}]
if {[llength $ports] != 3} {
  error "reset paths: [llength $ports] of the ports act_ready, map_ready and res_valid found"
}
lappend targets {*}$ports

set worst ""
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -from $sources -to $targets -path_delay max -scene $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "reset paths: no timed path from the reset copies at the $corner corner"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts [format "reset paths %-5s setup worst slack %8.3f ns over %d pins and 3 ports" $corner $slack $pin_count]
  foreach port $ports {
    set port_paths [find_timing_paths -from $sources -to $port -path_delay max -scene $corner]
    if {[llength $port_paths] == 0} {
      error "reset paths: no timed path from the reset copies to [get_full_name $port] at the $corner corner"
    }
    puts [format "reset paths %-5s setup slack %8.3f ns at %s" $corner \
      [sta::time_sta_ui [[lindex $port_paths 0] slack]] [get_full_name $port]]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  set hold [find_timing_paths -from $sources -to $targets -path_delay min -scene $corner -group_path_count 1]
  if {[llength $hold] == 0} {
    error "reset paths: no hold path from the reset copies at the $corner corner"
  }
  set hold_slack [sta::time_sta_ui [[lindex $hold 0] slack]]
  puts [format "reset paths %-5s hold  worst slack %8.3f ns" $corner $hold_slack]
  if {$hold_slack < $worst} {
    set worst $hold_slack
  }
}
report_checks -from $sources -to $targets -path_delay max -scenes slow -format full -fields {slew cap fanout}
report_checks -from $sources -to $ports -path_delay max -scenes slow -format full -fields {slew cap fanout}

if {$worst < 0} {
  error "reset paths: worst slack $worst ns"
}
puts "reset paths: pass"
