# RING_CLK TO CLK
# The update and capture requests each enter a two-flop synchroniser. The wire to its first stage gets one core
# period, measured without clock latency, and no hold check, since the two clocks keep no fixed phase.
set request_syncs [get_pins {u_ring.update_request_sync.stage[0]*/D u_ring.capture_request_sync.stage[0]*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_syncs
set_false_path -hold -from [get_clocks ring_clk] -to $request_syncs

# The core samples the shift rank only while the request holds ring_busy high, so the rank cannot change then.
# The sample is bounded like a synchroniser's first stage and has no hold check.
set sample [get_pins {u_ring.sample[*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $sample
set_false_path -hold -from [get_clocks ring_clk] -to $sample

# CLK TO RING_CLK
# The acknowledges return through two-flop synchronisers on ring_clk, bounded like the requests.
set acknowledge_syncs [get_pins {u_ring.update_acknowledge_sync.stage[0]*/D u_ring.capture_acknowledge_sync.stage[0]*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_syncs
set_false_path -hold -from [get_clocks clk] -to $acknowledge_syncs

# The ring loads the status snapshot only once the capture acknowledge is seen, and the core holds the snapshot
# while the acknowledge is up.
set capture [get_pins {u_ring.shift_rank[*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to $capture
set_false_path -hold -from [get_clocks clk] -to $capture
