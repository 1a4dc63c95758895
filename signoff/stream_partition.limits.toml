# Stream partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 16,000 cells
cells = 32000

[limits]
# Share of the 3% static drop; the top holds the other 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# Scan shift, clk_scan on both clock pins
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Four 512x32 two-port SRAMs
[[goal]]
figure = "macro_area_um2"
min = 602600

# Outline at RTL freeze: 52% utilization on the routed partition gives a
# 1,411.20 x 1,118.88 um core and a 1,431.36 x 1,141.56 um die
[[goal]]
figure = "die_area_um2"
max = 1634000

# Power at the sustained workload (typical corner, the workload run of the
# bench): at most 16.0 mW. Release 1.3 took 17.06 mW, of which the four
# SRAMs' writes and reads are about 12.5 mW by their Liberty.
[[goal]]
figure = "power_mw"
max = 16.0
