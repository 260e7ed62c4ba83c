# Top level (dsc_top) with four dsc_part partitions.
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic: a ceiling of twice the estimate of 10,000 cells
cells = 20000

[limits]
# the 2.5% static drop is shared: 1.5% inside a partition, 1.0% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# long-life grade: maximum transition on data nets
max_slew_ns = 1.0
# bound on the Gray-pointer crossings and the asynchronous reset inputs
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# channelizer input, west edge, adjacent neighbour
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# trigger and configuration stream, north edge
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# capture output on the link clock, east edge, framer in the far corner
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained drain: words on the capture stream per link cycle, in percent
[[goal]]
figure = "bench_drain_pct"
min = 99.0
