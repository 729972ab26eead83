# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The timing views carry the block's tree in their arcs and give it as clock tree paths. With ideal clocks OpenSTA
# takes the tree back out of every arc, so the wrapper's clocks are propagated.
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]

# CLK PORTS
set_input_delay -clock clk -max 4.1 [get_ports step_tick]
set_input_delay -clock clk -min 0.0 [get_ports step_tick]
set_input_delay -clock clk -max 3.0 [get_ports {act_valid act_data[*] map_valid map_data[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {act_valid act_data[*] map_valid map_data[*]}]
set_output_delay -clock clk -max 3.0 [get_ports {act_ready map_ready}]
set_output_delay -clock clk -min 0.0 [get_ports {act_ready map_ready}]
set_input_delay -clock clk -max 3.75 [get_ports res_ready]
set_input_delay -clock clk -min 0.0 [get_ports res_ready]
set_output_delay -clock clk -max 3.75 [get_ports {res_valid res_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {res_valid res_data[*]}]
set_input_delay -clock clk 0.0 [get_ports rst_n]

# RING_CLK PORTS
set_input_delay -clock ring_clk -max 22.5 [get_ports {ring_sdi ring_shift ring_capture ring_update}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_sdi ring_shift ring_capture ring_update}]
set_output_delay -clock ring_clk -max 22.5 [get_ports {ring_sdo ring_busy}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_sdo ring_busy}]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# LOADS
set_load 0.010 [all_outputs]
