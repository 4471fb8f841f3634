# Mulhouse-CFE sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 66000

# Static IR drop: the block's share of the chip's 3% per rail, since the drops of the block and the top add
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clock by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface, specific entries ahead of the catch-all
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_estimate"
max = 1088

[[goal]]
figure = "bench_latency_cycles"
max = 1400

# Outline at 53% starting utilization and 1.3:1, from the frozen RTL's synthesized area:
# 1,867.0 x 1,436.1 um
[[goal]]
figure = "die_area_um2"
max = 2681199
