set database $::env(CHECK_DB)
set limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.0}]
set trial [expr {[info exists ::env(CLOCK_TRIAL)] && $::env(CLOCK_TRIAL)}]
if {![file isfile $database]} {
  puts "check_clock_tree: no database $database"
  exit 1
}

# SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $database
set block [ord::get_db_block]

# TREE
# Nets are followed from each clock port through buffers, inverters and clock gates. Without a tree, one net
# drives thousands of sinks, and the insertion delay of such a net means nothing.
proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set leaf_limit [expr {[info exists ::env(CLOCK_LEAF_LIMIT)] ? $::env(CLOCK_LEAF_LIMIT) : 64}]
set widest 0
set widest_net ""
set tree_cells 0
foreach port {clk ring_clk} {
  set macro_sinks($port) {}
  set queue [list [[$block findBTerm $port] getNet]]
  set levels($port) 0
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
          incr tree_cells
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          incr sinks
          if {[[$inst getMaster] isBlock]} {
            lappend macro_sinks($port) "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      if {$sinks > $widest} {
        set widest $sinks
        set widest_net [$net getName]
      }
    }
    if {[llength $next]} {
      incr levels($port)
    }
    set queue $next
  }
}
puts "clock network: $tree_cells buffers, inverters and gates, levels clk $levels(clk), ring_clk $levels(ring_clk);\
  widest net $widest_net with $widest sinks"
set has_tree [expr {$widest <= $leaf_limit}]
if {!$has_tree && !$trial} {
  puts "FAIL no clock tree in $database: $widest_net drives $widest sinks (at most $leaf_limit on a leaf)"
  exit 1
}

# TIMING
set ::clock_tree_built $has_tree
read_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/mvem_func.sdc"}]
# The estimate takes the platform's wire RC with the slow corner's capacitance scale, as the flow does.
set scale [dict get $::env(WIRE_CAP_SCALE) slow]
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {![regexp {^set_(layer|wire)_rc } $line]} continue
  set options [lrange $line 1 end]
  set at [lsearch -exact $options -capacitance]
  if {$at >= 0} {
    lset options $at+1 [expr {[lindex $options $at+1] * $scale}]
  }
  [lindex $line 0] {*}$options
}
close $file
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "slow corner, [expr {$has_tree ? "propagated clocks" : "ideal clocks, arrivals over the unbuffered nets"}], $parasitics, the SDC's late derate"

# INSERTION DELAY
# Latency is the rising clock's late arrival at each sink: register clock pins and the SRAMs' clock pins.
set sink_file ""
if {[info exists ::env(CLOCK_SINKS)] && $::env(CLOCK_SINKS) ne ""} {
  set sink_file [open $::env(CLOCK_SINKS) w]
  puts $sink_file "clock,kind,pin,insertion_ns"
}
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
set failures 0
set over 0
foreach clock {clk ring_clk} {
  foreach kind {register sram} {
    set values($kind) {}
  }
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_full_name $pin] ni $macro_names} {
      lappend sinks [list register $pin]
    }
  }
  foreach pin $macro_pins {
    if {[get_full_name $pin] in $macro_sinks($clock)} {
      lappend sinks [list sram $pin]
    }
  }
  foreach sink $sinks {
    lassign $sink kind pin
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      puts "FAIL no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend values($kind) $value
    if {$value > $limit} {
      incr over
    }
    if {$sink_file ne ""} {
      puts $sink_file [format "%s,%s,%s,%.4f" $clock $kind [get_full_name $pin] $value]
    }
  }
  if {[llength $values(register)] == 0} {
    puts "FAIL $clock has no register sinks"
    incr failures
    continue
  }
  set register_max [tcl::mathfunc::max {*}$values(register)]
  set register_min [tcl::mathfunc::min {*}$values(register)]
  puts [format "%-8s registers %5d  max %.3f  min %.3f  skew %.3f ns" $clock [llength $values(register)] \
    $register_max $register_min [expr {$register_max - $register_min}]]
  if {[llength $values(sram)]} {
    set sram_max [tcl::mathfunc::max {*}$values(sram)]
    set sram_min [tcl::mathfunc::min {*}$values(sram)]
    set against [expr {max($sram_max - $register_min, $register_max - $sram_min)}]
    puts [format "%-8s SRAM pins %5d  max %.3f  min %.3f  skew %.3f ns, against registers %.3f ns" $clock \
      [llength $values(sram)] $sram_max $sram_min [expr {$sram_max - $sram_min}] $against]
  }
  foreach kind {register sram} {
    foreach value $values($kind) {
      if {$value > $limit} {
        incr failures
        puts "FAIL $clock has $kind sinks over the $limit ns insertion limit"
        break
      }
    }
  }
}
if {$sink_file ne ""} {
  close $sink_file
}
puts "sinks over $limit ns: $over"
if {!$has_tree} {
  puts "FAIL a database without a clock tree gives no result"
  exit 1
}
puts "check_clock_tree: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
