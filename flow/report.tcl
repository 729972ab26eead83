source $::env(FLOW_DIR)/common.tcl
set stage $::env(REPORT_STAGE)
load_stage $build/$stage.odb
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# SLACK
set slack [open $reports/${stage}_slack.txt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set value [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    puts $slack [format "%-5s %s worst slack %8.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold "}] $value]
  }
  puts $slack [format "%-5s setup TNS        %8.3f ns" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
close $slack
puts [exec cat $reports/${stage}_slack.txt]

# PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/${stage}_setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/${stage}_setup_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format short \
  > $reports/${stage}_setup_short.txt
set cells 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set area [open $reports/${stage}_area.txt w]
puts $area [format "standard cells %d, %.0f um2" $cells $cell_area]
close $area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
