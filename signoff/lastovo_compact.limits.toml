# Lastovo-LDPC decoder, compact derivative: the specification's limits for the flat block.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram7_64x256 = 2.0 }

# Core clock and register-port clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.120]

# Streams, functional mode
[[timing.port]]
name = ["in_data*", "in_last", "out_data*", "out_last"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Stream handshakes, functional mode
[[timing.port]]
name = ["in_valid", "in_ready", "out_valid", "out_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Status, functional mode
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Register port on reg_clk, functional mode
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan data ports, every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Any other timed port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Clock drivers
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_L"

# Drivers and loads of all other ports, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Iteration time, averaged over the sustained workload (FIGURE iteration_cycles)
[[goal]]
figure = "bench_iteration_cycles"
max = 1152

# Outline of the compact derivative: 2:1, long edge south, 15% below release 1.0's 53,366 um2
[[goal]]
figure = "die_area_um2"
max = 45360
