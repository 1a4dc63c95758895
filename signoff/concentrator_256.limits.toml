# Top of the 256-entry derivative: the specification's limits. The same top
# as concentrator, with four stream_partition_256 in place of the four
# stream_partition.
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

# Outline: four partitions of about 1,200,000 um² stacked in a tall block
# about three times as high as wide, with the west column and the east strip:
# about 6,900,000 um²; at most 7,400,000 um² (concentrator: 8,692,000)
[[goal]]
figure = "die_area_um2"
max = 7400000

# Power of the block at the sustained workload (typical corner, the
# workload run of the bench, each partition at its own figure): at most
# 80.0 mW, as for concentrator
[[goal]]
figure = "power_mw"
max = 80.0
