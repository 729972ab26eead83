# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# Hold the test ports at their functional values: test_mode steers the reset bypass and the clock gates' test enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mvem_common.sdc

# CLK: STEP TICK
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.1 [get_ports step_tick]
set_input_delay {*}$core -min 0.0 [get_ports step_tick]

# CLK: ACTUATOR AND MAP-LOAD STREAMS
set host_inputs [get_ports {act_valid act_data[*] map_valid map_data[*]}]
set host_outputs [get_ports {act_ready map_ready}]
set_input_delay {*}$core -max 3.0 $host_inputs
set_input_delay {*}$core -min 0.0 $host_inputs
set_output_delay {*}$core -max 3.0 $host_outputs
set_output_delay {*}$core -min 0.0 $host_outputs

# CLK: RESULT STREAM
set_input_delay {*}$core -max 3.75 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.75 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# SCAN INPUTS
# scan_en is 0 in this mode, so a scan input reaches only the deselected scan pin of its chain's first flop and
# steers nothing. The specification budgets scan ports in shift alone, so here they are held at 0 and not timed.
set_case_analysis 0 [get_ports {scan_in[*]}]

# RING_CLK: RING PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_sdi ring_shift ring_capture ring_update}]
set ring_outputs [get_ports {ring_sdo ring_busy}]
set_input_delay {*}$ring -max 22.5 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 22.5 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# RESET PINS
# Each reset pin enters its own two-flop synchroniser like any asynchronous input, so it gets a bounded delay to the
# first stage in place of a clocked budget, and no hold check. The zero input delays only name the synchroniser's
# clock, so that its first stage is a constrained endpoint.
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay 7.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLK: CORE RESET TREE
# Each unit's copy of the core reset asserts just after a clk edge and clears the registers behind the SRAM and clock
# gate enables, which must settle again before the next edge. The tree from each copy to its clear pins is therefore
# bounded, so that the clear-to-output paths keep the rest of the cycle. The flow's reset path report times those paths.
set_max_delay 2.5 -ignore_clock_latency -from [get_cells *_reset.copy*] -to [all_registers -async_pins]

source constraints/mvem_crossings.sdc
