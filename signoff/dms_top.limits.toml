# dms_top: the top level, with four dms_tap partitions and sixteen SRAMs.
# Limits from the specification.

kind = "block"
kit = "asap7"

# planned size 16,000 cells of its own; ceiling at twice the estimate
cells = 32000

[limits]
# 3% per rail for the chip path, shared as 2% here and 1% in dms_tap
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks of every mode; setup uncertainty 3% of the period, hold 10 ps

# both PLL clocks, in every mode whose SDC defines them
[[timing.clock]]
name = ["clk_hi"]
modes = ["high", "low", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_lo"]
modes = ["high", "low", "shift"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

# high mode: clk_core from clk_hi
[[timing.clock]]
name = ["clk_core"]
modes = ["high"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# clk_cfg and its forwarded copy, which the AXI4-Lite budgets count from
[[timing.clock]]
name = ["clk_cfg", "clk_cfg_out"]
modes = ["high"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_tap*"]
modes = ["high"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

# low mode: clk_core from clk_lo
[[timing.clock]]
name = ["clk_core"]
modes = ["low"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["clk_cfg", "clk_cfg_out"]
modes = ["low"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["clk_tap*"]
modes = ["low"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# shift mode: clk_scan at every root
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets against the mean clock arrival at the port registers

# tap links, south edge: 45% of the tap period, 0.15 ns minimum
[[timing.port]]
name = ["tap*"]
modes = ["high"]
input_ns = [0.15, 1.44]

[[timing.port]]
name = ["tap*"]
modes = ["low"]
input_ns = [0.15, 1.80]

# output stream, north edge: 65% of the clk_core period, tready too
[[timing.port]]
name = ["m_axis_*"]
modes = ["high", "low"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# AXI4-Lite and its interrupt, west edge: 40% of the clk_cfg period each way,
# against clk_cfg_out at its port
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["high", "low"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput of the four taps in high mode
[[goal]]
figure = "bench_gpx_per_s"
min = 8.0

# outline at RTL freeze: four partitions of at most 9,500 um2 in a row with
# 12 um channels, the SRAM band and the output band, at about 1.75:1
[[goal]]
figure = "die_area_um2"
max = 76000.0
