# Resist-heating dose corrector: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"               # Metal1 to Metal5 carry signals
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# Shot in, west edge
[[timing.port]]
name = ["shot_in_valid", "shot_in_data*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["shot_in_ready"]
modes = ["func"]
output_ns = [0.0, 3.5]

# Corrected shot out, east edge
[[timing.port]]
name = ["shot_out_valid", "shot_out_data*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["shot_out_ready"]
modes = ["func"]
input_ns = [0.0, 4.0]

# AHB-Lite, south edge (the bus releases hresetn on an hclk edge)
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan shift, south edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_shot_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 19

# Outline: at most release 1.0's 2,448 x 1,530 um (1.6:1), frozen at RTL freeze with cells and macros at 52% of
# the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 3745440
