# dms_tap: the tap partition, hardened once and placed four times in dms_top.
# Limits from the specification. Port budgets of the partition follow the
# top's budgeting and stand in the project's own configuration.

kind = "block"
kit = "asap7"

# planned size 25,000 cells; ceiling at twice the estimate
cells = 50000

[limits]
# 3% per rail for the chip path, shared as 1% here and 2% at dms_top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# high mode: clk_core 1.0 GHz, link 312.5 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["high"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_tap"]
modes = ["high"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

# low mode: clk_core 800 MHz, link 250 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["low"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["clk_tap"]
modes = ["low"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# shift mode: clk_scan 100 MHz on both clock ports
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline at RTL freeze: 58% utilization of the final cell area (about
# 5,260 um2 in the first routed layout) at 1:1.5, with the core margin
[[goal]]
figure = "die_area_um2"
max = 9500.0
