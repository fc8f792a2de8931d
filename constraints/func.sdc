# Lohja-DEMOD functional mode

# core clock
create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2} {
    create_clock -name rx_clk$lane -period 50.0 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 1.500 [get_clocks rx_clk$lane]
}

# ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.000 [get_clocks ring_clk]

set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test_mode low so that every clock_mux passes its functional clock and the reset
# synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low so that every scan flop takes D and the SRAM chip selects follow the wrappers.
set_case_analysis 0 [get_ports scan_en]

# The tester holds the chain inputs low outside shift, so the first flop of each chain sees a
# constant on its scan input.
set_case_analysis 0 [get_ports scan_in*]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# lane data, against rx_clkN at the pin
foreach lane {0 1 2} {
    set_input_delay -clock rx_clk$lane -min 3.0 [get_ports rx_data$lane*]
    set_input_delay -clock rx_clk$lane -max 22.0 [get_ports rx_data$lane*]
}

# byte link
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0.0 [get_ports byte_ready]
set_input_delay {*}$core_outside -max 6.7 [get_ports byte_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports {byte_data* byte_valid}]
set_output_delay {*}$core_outside -max 6.0 [get_ports {byte_data* byte_valid}]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_outside -max 45.0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_outside -max 40.0 [get_ports {ring_out_data* ring_out_frame}]

# The chain outputs follow the last flop of each chain but are sampled only in shift, where
# shift.sdc times them on test_clk. Here they are bounded to one core_clk period, with no hold
# check, so that no output leaves the block untimed.
set_max_delay 13.333 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# The resets are asserted at any time and released through reset_sync or sync_2ff in every
# domain that they reach, so their paths are bounded to one core_clk period with no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rx_rst_n* core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n* core_rst_n ring_rst_n}]

# Lane buffer words, the configuration staging bank and the snapshot bank are held while the
# synchronized handshake that selects them settles, and the handshakes pass sync_2ff. Each
# crossing between asynchronous clocks is therefore bounded to one core_clk period, with no
# hold check.
foreach {launch capture} {
    rx_clk0 core_clk  rx_clk1 core_clk  rx_clk2 core_clk
    ring_clk core_clk  core_clk ring_clk
} {
    set_max_delay 13.333 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# The Gray pointers of each elastic buffer must reach the first sync_2ff stage well inside a
# core_clk cycle, so that a pointer and the buffer word that it releases stay in order.
# Generate-block names hold escaped brackets, hence g_lane?N?.
foreach lane {0 1 2} {
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] \
        -to [get_pins g_lane?$lane?.u_frontend/*stage1*/D]
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] \
        -to [get_pins g_lane?$lane?.u_capture/*stage1*/D]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# The core loads the clear flag for the last time at the edge at which the synchronized snapshot
# request rises, one core_clk period after the request can first be caught. The flag leaves the
# ring node at the same edge as the request, so it is bounded like the Gray pointers and has at
# least 13.333 - 6.0 ns, less skew and setup, to settle before that load.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_core_registers/clear_held*/D]
