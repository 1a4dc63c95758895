# The 256-entry derivative of stream_partition: the same RTL with the
# 256x32 SRAMs, which its design file list chooses
include = "signoff/stream_partition_256.limits.toml"
design = "designs/stream_partition_256.json"

# clk_fe to clk_core paths, such as the windows and the first tags, are timed
# in their fixed edge relation.
related_clocks = [["clk_core", "clk_fe"]]

# The flow's output folder, as make's BUILD
[vars]
build = "build"

[files]
synth = "$build/stream_partition_256/1_synth.v"
odb = "$build/stream_partition_256/6_final.odb"
gds = "$build/stream_partition_256/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

# Tag wraps at 256 and 512 with skews 0 and 7, resyncs in each half of the
# tags, lost streams across the wraps, stored words damaged at addresses
# that two tags share, skew timeouts of 250 and 255 crossings that set the
# grid on block 32, and tags that differ from the address in bit 8 alone
[[extra_bench]]
top = "stream_partition_256_tb"
files = ["tb/stream_partition_256_tb.sv"]
plusargs = ["+test=wrap_skew0", "+test=wrap_skew7", "+test=resync_lower", "+test=resync_upper",
            "+test=lost_wrap", "+test=stored_shared", "+test=skew_timeout_long", "+test=errors_tag_bit8"]

# Deliberate faults in the derivative's addressing and stored-word checks,
# each caught by a named run of the extra testbenches
[[fault]]
patch = "tests/faults/write_address_tag_bits_8_to_1.patch"
command = "make benches-256 BENCH_LEVELS=stream_partition_256"
says = "stream_partition_256_tb +test=wrap_skew7: FAIL"

[[fault]]
patch = "tests/faults/read_address_tag_bits_8_to_1.patch"
command = "make benches-256 BENCH_LEVELS=stream_partition_256"
says = "stream_partition_256_tb +test=resync_lower: FAIL"

[[fault]]
patch = "tests/faults/age_check_without_tag_bit_8.patch"
command = "make benches-256 BENCH_LEVELS=stream_partition_256"
says = "stream_partition_256_tb +test=stored_shared: FAIL"

[[fault]]
patch = "tests/faults/lock_word_tag_bit_from_old_address.patch"
command = "make benches-256 BENCH_LEVELS=stream_partition_256"
says = "stream_partition_256_tb +test=resync_upper: FAIL"

[[fault]]
patch = "tests/faults/parity_without_tag_bit_8.patch"
command = "make benches-256 BENCH_LEVELS=stream_partition_256"
says = "stream_partition_256_tb +test=lost_wrap: FAIL"

[[fault]]
patch = "tests/faults/stored_age_from_tag_bit_7.patch"
command = "make benches-256 BENCH_LEVELS=stream_partition_256"
says = "stream_partition_256_tb +test=wrap_skew0: FAIL"
