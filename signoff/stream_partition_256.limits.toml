# Stream partition of the 256-entry derivative: the specification's limits.
# The same partition as stream_partition, with its four alignment SRAMs
# RM_IHPSG13_2P_256x32_c2_bm_bist in place of the 512x32 ones.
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

# Four 256x32 two-port SRAMs (702.83 x 136.97 um each, 385,066 um² in all),
# and not the 512x32 ones (602,600 um²)
[[goal]]
figure = "macro_area_um2"
min = 385000
max = 390000

# Outline: at 52% utilization the four smaller SRAMs and release 1.4's cell
# area need a core of about 1,160,000 um², about 1,200,000 um² with the die
# margins; at most 1,300,000 um² (stream_partition: 1,634,000)
[[goal]]
figure = "die_area_um2"
max = 1300000

# Power at the sustained workload (typical corner, the workload run of the
# bench): at most 16.0 mW, as for stream_partition
[[goal]]
figure = "power_mw"
max = 16.0
