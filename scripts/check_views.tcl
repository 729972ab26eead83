set views $::env(VIEWS)
set design $::env(DESIGN_NAME)
set part $::env(PART)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc finish {} {
  puts "check_views $::part: $::failures failures"
  exit [expr {$::failures ? 1 : 0}]
}
proc box_text {box} {
  return [format "%s %d %d %d %d" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

switch $part {
  abstract {
    # ABSTRACT AGAINST THE DATABASE
    # The abstract is read as a library beside the final database, so that each of its pins can be compared with the
    # block's own pin.
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    read_lef -library $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$views/$design.lef has no macro $design"
      finish
    }
    if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail "macro is [$master getType] of [$master getWidth] x [$master getHeight], the die is [$die dx] x [$die dy]"
    }

    # PINS
    set signal_layers {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        fail "$name has no pin in the abstract"
        continue
      }
      if {[$mterm getIoType] ne [$term getIoType]} {
        fail "$name is [$mterm getIoType] in the abstract and [$term getIoType] in the database"
      }
      set wanted [lsort [lmap pin [$term getBPins] {box_text [lindex [$pin getBoxes] 0]}]]
      set found [lsort [concat {*}[lmap pin [$mterm getMPins] {lmap box [$pin getGeometry] {box_text $box}}]]]
      if {$wanted ne $found} {
        fail "$name shapes differ: abstract {$found}, database {$wanted}"
      }
      if {[$term getSigType] in {POWER GROUND}} {
        if {[llength $found] != 5 || [lsort -unique [lmap shape $found {lindex $shape 0}]] ne "TopMetal1"} {
          fail "$name has [llength $found] pins on [lsort -unique [lmap shape $found {lindex $shape 0}]], not five on TopMetal1"
        }
      } else {
        lappend signal_layers [lindex $found 0 0]
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        fail "the abstract's pin [$mterm getName] is not a port of the database"
      }
    }
    set supplies [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue]}}]
    if {[lsort $supplies] ne {VDD VSS}} {
      fail "supply pins are {$supplies}, not VDD and VSS"
    }

    # OBSTRUCTIONS
    # The notch stays free on every layer, TopMetal2 and TopVia2 carry nothing, every routing layer up to TopMetal1
    # is covered over the L, and no obstruction overlaps a pin on its layer.
    set notch_x [expr {[$die xMin] + [$die dx] / 2}]
    set notch_y [expr {[$die yMin] + [$die dy] / 2}]
    set l_area [expr {double([$die dx]) * [$die dy] - double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)}]
    set covered [dict create]
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {TopMetal2 TopVia2}} {
        fail "obstruction on $layer at [box_text $box]"
      }
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        fail "obstruction in the notch: [box_text $box]"
      }
      set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      if {[dict exists $covered $layer]} {
        set area [expr {$area + [dict get $covered $layer]}]
      }
      dict set covered $layer $area
    }
    if {![dict exists $covered OVERLAP] || abs([dict get $covered OVERLAP] - $l_area) > 1.0} {
      fail "the OVERLAP outline does not cover the L ([expr {[dict exists $covered OVERLAP] ? [dict get $covered OVERLAP] : 0}] of $l_area)"
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {![dict exists $covered $layer] || [dict get $covered $layer] < 0.999 * $l_area} {
        fail "$layer is not obstructed over the L"
      }
    }
    foreach mterm [$master getMTerms] {
      foreach pin [$mterm getMPins] {
        foreach shape [$pin getGeometry] {
          foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq [$shape getTechLayer] && [$box xMin] < [$shape xMax] && [$shape xMin] < [$box xMax] &&
                [$box yMin] < [$shape yMax] && [$shape yMin] < [$box yMax]} {
              fail "obstruction [box_text $box] covers pin [$mterm getName]"
            }
          }
        }
      }
    }
    puts "abstract: [llength [$master getMTerms]] pins, signal pins on [lsort -unique $signal_layers], obstructions on [lsort [dict keys $covered]]"
  }

  timing {
    # BLACK BOX
    # The wrapper instantiates the block from its Liberty at every corner and its abstract. Every port that the
    # functional view times must have a path at every corner. The test ports are held at 0 in that mode and the
    # result bits 52:48 are tied to 0, so the view gives them no arc.
    set corners $::env(VIEW_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $views/${design}_$corner.lib
    }
    read_lef $::env(TECH_LEF)
    read_lef $views/$design.lef
    read_verilog tests/cases/views/${design}_wrapper.v
    link_design ${design}_wrapper
    read_sdc tests/cases/views/${design}_wrapper.sdc
    set instance [get_cells u_$design]
    if {[llength $instance] != 1} {
      fail "the wrapper holds no $design"
      finish
    }
    set master [[ord::get_db] findMaster $design]
    foreach corner $corners {
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {[llength $cell] != 1} {
        fail "$corner Liberty has no cell $design"
        continue
      }
      # A bus is listed beside its bits, so only the bits and the scalar pins are compared.
      set names [lmap pin [get_lib_pins -of_objects $cell] {get_property $pin name}]
      set lib_pins [lsort [lmap name $names {expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}}]]
      set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      if {$lib_pins ne $lef_pins} {
        fail "$corner Liberty and abstract pins differ: [llength $lib_pins] and [llength $lef_pins]"
      }
    }
    set untimed {test_mode scan_en res_data[48] res_data[49] res_data[50] res_data[51] res_data[52] clk ring_clk}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in $untimed || [string match scan_* $name]} continue
      foreach corner $corners {
        set paths [find_timing_paths -through $port -path_delay max -scene $corner]
        if {[llength $paths] == 0} {
          fail "no path through $name at $corner"
        }
      }
    }
    foreach corner $corners {
      puts [format "%-5s setup worst slack %7.3f ns, hold worst slack %7.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
  }

  parasitics {
    # PARASITICS ON THE FINAL DATABASE
    # A driver may go without parasitics only if its net has no routed wire, as for the tree's dummy loads and
    # unloaded outputs.
    set corner $::env(CORNER)
    define_corners $corner
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    read_spef -corner $corner $views/${design}_$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
      fail "no annotation count in the report"
      finish
    }
    set routed {}
    foreach line [lrange [split $report \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        fail "the report names $name, which is neither a pin nor a port"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
        lappend routed $name
      }
    }
    puts "$corner: $count unannotated drivers, [llength $routed] of them on a routed net"
    if {[llength $routed]} {
      fail "routed nets without parasitics at $corner: [lrange $routed 0 4]"
    }
  }

  default {
    error "check_views: unknown part $part"
  }
}
finish
