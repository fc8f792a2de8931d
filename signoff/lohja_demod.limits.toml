# Lohja-DEMOD sign-off limits

kind = "block"
kit = "sky130hd"

# planned size, held as a ceiling of twice the estimate of 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# power of each SRAM macro for the drop analysis
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

# clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# lanes, west edge, against the clock at the pin
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [3.0, 22.0]
against = "pin"

# byte output, east edge
[[timing.port]]
name = "byte_ready"
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = "byte_data*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "byte_valid"
modes = ["func"]
output_ns = [0.0, 6.0]

# register ring, north edge
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 40.0]

# throughput: core cycles per decoded symbol in the sustained workload
[[goal]]
figure = "bench_symbol_cycles"
max = 1080.0

# outline fixed at RTL freeze: 45% utilization of the core less the keep-out at 1.6:1,
# die 3,331.78 x 2,086.24 um
[[goal]]
figure = "die_area_um2"
max = 6951000.0
