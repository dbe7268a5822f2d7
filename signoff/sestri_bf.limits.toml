# Sestri-BF receive beamformer, specification limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 105,000 cells
cells = 210000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8
max_delay_ns = 8.0

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# scan ports, both modes
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ADC lanes, west edge
[[timing.port]]
name = ["adc_data*", "adc_valid", "adc_tag*"]
modes = ["func"]
input_ns = [0.0, 11.0]

# output stream, east edge
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]

# transmit marker, north edge
[[timing.port]]
name = ["tx_marker"]
modes = ["func"]
input_ns = [0.0, 3.2]

# APB, north edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 10.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# sustained throughput, from the workload run of the testbench
[[goal]]
figure = "bench_line_sample_cycles"
max = 25.0
