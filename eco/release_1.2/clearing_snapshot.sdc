# Release 1.2 clear flag

# The core loads the clear flag for the last time at the edge at which the synchronized snapshot
# request rises, one core_clk period after the request can first be caught. The flag leaves the
# ring node at the same edge as the request, so it is bounded like the Gray pointers and has at
# least 13.333 - 6.0 ns, less skew and setup, to settle before that load.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_core_registers/clear_held*/D]
