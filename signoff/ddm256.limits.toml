# Lourmarin-DDM, the specification's limits for the level ddm256, the 256-point derivative
kind = "block"
kit = "ihp-sg13g2"
# twice the planned placed cells of about 53,000
cells = 106000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock, 122.76 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.145
uncertainty_ns = [0.05, 0.25]

# scan shift, 20 MHz on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# samples
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

# replica and configuration stream
[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# map stream
[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# reset and test pins in functional mode
[[timing.port]]
name = "*"
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput with both codes, from the bench's sustained full-load run
[[goal]]
figure = "bench_window_cycles"
max = 1344

# last new sample to last zoom update
[[goal]]
figure = "bench_window_latency_cycles"
max = 2688
