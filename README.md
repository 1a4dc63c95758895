# Stannite-STC stub concentrator and bend sorter

The digital core of a tracker module's concentrator ASIC, in IHP SG13G2 at
120 MHz. Eight front-end chips each send a 64-bit word of up to three stubs
per 40 MHz bunch crossing. The block aligns the eight streams by crossing tag
in sixteen two-port SRAMs, keeps the 16 stubs with the smallest absolute
bend of every eight-crossing block, and sends each block as one 320-bit
frame of 20-bit words on an 80 MHz link, with the idle code `0xA5A5A`
between frames. It is built as two levels: a hardened partition (two
streams, four SRAMs) placed four times, and the top with the fast-command
decoder, configuration, scheduler, four-way merge, packer and serializer.
Both levels carry spare cells for later metal-only fixes, each spare output
with a routing access kept free.

The tree holds two designs of one RTL, port for port and cycle for cycle:

- **Release 1.4**, `stream_partition` and `concentrator`, with 512x32
  alignment SRAMs: released and signed off (run N1). Since then the top's
  scheduler drops, at the skew timeout, candidates whose blocks are out of
  step, and after it each candidate that goes lost (see Scheduler after
  release 1.4 below); the partition's RTL is unchanged, and its build
  from this tree was release 1.4's byte for byte before the derivative's
  ECO changes of run X1, which its settings leave off (not built again).
- **The 256-entry derivative** (release 1.5, in preparation: rebuilt in
  run X1 with its SRAM pair 2.1 um apart, after run W2's layout was found
  to break the kit's rules NW.b and M2.b where sign-off does not look;
  both levels sign off; the block's clk_core skew and one flat hold path
  are missed),
  `stream_partition_256` and `concentrator_256`, with 256x32 SRAMs, for a
  smaller die, about three times as high as wide. Its design file list
  chooses the depth; the specification's section Derivative with 256-entry
  SRAMs gives what differs and why the ports cannot tell.

<img src="runs/images/concentrator_routed_n1.png" width="110" alt="Routed top of release 1.4 (run N1): four partitions stacked on the west side, the top's logic in the east strip"> <img src="runs/images/stream_partition_routed_n1.png" width="260" alt="Routed partition of release 1.4 (run N1): four 512x32 SRAMs at the north and south edges, the logic band between them"> <img src="runs/images/stream_partition_256_routed_x1.png" width="200" alt="Routed partition of the derivative (run X1): four 256x32 SRAMs stacked against the west edge, the middle pair back to back 2.1 um apart, the logic in two bands and the east strip"> <img src="runs/images/concentrator_256_routed_x1.png" width="90" alt="Routed derivative top (run X1): four partitions stacked on the west side, the top logic in the east strip">

| Target | Specification | Release 1.4 (run N1) | Derivative (run X1, top built from commit b0a3796, partition from 8ab3d2b) |
| --- | --- | --- | --- |
| Partition die | 1,634,000 um²; derivative 1,300,000 um² | 1,634,000 um² | 1,209,790 um² |
| Block die, height over width | 8,692,000 um²; derivative 7,400,000 um², about 3 to 1 | 8,691,000 um², 2.5 | 6,943,960 um², 3.06 |
| SRAM area in a partition | 602,600 um²; derivative 385,000 to 390,000 um² | 602,601 um² | 385,067 um² |
| Power at the workload, partition / block | at most 16.0 / 80.0 mW | 14.081 / 65.379 mW | 12.462 / 59.779 mW |
| Latency, spread; frame period | at most 40, 0; 24 core cycles | 31.5, 0; 24 | 31.5, 0; 24 (locked bench on the derivative) |
| Partition utilization, spares counted | 52% within 0.5 points | 51.82% | 51.73% |
| Partition setup / hold, sign-off | at least 0 | +0.325 / +0.024 ns | +0.248 / +0.050 ns |
| Partition clk_core skew, SRAM pins included | at most 0.6 ns | 0.498 ns | 0.559 ns (W2: 0.809, missed) |
| clk_fe against clk_core at the partition's registers | within 0.6 ns | -0.411 ns (partition), +0.402 ns (block) | -0.136 ns (partition), -0.050 ns (block) |
| Clock slew at typical | at most 150 ps | met | met (sign-off at both levels) |
| Block clk_core skew, top setup and hold | 0.8 ns; at least 0 | 0.696 ns; +0.039 / +0.014 ns | **0.835 ns, missed** (W2: 0.918); +0.133 / +0.051 ns (flat hold **-0.037 ns** at fast from `scan_in[20]`) |
| clk_link insertion, slow | 2.5 to 2.7 ns | 2.574 to 2.648 ns | 2.576 to 2.657 ns (W2: 2.537 to 2.760, missed) |
| Mutants, coverage | 85% / 70%; 90% | met (survivors listed below) | partition 90.0% / 100%, top 93.3% / 100%; lines 100%, branches 100% and 99.1% |
| IR drop, DRC, LVS | 2% + 1%, clean, match | met | clean, match and met at both levels in sign-off; the kit's decks in the SRAM pair gaps clean at both levels (W2: NW.b, M2.b) |
| Stricter antenna deck | ratio at most 200 | partition 191.78, top 176.06 | partition 188.23, top 189.57 (W2: 474.90) |
| Sign-off | SIGNOFF PASS at each level, `--release` | PASS at both levels | SIGNOFF PASS at both levels (31 checks each; the top's drc with the extra rules), and with `--release` at the partition (31 checks) and the top (32 checks, `record` among them); no second build; **`make signoff` would fail** on the layout report and flat timing |

## Scheduler after release 1.4: state

The top's scheduler differs from release 1.4's at its skew timeout, in two
rules (`rtl/block_scheduler.sv`, the reference model, and *Interface*,
Scheduling, Skew timeout):

- At the timeout it drops the candidates that report no block and those
  whose blocks are out of step (more than one apart), keeping those in
  step with the lowest-numbered reporting candidate unless the others are
  more. The groups take two pipelined core cycles; the assertion
  `samples_held_for_groups` checks that the samples hold still meanwhile.
- After the timeout and until the grid is set, a candidate that stops
  reporting a block (a stream that goes lost) is dropped in the next core
  cycle, before the next crossing's completions.

Without the first rule, after `rst_core_n` alone with one stream locked an
odd number of laps after the others, the candidates never reported one
block; without the second, a stream kept at the timeout and lost before
the grid was set left the search waiting for it. In both cases no frame
left until the next resync. The frames change only where release 1.4 sent
none.

Tests, closed: four cases on the locked bench, run as an extra bench at
both tops: `reset_core_lap_late` and `reset_core_long_lap_late` (a stream
a lap late, then `rst_core_n` alone, once for four core cycles and once
held across the late lock), `timeout_kept_lost` (all streams enabled, skew
0, timeout 8, stream 6 never locks and stream 5 goes lost after the
timeout; then a timeout of 2 below a skew of four with a kept stream lost)
and `reset_core_lap_late_lost` (stream 7 a lap late, timeout 4,
`rst_core_n` alone, then stream 3 kept and lost). Each fails on the
scheduler without its rule at both tops (no frame after the release or
the resync) and passes with both rules, with frames and latency checked
against the model; the twelve locked cases are unchanged and pass. Two
deliberate faults (`tests/faults/timeout_drop_two_cycles_late.patch`,
`tests/faults/kept_lost_not_dropped.patch`) are caught at both tops.

Layouts: release 1.4's top was built again with both rules (run W1,
[runs/w1_base_top.rst](runs/w1_base_top.rst)): SIGNOFF PASS at the top (31
checks, setup +0.267 ns, hold +0.029 ns, power 66.055 mW, rows renewed in
`runs/signoff.csv`) and at the partition (30 checks; its files are release
1.4's byte for byte), and its layout report passes (block `clk_core` skew
0.753 ns, `clk_fe` offset -0.375 ns, `clk_link` 2.602 to 2.671 ns). W1 is a
development build, not a release: no `--release` run and no second build
at the top, no flat timing or hold report, and its placement and first
ECO pass ran with the flow files of earlier commits whose changes do not
act at this level (see its record). Release 1.4's released layout (run N1)
carries release 1.4's scheduler, and the table's release 1.4 column is
N1's. The derivative's top is built with both rules (run W2). The
metal-only path's `flow/concentrator/metal_eco.tcl` is used by none of
these layouts; it runs at commit 1a4e961 (`make release-1.3`).

## Derivative: state

The derivative's RTL, testbenches, sign-off configurations, flow settings
and floorplans are in the tree, with the specification's derivative
sections and review rows D1 to D7. Its figures above come from run X1
([runs/x1_pair_gap_and_diodes.rst](runs/x1_pair_gap_and_diodes.rst)), a
development build of both levels from empty folders, which is no release
run: one build, run stage by stage as the flow's mends landed, and no
second build to compare.

Run W2's layout (the release run before it,
[runs/w2_release_1_5.rst](runs/w2_release_1_5.rst)) broke the kit's rules
where sign-off did not look, and X1 builds it again without those faults:

- **The SRAM pair stood abutted.** `u_sram_a_hi` and `u_sram_b_lo` stood
  back to back with no gap, and the SRAM's NWell reaches its outline on
  that edge and its Metal2 comes within 0.03 um of it: NW.b (NWell space,
  0.62 um) and M2.b (Metal2 space, 0.21 um) broke along the whole edge, in
  the partition and in each partition of the top. They now stand 2.1 um
  apart (`sram_pair_gap`, also over NW.b1's 1.8 um), the floorplan check
  fails a back-to-back gap under 1.8 um, and the specification's
  derivative floorplan says so. Sign-off's drc takes the kit's SRAMs as
  black boxes and passed W2's partition (rebuilt byte for byte in X1), so
  `scripts/macro_gap_drc.sh` runs the kit's main and extra decks in every
  gap under 5 um between two SRAMs (`make macro-gap-drc`, in `make
  signoff`), and a `tool:` row in [tb/pending](tb/pending) says so. On
  W2's partition it fails (NW.b 4, M2.b 1,034 markers in the gap); on X1's
  it passes at both levels. The kit's full decks on X1's partition GDS
  mark no NW.b or M2.b; they mark the density rules, which the block
  does not meet without fill, and M2.c1 four times inside the SRAM's row
  decoder in deep mode only (the record gives why that is taken as the
  deck's, not the layout's).
- **A partition input without its diode.** The top's route stage puts a
  diode beside each partition input pin, but repair's buffers take pins
  onto new nets and the diode stayed behind: W2's top read 474.90 in the
  stricter antenna deck on the gate behind `u_partition_0/scan_en`. Each
  ECO pass of both derivative levels now gives every macro input that
  logic drives (SRAM clocks aside) a diode on its own net within reach,
  after all of its netlist changes. In X1 the partition's first pass
  placed 3 such diodes at SRAM inputs and the top's first pass one, at
  `u_partition_2/scan_en`, whose route-stage diode had stayed with
  partition 3's pin. The stricter antenna deck reads 189.57 on the top
  and 188.23 on the partition (W2: 474.90 and 185.10).

Closed for the derivative:

- One RTL for both designs: the file list chooses `alignment_pkg` and the
  `alignment_sram` wrapper (`rtl/sram_2p_512x32.sv` or
  `rtl/sram_2p_256x32.sv`), with no parameter at the partition's
  instance. The derivative keeps the tag's bit 8 beside the epoch in each
  stored word and checks both on read. Release 1.4's RTL gives run N1's
  synthesized netlists byte for byte, and its partition placed by this
  flow is run N1's byte for byte.
- The locked bench passes unchanged on both derivative levels
  (`signoff ... --only lock,design,bench`). The locked fault bench binds the
  512x32 macro and is replaced there by `tb/concentrator_256_fault_tb.sv`
  (a row in [tb/pending](tb/pending)). New benches cover tag wraps at 256
  with skews 0 and 7, resyncs in each half of the tags, a lost and a
  timed-out stream across the wraps (timeouts up to 255 crossings), tags
  off the address only in bit 8, and stored words damaged at shared
  addresses; six deliberate faults in `tests/faults/` are each caught, and
  `tests/cases/shared_address_late_burst.sh` shows the shared-address
  assertion failing on a late burst.
- The partition's SRAM arrangement, chosen at placement from two (run U1:
  the column against the west edge had no overflow and 17% less wire than
  the centred one), and the block's outline at 3.06 to 1 (run W2).
- The top's flow now holds what release 1.4 left to the layout report: the
  partitions' registers are taken 0.10 ns later than their views give in
  both clock balances, every ECO pass checks `clk_fe` against `clk_core`
  at each partition's registers (and the first pass brings it within
  0.3 ns), and the later passes split every net over the fanout limit of 8
  by the timer's own check, diodes counted (at the partition, runs U2 and
  U4 split one such net in the second pass and end with none).

- Run W2, whose layout X1 replaces since it breaks NW.b and M2.b: two
  fresh clones built both levels from empty folders, the same
  84 stage outputs in both (`scripts/compare_builds.sh`,
  [runs/w2_build_comparison.txt](runs/w2_build_comparison.txt)).
  `signoff run --record` wrote both levels' rows; `make signoff
  SIGNOFF_FLAGS=--release` at commit 304f623 skipped every stage and gave
  SIGNOFF PASS with the release bars at both levels (31 checks at the
  partition, 32 at the top). `make handoff-256` and `make check-views-256`
  passed on the other clone's identical files. The four-state and scan
  shift simulations pass.
- On the way, three flow faults found by this build and mended
  (commits 6c8995c, 2b53a1d, 74d394d; details in the run record): the spare
  lattice is now judged where its groups land (FLW-0062 at 204.4 um on the
  taller top), and the derivative levels' ECO split takes a diode with its
  nearest gate, keeps its buffer off the SRAMs, and takes every load
  farther than half the farthest (sign-off had read eight pins over the
  slew limit, up to 4.24 ns, and two registers over 300 fF).

Open for the derivative, and why:

- **Clock target and flat hold at the top, so no release.** The layout report reads the
  block's `clk_core` skew 0.835 ns against 0.8 (W2: 0.918); the partitions'
  skew (0.557 ns each), `clk_link` insertion and the `clk_fe` offset are
  met. Flat timing reads hold -0.037 ns at fast in `func` from
  `scan_in[20]` to the scan input of `u_config.skew_timeout[2]` (W2:
  -0.011 ns on `skew_timeout[0]`); sign-off's own modes pass it. Neither
  was traced.
- Thin margins: partition setup +0.248 ns and hold +0.050 ns at fast
  (run X1; W2 +0.016 ns).
- Pins left without their own diode where the net has eight loads: the
  ECO's pin diode step does not raise a net over Liberty's fanout limit of
  8, and in X1 it left `u_partition_1/rst_fe_n` (18 um from its driver)
  without one; the stricter antenna deck judges the result (above).
- The flow meets two tool stops by rule rather than cure: the top's
  clk_fe port registers are fixed in the west column beside their pins,
  and a repair_timing stop with RSZ-3009 on a kept partition output net is
  noted and the stage goes on (hold is then left to the ECO's delay cells).
- The kit's extra deck marks M2.c1 four times inside the SRAM's row
  decoder in deep mode when the layout holds the SRAM both upright and
  mirrored; a flat run of the same SRAM pair marks none. It is taken as
  the deck's, from that comparison alone.
- Synthesis depends on simulation-only RTL: the shared-address check of
  commit 0744e44 moved the partition's netlist from 9,456 to 9,662 cells,
  though the check is removed before mapping.
- U3's second-pass setup loss (three hold delay cells) was not traced.
- `make release-1.4` (release 1.4 rebuilt from commit 8c10fb5) has not been
  run. Release 1.4's partition built from this tree had release 1.4's
  sha256 before commit 27bdc65; the ECO changes since are set for the
  derivative's levels alone, and release 1.4's levels were not built again.

## Release 1.4: state

Release 1.4 is the all-layer revision that follows release 1.3 (the
metal-only idle-code change, commit 1a4e961, run H1). It carries release
1.3's function in the RTL and cuts the block's power at the sustained
workload. Every run is in [runs/](runs/runs.rst) with its commit.

**Released from run N1** ([runs/n1_release_run.rst](runs/n1_release_run.rst)):
two fresh clones of commit 0c648d2 built both levels side by side from
empty build folders; after a pull of commits that change no stage input
(to cdd2df5, which adds `SIGNOFF_FLAGS` and the renewed
`runs/signoff.csv`), `make signoff SIGNOFF_FLAGS=--release` in the first
clone skipped every stage and gave SIGNOFF PASS at both levels with the
release bars (30 checks at the partition, 31 at the top), and its own
checks (four-state, scan shift, layout reports, flat timing, hold
report, stricter antenna deck) passed. The second build gave the same 84
stage outputs byte for byte. `tb/pending` is empty. The figures below are
run N1's unless named; they equal run M4's, whose final GDS are the same
files.

Since the previous release run (L2, commit 5b14307, with one project
check failing on an antenna net) the ECO passes changed three times, each
at a cause that a run found: the partition's near-limit diodes (run M1,
commit 3407a23), the top's split buffers that added nothing (run M2,
commit e7bdee0), and the partitions' `clk_core` balance that overshot
(run M2, commit 7e2f84d); run M4 checked the result before the release
run.

| Target | Specification | Measured (run N1) | State |
| --- | --- | --- | --- |
| Power at the workload, `stream_partition` | at most 16.0 mW | 14.081 mW (release 1.3: 17.06 mW) | met |
| Power at the workload, `concentrator` | at most 80.0 mW | 65.379 mW (release 1.3: 89.07 mW) | met |
| Frame period, stubs per crossing | 24 core cycles, 24 | 24, 24 (signoff bench) | met |
| Latency, last crossing to first word; spread | at most 40 core cycles; 0 | 31.5; 0 (signoff bench) | met |
| Idle code on the link | `0xA5A5A` outside a frame, 0 in link reset | checked on every idle word in all bench runs | met |
| Mutants caught, all / control (own bench, as a release counts) | 85% / 70% | partition 93.3% / 100%, top 90.0% / 100% | met; survivors listed below |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.5% | met |
| Partition setup, slow, extracted / hold, every corner and mode | slack at least 0 | +0.325 ns / +0.024 ns | met |
| Top setup, slow / hold, both modes | slack at least 0 | +0.039 ns / +0.014 ns (`shift` at slow; `func` +0.055 ns at fast) | met, thin |
| Flat timing, both modes, three corners | slack at least 0 | setup +0.039 ns (slow), hold +0.024 ns (fast) | met |
| Partition utilization, spares counted | 52%, within 0.5 points | 51.82% | met |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.498 ns, clk_fe 0.147 ns | met |
| clk_core skew over the block | at most 0.8 ns | 0.696 ns (3.237 to 3.933 ns; L2: 0.718) | met |
| Clock insertion, slow | at most 5.1 ns; clk_link 2.5 to 2.7 ns | clk_core 3.933 ns, clk_fe 4.273 ns, clk_link 2.574 to 2.648 ns | met |
| clk_fe against clk_core at the partitions' registers | within 0.6 ns either way | block (flat) +0.402 ns; partition alone -0.411 ns | met |
| Hold buffers | at most 10% of cell area | partition 3.93%, top 0.78% | met |
| Spares: reach, share, free output access | within 200 um; 1% to 4%; every output | partition 173.7 um, 2.46%, 286 of 286; top 187.9 um, 2.23%, 806 of 806 | met |
| DRC, LVS, IR drop | clean, match, 2% + 1% | clean, match at both levels; IR drop 0.032% and 0.071% | met |
| Stricter antenna deck | ratio at most 200 | partition 191.78 (L2: 200.80); top with partitions 176.06 | met |
| Sign-off | SIGNOFF PASS at each level | PASS at both levels with `--release` | met |
| Release run, second build the same | one `make signoff` from empty folders, `--release`, `compare_builds.sh` | N1: PASS; 84 of 84 stage outputs the same (sign-off after a pull that changed no stage input) | met |

### Where the power went

Run I1 ([runs/i1_power_breakdown.rst](runs/i1_power_breakdown.rst)) broke
release 1.3's power down from sign-off's own files: the partition's clock
trees of `buf_16` took 4.67 of its 17.06 mW, the top's trees 12.71 mW and
the merge's 1,216 ungated list capture registers 5.16 mW of the top's own
20.86 mW. Release 1.4 changes, each at its cause (specification, Power):

- The merge's list capture registers load on their partition's
  `list_valid`, behind four clock gates; the scheduler's sampled counts load
  when a count moves; the reader's read-data registers load in the cycle
  after a read; a stream's SRAMs are read only when the burst's mask holds
  it. The locked bench passes at both levels (review rows PR1 to PR4).
- The partition's trees: `buf_8` root and trunk, `buf_4` leaves, buffers
  200 um apart, `buf_16` only at the SRAM clock pins (run J1), and a
  `buf_2` at the `clk_fe` pin that keeps its `clk_fe` registers within
  0.6 ns of its gated `clk_core` registers (run L1).
- The top's trees keep release 1.3's `buf_16` root: a `buf_8` tree saved
  4.6 mW at the tree stage but missed the block skew and `clk_link`
  insertion once routed (run K2).

| Level | Release 1.3 (H1) | K2 (buf_8 trees at both levels) | K3 | L2 | Release 1.4 (N1) | Goal |
| --- | --- | --- | --- | --- | --- | --- |
| `stream_partition` | 17.055 mW | 14.052 mW | 14.086 mW | 14.081 mW | 14.081 mW | 16.0 mW |
| `concentrator` | 89.067 mW | 63.746 mW | 65.849 mW | 65.352 mW | 65.379 mW | 80.0 mW |

By kind of cell (`scripts/power_breakdown.py` on run L2's sign-off files) the
partition's clock trees and gates fell from 4.70 to 2.10 mW and the top's own from
12.76 to 5.95 mW, the top's flip-flops from 6.85 to 1.85 mW; the SRAMs'
figure barely moved (7.92 to 7.83 mW a partition), since every access was
already one that the function uses. The tables are in the
specification's Power section and in
[runs/l2_power_breakdown_concentrator.txt](runs/l2_power_breakdown_concentrator.txt).

Note that sign-off's power undercounts the SRAMs. Its timer weighs each
access energy of the macro's Liberty by the product of the enable pins'
probabilities, and `A_MEN` with `A_WEN`, and `B_MEN` with `B_REN`, are one
net each, so it counts about 94% of the writes and 31% of the reads (run
I1). By the Liberty's energies the four SRAMs of a partition take about
4 mW more than sign-off gives. The goals are judged on sign-off's figure,
as the requirements set; the estimate is in the specification's Power
section and is no sign-off figure.

## Closed and open

Closed: release 1.3's function in the tree (the idle-code change folded
into `rtl/`, `tb/`, `model/` and `tests/cases/`; `signoff lock` passes on
the locked bench and cases); the power breakdown before (run I1) and after
(run L2, specification's Power section) and the RTL, clock-tree and repair
changes above, with both power goals met; spare outputs reachable at both
levels (a Metal2 obstruction over each spare output, counted by the layout
report); `make release-1.3`, which rebuilds release 1.3 from commit
1a4e961 and checks its final databases and GDS against the release notes'
sha256 (all four matched, about 100 minutes); `scripts/tool_versions.sh`,
whose output the release notes carry beside the hashes. The metal-only
path (`REVISION=metal` with `BASE_COMMIT` and `BASE_RELEASE`: base build
and sha256 check, `flow/concentrator/metal_eco.tcl`, layer comparison)
stays for the next metal fix, outside the build and CI. Its
`metal_eco.tcl` holds release 1.3's idle-code change on release 1.2's top,
which runs at commit 1a4e961 (`make release-1.3`); the current layouts
carry that change in their RTL and do not use it. Run K3's open items that run L2 closes: the
block's `clk_core` skew (the top's first ECO pass holds its registers in
the block's window), the top's capacitance pin (later passes split nets
within 3% of a limit), the partition's `clk_fe` offset with ideal pins (a
buffer at its `clk_fe` pin), and the top's own nets in the stricter
antenna deck (a diode beside each gate at 85% of a cumulative limit).
[tb/pending](tb/pending) lists what is open, with its reason.

Closed since run L2: the partition's antenna net (run M1), the top's
split buffers that added nothing (run M2's capacitance pin), the
partitions' `clk_core` balance that overshot (run M2's skew), and the
release run of the current flow with its second build (run N1).

Open, each a weakness that passes its check:

- **Thin margins.** The top's setup slack at slow is +0.039 ns in
  sign-off and in flat timing (run N1; M2: +0.005; L2: +0.236), on
  `u_merge.u_merge_lower.middle_q[0][131]`, and the third ECO pass's
  reroute takes slack from it; the top's hold in `shift` at slow is
  +0.014 ns in sign-off. The block's `clk_fe` offset is +0.402 ns of
  0.6 and its `clk_core` skew 0.696 of 0.8 ns (run N1).
- **The skew window reads the views.** The top's first ECO pass places its
  window from the partitions' views, and in runs M2 and M4 sign-off's flat
  arrivals at each partition's registers came 0.097 to 0.103 ns later than
  the pass's estimate, more than the window's margin of 0.07 ns. Runs M4
  and N1 pass since the top's own registers set both ends of its skew; the flow
  does not allow for the difference.
- **A scan-enable net at 9 pins against a fanout limit of 8.** The top's
  third ECO pass (runs M4 and N1) ends with `fanout19843/X` driving eight
  scan-enable pins and a diode of its antenna round. The flow's
  constraints release the case analysis on `scan_en`, so the flow times
  and repairs that tree (its slew and capacitance met); both of
  sign-off's modes hold `scan_en` at a constant, and its fanout reports
  (worst `_20852_/Y` at 8) leave a constant net out. A fix (a split beside
  the driver in the last pass) was written and not taken, since it would
  have changed the layout that run M4 checked
  ([run M4](runs/m4_development_build.rst)).
- **Surviving mutants.** A release counts each level's own bench
  alone, and run N1's sign-off lists survivors 1 and 22 at the partition
  and 8, 12 and 29 at the top. The bench is locked, so they are answered
  by the extra benches in the sign-off configurations, which catch 1
  (`stream_partition_tb`, `+test=clear_sweep`), 22 (`+test=stored_checks`)
  and 29 (`concentrator_fault_tb`, `+test=stored_error`, which damages
  stored words inside the SRAMs) in run M4's sign-off without
  `--release`. No test catches the top's 8 and 12: reading of the RTL and
  simulation probes found that mutant 8 changes the ports only if
  `clk_link` ran faster than `clk_core`, and mutant 12 only with clocks
  outside the specification; that rests on reading and simulation, not on
  a proof.
- **SRAM power counted low by sign-off** (above). Nothing fails on it, but
  the block's real power at the workload is higher than the figure in the
  table by about 16 mW (four partitions), an estimate from the typical
  Liberty.
- **Limits of the Liberty views.** They are written with an ideal edge at
  each clock port (no input slew axis on the clock), and the partition's
  views leave out its internal output wire. The
  [integration notes](doc/integration.rst) say how to allow for both.
- **`clk_fe` offset is not held by the flow.** The top's trees are built
  again in every run, and the top's own `clk_fe` registers arrive where the
  tree builder balances the east branch's clock gates (4.32 ns at the tree
  stage in L1 and L2, where run K3's routed mean was 3.41 ns); the
  partitions' `clk_fe` pins follow them. The layout report judges the
  offset in every build.
- `tests/cases/power_breakdown_bad_input.sh` needs a sign-off folder and
  is not part of `make check`; it was seen to fail on its bad inputs on run
  H1's files.

## Hand-off

`make handoff` collects, from the routed databases and into
`build/handoff/`, the top's GDS with the partitions merged, its LEF, its
Liberty views at slow, typical and fast (each written in a session of its
own), the Verilog netlists and per-corner SPEF of both levels, the
partition's own views, and SDC copies of the `func` and `shift`
constraints for a chip top. It fails on a missing view and never runs a
flow stage. `make check-views` holds the LEF, GDS and floorplan to one
another and the Liberty's `fe_*` setup and hold and `link_*`
clock-to-output to the block's own timing at each corner within 20 ps.
`make hold-report` writes the [hold report](doc/hold_report.rst) page from
sign-off's files. The [integration notes](doc/integration.rst) give the
block's pins, clocks, power, spare maps and the layers that a metal-only
fix may use, and the [release notes](doc/release_notes.rst) each release's
sha256 and tool versions.

## RTL freeze

The RTL was frozen at commit 7336aa7. After it, an RTL change needs a
reason from a report, a review or a failing test, and the run record that
follows it names that reason. Since the freeze: two changes of
`four_way_merge.sv` for timing and skew (runs T5, T6 and C2), release
1.3's idle code in `link_serializer` (review rows IC1 to IC9), and release
1.4's load enables and masked reads, each from run I1's power report
(review rows PR1 to PR4), which keep the cycle behaviour at every port:
the locked bench passes on them at both levels. After release 1.4, the
scheduler's skew timeout, from failing tests (`reset_core_lap_late`,
`timeout_kept_lost`, see Scheduler after release 1.4), which change the
frames only where release 1.4 sent none.

## Use

The project needs the machine's `signoff` command, Yosys (with
`read_slang`), OpenROAD, KLayout's Python module (`$PYTHON_EXE`), Icarus
Verilog 13, Verilator, Python 3 and GNU make, and the IHP SG13G2 PDK in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-test and a check that the committed cases are
what the generator writes, the cases that fail the base check and the
build comparison, the four-state reset simulation of both designs,
`signoff` on lock, design, bench, mutants and coverage at all four levels,
both partitions' flows through global placement with their floorplan
checks, the floorplan check's two bad-input cases (an SRAM facing away
from its band, and the derivative's SRAM pair abutted), the spare access
case, the shared-address assertion's case, the SRAM gap DRC's bad-input
case (two of the kit's SRAMs abutted), and `signoff run --early` on both placed
partitions and on both synthesized tops with the views of their
partition's clock-tree stage. A fresh clone with an empty `HOME` passed
`.ci/run` in 24 min 56 s at commit eb1d441 (later commits change
documents only).

`DESIGN` picks the design that `make signoff`, `reports`, `four-state`,
`strict-antenna` and `hold-report` take: `DESIGN=256` (the default) for
the derivative's levels, `DESIGN=base` for release 1.4's. Every level has
its own targets (`make stream_partition_256-views`,
`make concentrator-final` and so on). `make handoff` collects release
1.4's views and `make handoff-256` the derivative's, into
`build/handoff_256/` with every file named after its level.
`make benches-256` runs every extra testbench of the derivative in
Verilator (`BENCH_LEVELS=concentrator` runs release 1.4's top's). `make release-1.4` rebuilds release 1.4 from its own commit
and checks its sha256.

`make signoff DESIGN=base` (outside CI) builds release 1.4 from the checkout: both
levels through floorplan, placement, clock trees, routing, ECO passes and
GDS, with their views, then `signoff` in full on the partition and on the
top, the four-state and scan shift simulations on the final netlists, the
flat timing, hold and layout reports from sign-off's own netlists and
parasitics, the stricter antenna deck on both levels' GDS (beside
sign-off), and the kit's decks in the gaps between SRAMs
(`make macro-gap-drc`, `scripts/macro_gap_drc.sh`), which sign-off's drc
does not look into. Every step runs even when an earlier one fails, and the target
fails if any did. In run N1 the partition took 25 minutes and the top 102
to build, at `THREADS=4 THREADS_concentrator=10` on a 15-core machine
shared with a second build, and `make signoff SIGNOFF_JOBS=13` 28 minutes
(sign-off 2 and 8 minutes); the release's files come from those thread
counts. `THREADS_<level>` sets a level's thread count, which its
stage stamps record; a stage runs again when the content of its inputs
changes. Sign-off's `record` check compares each level's figures with
`runs/signoff.csv`, which `signoff run --record` writes.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars in the
same sign-off runs.
`make release-1.3` rebuilds release 1.3 and checks its sha256.
`make <level>-final` builds a level through GDS, `make <level>-views`
writes its LEF and one Liberty file a corner, and `make <level>-scan-sim
SCAN_STAGE=6_final` shifts a pattern through every chain.
`scripts/power_breakdown.py` breaks a sign-off folder's power down by kind
of cell and unit, and `scripts/tool_versions.sh` prints the tools' versions
and the kit files' sha256. `build/` is the output folder.

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels |
| tb/ | testbenches of the top and of the partition, and the list of open items |
| model/ | reference model, front-end emulator, case generator |
| tests/cases/ | directed cases written by the generator, and bad inputs for the project's own checks |
| constraints/ | SDC by level and mode, and the flow's SDC |
| flow/ | synthesis script and the OpenROAD stage library, per level setup, floorplan, clock and ECO files |
| scripts/ | floorplan, scan, four-state, flat timing, hold, layout, antenna and power scripts |
| signoff/ | signoff configurations and the specification's limits |
| doc/ | specification, interface, design review, integration notes, release notes, hold report |
| runs/ | table of runs and their records |
