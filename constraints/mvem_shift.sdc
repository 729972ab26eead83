# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Shift through every chain: scan_en selects the scan inputs, test_mode bypasses the reset synchronisers and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/mvem_common.sdc

# CLK: CORE, HOST AND SCAN PORTS
# The tester drives the core reset in step with clk here, because test_mode bypasses its synchroniser.
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n step_tick act_valid act_data[*] map_valid map_data[*] res_ready test_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {act_ready map_ready res_valid res_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 18.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 18.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# RING_CLK: RING PORTS AND THE RING CHAIN
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_sdi ring_shift ring_capture ring_update scan_in[7]}]
set ring_outputs [get_ports {ring_sdo ring_busy scan_out[7]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

source constraints/mvem_crossings.sdc
