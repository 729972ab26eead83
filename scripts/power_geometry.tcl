set database $::env(CHECK_DB)
set out $::env(EM_WORK)
if {![file isfile $database]} {
  puts "power_geometry: no database $database"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# GRID
# One row a wire, one row a cut layer of each via with its number of cuts, one row a supply tap, one row a shape of
# a macro's supply pin and one row an instance. Coordinates are in um.
set grid [open $out/grid.csv w]
puts $grid "net,kind,layer,x0,y0,x1,y1,width,cuts"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "power_geometry: no net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [format "%.3f,%.3f,%.3f,%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set cuts [dict create]
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} {
            dict incr cuts [$layer getName]
          }
        }
        dict for {layer count} $cuts {
          puts $grid "$name,via,$layer,$corners,0,$count"
        }
      } else {
        set width [expr {min([$box getDX], [$box getDY]) / $dbu}]
        puts $grid "$name,wire,[[$box getTechLayer] getName],$corners,[format %.3f $width],0"
      }
    }
  }
}
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      puts $grid [format "%s,tap,%s,%.3f,%.3f,%.3f,%.3f,0,0" $name [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
# A macro's supply pins join the straps over it, so each pin shape is a row of its own (kind pin), on the net of its
# terminal, with its width.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    puts "power_geometry: macro [$inst getName] in orientation $orient"
    exit 1
  }
  set bbox [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {$name ni {VDD VSS}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        # The masters' origin is their lower left corner, so each orientation maps a shape within the bounding box.
        if {$orient in {R0 MX}} {
          set x0 [expr {[$bbox xMin] + [$geometry xMin]}]
          set x1 [expr {[$bbox xMin] + [$geometry xMax]}]
        } else {
          set x0 [expr {[$bbox xMax] - [$geometry xMax]}]
          set x1 [expr {[$bbox xMax] - [$geometry xMin]}]
        }
        if {$orient in {R0 MY}} {
          set y0 [expr {[$bbox yMin] + [$geometry yMin]}]
          set y1 [expr {[$bbox yMin] + [$geometry yMax]}]
        } else {
          set y0 [expr {[$bbox yMax] - [$geometry yMax]}]
          set y1 [expr {[$bbox yMax] - [$geometry yMin]}]
        }
        puts $grid [format "%s,pin,%s,%.3f,%.3f,%.3f,%.3f,%.3f,0" $name [$layer getName] [expr {$x0 / $dbu}] \
          [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {min($x1 - $x0, $y1 - $y0) / $dbu}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $grid [format "%s,%s,,%.3f,%.3f,%.3f,%.3f,0,0" [$inst getName] [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $grid

# CLOCK TRUNKS
# A clock's trunks are its nets with a non-default rule. A clock without such nets has its port net in their place.
proc clock_of {port} {
  set network {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend network $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $network
}
set trunks {}
foreach port {clk ring_clk} {
  set ruled {}
  foreach net [clock_of $port] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ruled [list $port $net ndr]
    }
  }
  if {[llength $ruled] == 0} {
    set ruled [list [list $port [[$block findBTerm $port] getNet] port]]
  }
  lappend trunks {*}$ruled
}

set trunk_file [open $out/trunks.csv w]
puts $trunk_file "net,clock,rule,kind,layer,width,length,cuts,pin_cap_pf"
foreach trunk $trunks {
  lassign $trunk port net rule
  set name [$net getName]
  set pin_cap 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [get_lib_pins -quiet "*/[$master getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 0} {
      puts "power_geometry: no Liberty pin for [$master getName]/[[$iterm getMTerm] getName] on $name"
      exit 1
    }
    set pin_cap [expr {$pin_cap + [get_property [lindex $pin 0] capacitance]}]
  }
  # Wires and vias are read by walking the wire's path, which the Tcl interface gives no shape iterator for.
  set wire [$net getWire]
  set shapes 0
  if {$wire ne "NULL"} {
    set ndr [$net getNonDefaultRule]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode <= $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last] && $point ne $last} {
          set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
          set width [$layer getWidth]
          if {$ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
            set width [[$ndr getLayerRule $layer] getWidth]
          }
          puts $trunk_file [format "%s,%s,%s,wire,%s,%.3f,%.3f,0,%.6f" $name $port $rule [$layer getName] \
            [expr {$width / $dbu}] $length $pin_cap]
          incr shapes
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set cuts [dict create]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            dict incr cuts [[$box getTechLayer] getName]
          }
        }
        dict for {cut count} $cuts {
          puts $trunk_file [format "%s,%s,%s,via,%s,0,0,%d,%.6f" $name $port $rule $cut $count $pin_cap]
        }
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        incr shapes
      }
    }
    $decoder -delete
  }
  if {$shapes == 0} {
    puts $trunk_file [format "%s,%s,%s,unrouted,,0,0,0,%.6f" $name $port $rule $pin_cap]
  }
}
close $trunk_file
puts "power_geometry: grid of VDD and VSS, clock trunks [lmap trunk $trunks {[lindex $trunk 1] getName}]"
