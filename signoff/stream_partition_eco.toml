include = "signoff/stream_partition.limits.toml"
name = "stream_partition"

# Release 1.3 takes release 1.2.1's partition unchanged
design = "designs/stream_partition.json"

# clk_fe to clk_core paths, such as the windows and the first tags, are timed
# in their fixed edge relation.
related_clocks = [["clk_core", "clk_fe"]]

# The flow's output folder, as make's BUILD
[vars]
build = "build"
base = "$build/base/build"

[files]
synth = "$build/stream_partition/1_synth.v"
odb = "$build/stream_partition/6_final.odb"
gds = "$build/stream_partition/6_final.gds"

# The partition's files are copied from the base, so no layer may change
[frozen]
start = "$base/stream_partition/6_final.odb"
keep = ["netlist", "placement", "base_layers", "pins"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 changes only the top, and takes the partition's layout from release 1.2.1"

[[goal]]
figure = "nets_rerouted"
max = 0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/stream_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stream_partition.shift.sdc"]

# Port budgets against the top, from the mean clock arrival
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fe_word_*"
input_ns = [1.0, 11.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.1, 2.5]

[[timing.port]]
name = "burst_*"
input_ns = [0.1, 2.5]

[[timing.port]]
name = "rst_*"
input_ns = [0.1, 3.5]

[[timing.port]]
name = "done_*"
output_ns = [-0.2, 3.5]

[[timing.port]]
name = "list_*"
output_ns = [-0.2, 3.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.2, 3.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 12.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.5, 12.5]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis gives scan flops with their scan data tied low, and the chains are stitched by location after placement; scan_en selects them only in shift"

# The partition on its own, driven at phases and with stored words that the
# top never produces: a clear at any point of a burst, a block read in the
# wrong epoch, and a list that overflows
[[extra_bench]]
top = "stream_partition_tb"
files = ["tb/stream_partition_tb.sv"]
plusargs = ["+test=stored_checks", "+test=overflow", "+test=clear_sweep"]
