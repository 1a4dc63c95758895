# The 256-entry derivative of concentrator, with four stream_partition_256
include = "signoff/concentrator_256.limits.toml"
design = "designs/concentrator_256.json"

# The three functional clocks come edge-aligned from one board source
related_clocks = [["clk_core", "clk_fe", "clk_link"]]

# The flow's output folder, as make's BUILD, and the routed partition's
# hand-off views in it
[vars]
build = "build"
partition = "$build/stream_partition_256"

[files]
synth = "$build/concentrator_256/1_synth.v"
odb = "$build/concentrator_256/6_final.odb"
gds = "$build/concentrator_256/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened partition, placed four times
[[macro]]
name = "stream_partition"
lef = "$partition/stream_partition_256.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/stream_partition_256_slow.lib", typical = "$partition/stream_partition_256_typ.lib", fast = "$partition/stream_partition_256_fast.lib" }
# The partition's own sign-off, which shows its GDS clean for lvs and
# levels; make signoff writes it there
report = "$build/signoff/stream_partition_256/report.json"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/concentrator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/concentrator.shift.sdc"]

# Drivers and loads of the ports that the specification leaves open
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.2, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.5, 10.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [1.0, 11.0]

[[timing.port]]
name = "link_*"
modes = ["shift"]
output_ns = [-0.5, 6.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_link_n"]
modes = ["func"]
reason = "each pin enters a two-stage synchronizer on its own clock, which releases and asserts the domain's reset on a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n", "rst_link_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers so that the tester drives the resets directly, and it holds them still while the chains shift"

# Scan
[[allow]]
what = "latch"
names = ["u_scan_lockup"]
reason = "lockup latch where a top clk_core chain leaves the clk_link flops. It is clocked by the link tree and passes the data half a shift period after the link edge, so the later core tree never captures it one cycle early."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis gives scan flops with their scan data tied low, and the chains are stitched by location after placement; scan_en selects them only in shift"

# Stored words damaged inside the SRAMs, which no stimulus at the pins can
# produce: the parity, age and error checks on read, in every stream, and
# words at addresses that two tags share. It stands in for
# tb/concentrator_fault_tb.sv, which binds to the 512-entry SRAM
# (tb/pending).
# rst_core_n alone after streams locked a lap late: frames come back with the
# late streams out of the mask (a stream an epoch out of step with the others
# is dropped at the skew timeout). A stream kept at the skew timeout and lost
# before the grid is set, after a resync (without skew, and with a timeout
# below the skew) and after rst_core_n alone with a stream a lap late: frames
# come back from the next completion of the others. The main bench already
# has twelve runs.
[[extra_bench]]
top = "concentrator_tb"
files = ["tb/concentrator_tb.sv"]
plusargs = ["+test=reset_core_lap_late", "+test=reset_core_long_lap_late", "+test=timeout_kept_lost",
            "+test=reset_core_lap_late_lost"]

[[extra_bench]]
top = "concentrator_256_fault_tb"
files = ["tb/concentrator_256_fault_tb.sv"]
plusargs = ["+test=stored_error", "+test=stored_good", "+test=stored_shared"]

# Eight streams through the tag wraps at 256 and 512: skews 0 to 7, a stream
# timed out and streams lost across the wraps, skew timeouts of 250 and 255
# crossings that set the grid on block 32, and tags that differ from the
# address in bit 8 alone
[[extra_bench]]
top = "concentrator_256_tb"
files = ["tb/concentrator_256_tb.sv"]
plusargs = ["+test=wrap_skews", "+test=timeout_wrap", "+test=lost_wrap", "+test=skew_timeout_long",
            "+test=errors_tag_bit8"]

# Deliberate faults in the derivative's addressing and stored-word checks,
# each caught by a named run of the extra testbenches
[[fault]]
patch = "tests/faults/write_address_tag_bits_8_to_1.patch"
command = "make benches-256 BENCH_LEVELS=concentrator_256"
says = "concentrator_256_fault_tb +test=stored_good: FAIL"

[[fault]]
patch = "tests/faults/read_address_tag_bits_8_to_1.patch"
command = "make benches-256 BENCH_LEVELS=concentrator_256"
says = "concentrator_256_fault_tb +test=stored_error: FAIL"

[[fault]]
patch = "tests/faults/age_check_without_tag_bit_8.patch"
command = "make benches-256 BENCH_LEVELS=concentrator_256"
says = "concentrator_256_fault_tb +test=stored_shared: FAIL"

[[fault]]
patch = "tests/faults/lock_word_tag_bit_from_old_address.patch"
command = "make benches-256 BENCH_LEVELS=concentrator_256"
says = "concentrator_256_tb +test=wrap_skews: FAIL"

[[fault]]
patch = "tests/faults/parity_without_tag_bit_8.patch"
command = "make benches-256 BENCH_LEVELS=concentrator_256"
says = "concentrator_256_tb +test=lost_wrap: FAIL"

[[fault]]
patch = "tests/faults/stored_age_from_tag_bit_7.patch"
command = "make benches-256 BENCH_LEVELS=concentrator_256"
says = "concentrator_256_tb +test=timeout_wrap: FAIL"

# The skew timeout's drop two core cycles late, caught by the assertion that
# the samples hold still while the groups are computed
[[fault]]
patch = "tests/faults/timeout_drop_two_cycles_late.patch"
command = "make benches-256 BENCH_LEVELS=concentrator_256"
says = "concentrator_tb +test=reset_core_long_lap_late: FAIL"

# A candidate that goes lost after the skew timeout left among the
# candidates, so that the grid is never set
[[fault]]
patch = "tests/faults/kept_lost_not_dropped.patch"
command = "make benches-256 BENCH_LEVELS=concentrator_256"
says = "concentrator_tb +test=timeout_kept_lost: FAIL"
