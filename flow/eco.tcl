source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocked.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
set stage $::env(ECO_STAGE)
open_eco_stage $::env(ECO_INPUT).odb $stage $::env(ECO_EXTRACT)
set block [ord::get_db_block]

# REBUFFER CHAINS
# The global route stage's setup repair strings rebuffer cells into chains (40 buf_1 cells on its worst path in run
# eleventh-pass), and that stage keeps them. They are removed here, and the nets that they joined lose their wires.
# The removal comes before the estimates, since the repair stopped on an inconsistent parasitics state (EST-0104)
# when it came after them.
set before_chains [record_nets]
set chains_removed [remove_chained_rebuffers]
puts "eco: chained rebuffer cells removed $chains_removed"
unroute_changed_nets $before_chains

# ESTIMATES
# Incremental global routing of the nets that the repair changed aborted on a heap underflow in the router's 3D
# maze (GRT-0183) in the middle of this repair in run eighth-rerun. The changed nets therefore take placement
# estimates while the repair runs, and the global router sees them once, after legalisation.
# The extraction still holds the removed cells and their output nets, so the reader's warnings that it cannot
# find them (STA-1648 and STA-1650) are expected, and are suppressed while it reads.
estimate_parasitics -placement
if {$chains_removed} {
  suppress_message STA 1648
  suppress_message STA 1650
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/$::env(ECO_EXTRACT)_$corner.spef
}
if {$chains_removed} {
  unsuppress_message STA 1648
  unsuppress_message STA 1650
}

# Nets that the shift hold repair or the chain removal changed have lost their wires, and their extracted
# parasitics no longer match their pins, so they are estimated again. The estimates do not reach the timer's
# delays by themselves, so every delay is then computed again. In scratch a path read -0.14 ns both before and
# after its net was estimated again, and +0.31 ns once the delays were recomputed.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
sta::delays_invalid
report_stage_timing ${stage}_before

# HEAVY LOADS
# The repair estimates again every net that it touches, and in run twelfth-pass the second pass then read 0.09 pF
# and +0.33 ns where the routed net carried 0.31 pF and the reset path into u_interp_gate missed by 0.49 ns. The
# heavy nets and the gates on the reset paths that need a buffer are therefore found on the extraction, before the
# repair, and buffered after it.
set heavy_nets [heavy_nets $::env(ECO_WIRE_LOAD)]
puts "eco: nets of $::env(ECO_WIRE_LOAD) pF or more [dict size $heavy_nets]"
set reset_wires [reset_enable_long_wires $::env(ECO_WIRE_REACH) $heavy_nets $::env(ECO_SETUP_MARGIN)]

# The heavy loads on paths that the extraction puts under the margin are taken too. In run twelfth-pass the
# integrator's a21oi_2 drove 0.17 pF on a path that the repair's estimates read above the margin, and that ended
# 0.06 ns below zero.
set extracted_paths [short_paths $::env(ECO_SETUP_MARGIN)]
set extracted_wires [long_wire_pins $::env(ECO_WIRE_REACH) $heavy_nets {} $extracted_paths]
puts "eco: gates with a heavy load on an extracted path below the margin [llength $extracted_wires]"
set cells [record_cells]
set nets [record_nets]

# ELECTRICAL
# Slew and load are repaired again on the extracted wires, since global routing's estimate left SRAM pins and the
# scan enable's leaves over their limits at sign-off in run sixth-pass.
repair_electrical -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint

# SETUP AND RECOVERY
# Recovery on the asynchronous clears is a setup check to the repair, so the reset tree is sized with the data
# paths. Nets that this stage changes are timed on placement estimates until they are routed, and in run
# ninth-pass the worst of them lost 0.09 ns to routing, so the repair aims above zero.
set_gate_enable_margin 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -sequence sizeup,swap
set_gate_enable_margin 0

# HOLD
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Hold buffers can land in front of a long wire, so their loads are checked once more.
repair_electrical -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
puts "eco: pins over a limit on their routed wires [repair_routed_loads $::env(ECO_LOAD_BUFFER) $::env(ECO_LOAD_MARGIN)]"

# LONG WIRES
# Heavy loads are buffered on paths under the setup margin, read on the repair's estimates here and on the
# extraction before it. A far next pin counts only on a path under zero after the repair, where the distance rule
# had served before. The gates found on the reset paths before the repair get their buffers here too.
set short_paths [short_paths $::env(ECO_SETUP_MARGIN)]
set long_wires [long_wire_pins $::env(ECO_WIRE_REACH) $heavy_nets 0 $short_paths]
set long_wires [lsort -unique [concat $long_wires $extracted_wires]]
set reset_wires [lmap pin $reset_wires {expr {$pin in $long_wires ? [continue] : $pin}}]
puts "eco: gates with a long wire on a short path buffered [buffer_long_wires $::env(ECO_LOAD_BUFFER) $long_wires]"
puts "eco: gates with a long wire on a reset path buffered [buffer_long_wires $::env(ECO_LOAD_BUFFER) $reset_wires]"

# LEGALISATION
legalise_repaired $cells
set changed [unroute_changed_nets $nets]
end_eco_global_route $stage
report_stage_timing ${stage}_repaired

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: func repair changed [llength $changed] nets, $unrouted nets to route"

# INCREMENTAL ROUTE
route_eco_stage $stage
