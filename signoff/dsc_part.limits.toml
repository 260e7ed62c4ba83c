# Capture partition (dsc_part), hardened and placed four times in dsc_top.
# Port budgets of the partition are the implementation's and are not listed here.
kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling of twice the estimate of 18,000 cells
cells = 36000

[limits]
# the 2.5% static drop is shared: 1.5% inside the partition, 1.0% in the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# long-life grade: maximum transition on data nets
max_slew_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# outline at RTL freeze: 1.5:1 at 52 % utilization of the routed standard-cell and SRAM area
# (578,378 + 600,410 um2) gives a core of 2,266,900 um2, and the core margins add about 38,800 um2;
# the bounds allow 52 +/- 1 % utilization
[[goal]]
figure = "die_area_um2"
min = 2263000
max = 2350000
