source $::env(FLOW_DIR)/common.tcl
load_stage $build/1_synth.odb
require_constrained
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# PORT BUFFERS
# Every port but the clocks meets a buffer of its own, so that its load and drive do not hang on the logic behind
# it. buffer_ports passes over inputs held by case analysis, so test_mode is freed for it. The scan ports drive
# nothing until the chains are stitched, which buffers them then.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell [lindex [get_lib_cells $::env(PORT_BUFFER)] 0]
read_constraints

# SYNTHESISED AREA
set cell_area 0.0
set macro_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flops
    }
  }
}

# OUTLINE
# The die is a fixed input. The arms must still hold the macro rows and their channels.
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite CoreSite] ne "NULL"} {
    set site [$library findSite CoreSite]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
proc macro_size {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp $pattern [$inst getName]]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    }
  }
  error "no macro matches $pattern"
}
lassign [macro_size {u_cmap0\M}] map_width macro_height
lassign [macro_size {u_state0\M}] state_width

# The west and south margins are thin because the feeders lie there inside the core: TopMetal1 over the rows
# on the west, and Metal5 over a band without rows on the south.
set margin_west [expr {10 * $site_width}]
set margin_east [expr {84 * $site_width}]
set margin_south $row_height
set margin_north [expr {11 * $row_height}]
set feeder_band $::env(FEEDER_BAND)

# Each half of the die must hold whole sites and rows after its margin, so that the notch falls on the grid.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set arm_sites [expr {($die_width / 2 - $margin_west) / $site_width}]
set arm_rows [expr {($die_height / 2 - $margin_south) / $row_height}]
if {abs($arm_sites - round($arm_sites)) > 1e-6 || abs($arm_rows - round($arm_rows)) > 1e-6} {
  error "die $die_width x $die_height um is off the grid of [expr {2 * $site_width}] x [expr {2 * $row_height}] um"
}

# The south arm holds four map banks and five channels, the north arm one state bank and a unit channel.
set min_width [expr {max($margin_west + $margin_east + 4 * $map_width + 5 * $channel,
  2 * ($margin_west + $state_width + $::env(UNIT_CHANNEL)))}]
set min_arm [expr {3 * $macro_height + 2 * $::env(UNIT_CHANNEL) + 2 * $channel + $::env(INTERP_CHANNEL) + $feeder_band}]
if {$die_width < $min_width || $die_height - $margin_south - $margin_north < 2 * $min_arm} {
  error "die $die_width x $die_height um cannot hold the macro rows"
}
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set core_x1 [expr {$die_width - $margin_east}]
set core_y1 [expr {$die_height - $margin_north}]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_west $margin_south $core_x1 $core_y1]
source $platform/make_tracks.tcl

# TRACKS
# The cells' pins lie on a grid of 0.48 um across the rows and 0.42 um along them, which the platform's tracks
# miss on the lower layers. Those layers get tracks on the cells' grid, and the router then finds most pins on
# a track.
foreach name $::env(CELL_GRID_LAYERS) {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}

# The platform's TopMetal1 pitch of 2.28 um is closer than the layer's width and spacing (1.64 um each) allow, so
# global routing counted 44% more wires there than detailed routing could place. Its tracks are made at width
# plus spacing.
set grid [$block findTrackGrid [$tech findLayer TopMetal1]]
odb::dbTrackGrid_destroy $grid
make_tracks TopMetal1 -x_offset $::env(TOP_TRACK_OFFSET) -x_pitch $::env(TOP_TRACK_PITCH) \
  -y_offset $::env(TOP_TRACK_OFFSET) -y_pitch $::env(TOP_TRACK_PITCH)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# NOTCH
# The host-interface block fills the notch: rows end at its edges, a blockage keeps the placer out, and
# obstructions on every routing layer keep wires and straps out. The row just below the notch also ends at its
# west edge, because its upper rail would lie on the notch's edge and be cut away with the obstruction.
proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= [microns $notch_y] && [$box xMax] > [microns $notch_x]} {
    set name [$row getName]
    set row_site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {([microns $notch_x] - [lindex $origin 0]) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
  }
}
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

# FEEDER BAND
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [microns [expr {$margin_south + $feeder_band}]]} {
    odb::dbRow_destroy $row
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [microns $notch_x] [microns $notch_y] \
      [microns $die_width] [microns $die_height]
  }
}

# MACROS
# Each macro is found by its instance name. Orientation N leaves the pins on the bottom edge, FS (MX) on the top.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend ::placed $inst
}
set placed {}

# South arm rows, bottom to top: result band, C2 C3 T2 T3 (pins up), interpolator channel, C0 C1 T0 T1
# (pins down), solve channel, SC and the flow tables (pins down).
set south_free [expr {$notch_y - $margin_south - $feeder_band - 3 * $macro_height - $channel}]
set result_band [expr {($south_free - $::env(INTERP_CHANNEL)) * 0.4}]
set solve_channel [expr {$south_free - $::env(INTERP_CHANNEL) - $result_band}]
set lower_row [expr {$margin_south + $feeder_band + $result_band}]
set upper_row [expr {$lower_row + $macro_height + $::env(INTERP_CHANNEL)}]
set table_row [expr {$upper_row + $macro_height + $solve_channel}]
set gap [expr {min($::env(UNIT_CHANNEL), ($core_x1 - $margin_west - 4 * $map_width - 2 * $channel) / 3.0)}]
set first_column [expr {($margin_west + $core_x1 - 4 * $map_width - 3 * $gap) / 2}]
proc column {index} {
  return [expr {$::first_column + $index * ($::map_width + $::gap)}]
}
foreach bank {0 1} {
  put_macro [find_macro "u_cmap$bank\\M"] [column $bank] $upper_row R0
  put_macro [find_macro "u_cmap[expr {$bank + 2}]\\M"] [column $bank] $lower_row MX
  put_macro [find_macro "u_tmap$bank\\M"] [column [expr {$bank + 2}]] $upper_row R0
  put_macro [find_macro "u_tmap[expr {$bank + 2}]\\M"] [column [expr {$bank + 2}]] $lower_row MX
}

# The solve chain runs from the east toward the integrators in the north arm, so the last stage's table sits
# west. SC takes the west column and the tables the east ones, which leaves the column under the neck open for
# the nets between the arms.
put_macro [find_macro {u_surge\M}] [column 0] $table_row R0
set stages [llength [lsearch -all -regexp [lmap inst $macros {$inst getName}] {u_flow\W*\d}]]
if {$stages > 3} {
  error "$stages flow tables do not fit beside SC"
}
for {set stage 0} {$stage < $stages} {incr stage} {
  put_macro [find_macro "u_flow\\W*$stage\\M"] [column [expr {3 - $stage}]] $table_row R0
}

# North arm, bottom to top: P at the west (pins up), integrator region, S0 (pins up), state channel, S1 (pins
# down), ring and BIST band. Both state banks sit high in the arm, so nothing blocks the neck but P.
set north_free [expr {$core_y1 - $notch_y - 3 * $macro_height - $channel}]
set state1_row [expr {$core_y1 - $macro_height - $north_free * 0.12}]
set state0_row [expr {$state1_row - $macro_height - $::env(STATE_CHANNEL)}]
put_macro [find_macro {u_exponent\M}] $margin_west [expr {$notch_y + $channel}] MX
put_macro [find_macro {u_state0\M}] $margin_west $state0_row MX
put_macro [find_macro {u_state1\M}] $margin_west $state1_row R0

if {[llength $placed] != [llength $macros]} {
  error "placed [llength $placed] of [llength $macros] macros"
}
require_legal_macros

# KEEP-OUTS
# The rows end at the halo, and a hard blockage over each macro and its halo keeps the global placer out too.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(MIN_ROW_WIDTH)
foreach inst $placed {
  set box [$inst getBBox]
  set halo [microns $::env(MACRO_HALO)]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# STATE CHANNEL
# The channel between the state banks opens only to the east. At the full density the integrators' cells filled
# it, and their nets ran along it and overflowed global routing at its mouth. A partial blockage keeps the
# channel for the banks' own registers and the wires that pass. Global placement removes it when done.
set state0 [[find_macro {u_state0\M}] getBBox]
set state1 [[find_macro {u_state1\M}] getBBox]
set dbu [$block getDbUnitsPerMicron]
create_blockage -region [list [expr {[$state0 xMin] / double($dbu)}] [expr {[$state0 yMax] / double($dbu)}] \
  [expr {[$state1 xMax] / double($dbu)}] [expr {[$state1 yMin] / double($dbu)}]] -max_density $::env(STATE_CHANNEL_DENSITY)

# SUMMARY
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set scan_area [expr {$flops * ([master_area sg13g2_sdfrbpq_1] - [master_area sg13g2_dfrbpq_1])}]
set l_area [expr {($core_x1 - $margin_west) * ($core_y1 - $margin_south) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
set summary [open $build/floorplan.txt w]
foreach {key value} [list die_width_um $die_width die_height_um $die_height die_area_um2 [expr {$die_width * $die_height}] \
    notch_x_um $notch_x notch_y_um $notch_y core_l_area_um2 $l_area macro_area_um2 $macro_area \
    synth_cell_area_um2 $cell_area flops $flops scan_area_um2 $scan_area \
    utilization_now_pct [expr {100.0 * ($macro_area + $cell_area) / $l_area}] \
    utilization_scan_pct [expr {100.0 * ($macro_area + $cell_area + $scan_area) / $l_area}]] {
  puts $summary [format "%-26s %.2f" $key $value]
}
close $summary
puts [exec cat $build/floorplan.txt]

save_stage 2_1_floorplan
