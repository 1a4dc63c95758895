# Stub concentrator top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 14,000 cells of the top's own
cells = 28000

[limits]
# Share of the 3% static drop; each partition holds the other 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional clocks, related, setup uncertainty 3% of the period, hold 50 ps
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

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Scan shift, clk_scan drives every register
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West edge: streams and fast command on clk_fe
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [1.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10

# East edge: link word and frame strobe to the serializer on clk_link
[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [-0.5, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: one frame per 24 core cycles, 24 stubs per crossing in
[[goal]]
figure = "bench_frame_cycles"
max = 24

[[goal]]
figure = "bench_stubs_per_crossing"
min = 24

# Latency from a block's last crossing to its first frame word, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 40

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline at RTL freeze: four partitions of 1,431.36 x 1,141.56 um stacked
# with 22.68 um channels, the west column and the east strip give a
# 1,866.24 x 4,656.96 um die
[[goal]]
figure = "die_area_um2"
max = 8692000

# Power of the block at the sustained workload (typical corner, the
# workload run of the bench, each partition at its own figure): at most
# 80.0 mW, about a tenth under the 89.07 mW of release 1.3
[[goal]]
figure = "power_mw"
max = 80.0
