name,figure,value
mvem,bench_peak_from_ns,71096
mvem,bench_peak_to_ns,74936
mvem,bench_step_cycles,128
mvem,bench_step_latency,35
mvem,bench_surge_cycles,512
mvem,bench_surge_recirculations,192
mvem,cell_area_um2,1.45167e+06
mvem,core_area_um2,5.26013e+06
mvem,die_area_um2,5.4697e+06
mvem,excepted_endpoints,1174
mvem,exceptions,16
mvem,hold_slack_ns,-0.035285
mvem,max_delays_ns,10
mvem,period_ns,7.5
mvem,power_mw,191.42
mvem,setup_slack_ns,-0.527286
mvem,surge_issue_cycles,128
mvem,synth_cells,141524
mvem,timed_endpoints,42312
mvem,wire_length_um,6.95113e+06
