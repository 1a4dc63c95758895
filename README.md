# Stannite-STC stub concentrator and bend sorter

The digital core of a tracker module's concentrator ASIC, in IHP SG13G2 at
120 MHz. Eight front-end chips each send a 64-bit word of up to three stubs
per 40 MHz bunch crossing. The block aligns the eight streams by crossing tag
in sixteen 512x32 two-port SRAMs, keeps the 16 stubs with the smallest
absolute bend of every eight-crossing block, and sends each block as one
320-bit frame of 20-bit words on an 80 MHz link. It is built as two levels: a
hardened `stream_partition` (two streams, four SRAMs) placed four times, and
the top `concentrator` with the fast-command decoder, configuration,
scheduler, four-way merge, packer and serializer.

<img src="runs/images/concentrator_routed_t6.png" width="110" alt="Routed top: four partitions stacked on the west side, the top's logic in the east strip"> <img src="runs/images/stream_partition_routed_r2.png" width="260" alt="Routed partition: four SRAMs at the north and south edges, the logic band between them">

## Targets and results

Figures from the runs named, whose records are in [runs/](runs/runs.rst)
with their commits. The partition is **signed off**: SIGNOFF PASS in run R2
(commit 81191b2), again in run C1 (`make signoff` from a clean checkout of
commit 946de05, byte-identical GDS), and again on the same layout after the
merge RTL change. The top is routed to GDS through its ECO stage and is
**not signed off**: its latest full `signoff` run (T6, flow of commit
80ee563) fails on setup (-0.259 ns at slow), shift output hold at fast
(-0.076 ns), one slew and one capacitance limit, and one net that the
extractor reads in two pieces. Every such miss is a row of
[signoff/pending](signoff/pending) with its figure and cause. Run C1 signed
off the top of run T5 as OPEN, every miss pending.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Frame period | 24 core cycles | 24 | signoff bench, T6 | met |
| Stubs accepted per crossing | 24 | 24 | signoff bench, T6 | met |
| Latency, last crossing to first word | at most 40 core cycles | 31.5 | signoff bench, T6 | met |
| Latency spread over blocks and resyncs | 0 | 0 | signoff bench, T6 | met |
| Mutants caught, all / control | 85% / 70% | 90% / 100% at both levels | R2, T6 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.5% | R2, T6 | met |
| Partition setup, slow, extracted | slack at least 0 | +0.588 ns | R2, C1 | met |
| Partition hold, every corner and mode | slack at least 0 | +0.026 ns (fast) | R2, C1 | met |
| Partition utilization | 52% on the routed partition | 52.0% | R2 | met |
| Plain channels | at most 45 um | 40.2 um (SRAMs), 22.7 um (partitions) | R2, T6 (layout reports) | met |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.30, clk_fe 0.14 ns in place | T6 (layout report, flat) | met |
| Partition hold buffers | at most 10% of cell area | 3.9% | R2, T6 (hold report) | met |
| Partition static IR drop | 2.0% share | 0.07% | R2 | met |
| Partition DRC and LVS | no marker, match | clean, match | R2, C1 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | R2, C1 | closed |
| Top's own cells | about 14,000 | 26,367 after synthesis, 39,383 placed | T6 | above the estimate, see review R12 |
| Top clock insertion, slow | at most 5.1 ns; clk_link 2.5 to 2.7 ns | clk_core 4.57, clk_fe 3.79, clk_link 2.65 to 2.75 ns | T6 (layout report, flat) | clk_link open |
| clk_core skew over the block, SRAM pins included | at most 0.8 ns | 1.00 ns (T5: 1.22) | T6 (layout report, flat) | open |
| clk_fe against clk_core at the partitions' registers | within 0.3 ns | clk_fe 0.56 ns earlier | T6 (layout report, flat) | open |
| Top setup, slow, extracted | slack at least 0 | -0.259 ns, 50 endpoints (T5: -0.880, 478) | T6 | open |
| Top hold, func | slack at least 0 | +0.035 ns (fast) | T6 | met |
| Top hold, shift | slack at least 0 | -0.076 ns at `scan_out[20]` (fast; T5: -0.471 at `link_word`) | T6 | open |
| Top port skew, clk_fe and clk_scan | sign-off limits 0.75 and 1.2 ns | within the limits (T5: 3.09 ns) | T6 | met |
| Top clock-pin slew at typical | at most 150 ps | 121.5 ps (T5: 332) | T6 | met |
| Top hold buffers | at most 10% of cell area | 1.49% (partition 3.92%) | T6 (hold report) | met |
| Top static IR drop | 1.0% share | 0.07% | T6 | met |
| Top DRC, LVS, routing, antennas | clean | DRC clean (density not checked), LVS match, routing and antennas clean | T6 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; parasitics, slack, clocks, electrical, levels and record fail (clocks and record only on stale rows of T5, levels on the partition's older report). A run of those six checks after the pending file's rewrite and the partition's new run reads parasitics, slack and electrical OPEN and the other three PASS | T6 | open |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table, the
reference model and its directed cases, the RTL of both levels at full size
and its RTL freeze, the self-checking testbench, the mutant and coverage
bars, synthesis with clock gates and scan flip-flops, constraints for `func`
and `shift` at both levels, both floorplans, scan chains stitched by
location, and the whole partition: clock trees, routing, ECO, GDS, hand-off
views and a passing sign-off. `make signoff` builds both levels from a clean
checkout to GDS, signs them off and runs the project's own checks (run C1).
The top is built by make through clock trees, routing, ECO and GDS; its LVS
with the partitions' GDS in place matches, and DRC, IR drop, power,
equivalence, gate-level simulation and the port skew and clock slew limits
pass. The project's own checks run: a four-state reset simulation in Icarus
at both levels, flat timing across the hierarchy, the hold report and a
layout report, and the scan shift simulation passes a pattern through all
25 chains of the final netlists.

Open, each sign-off item with its figure and cause in
[signoff/pending](signoff/pending): top setup on the halves' first merge
stage (-0.259 ns), weak cells on long wires judged at maximum RC; shift
output hold at three of the top's `scan_out` ports and two `link_word`
bits (-0.076 ns), which the flow SDC gives only functional budgets; slew at
one clock gate's enable and capacitance at one long-wire buffer; net14108,
which the extractor reads in two pieces while LVS finds it whole. The flat
layout report adds misses that sign-off does not judge: `clk_core` skew over
the block 1.00 ns against 0.8, `clk_fe` 0.56 ns ahead of `clk_core` at the
partitions' registers against 0.3, and `clk_link` insertion up to 2.75 ns
against 2.7. Flat timing also misses hold in shift at slow (-0.070 ns) where
sign-off, which times the partitions by their views, passes; that
difference has not been traced. The planned next steps are in run record
T6. The `clocks` and `record` checks of run T6 fail only on pending rows of
T5 that are now removed, and `levels` on the partition's report from before
the merge RTL change; the partition passes again on its unchanged layout.

## RTL freeze

The RTL is frozen at commit 7336aa7, the last RTL change (the sorting
stages of `list_merge` copied element by element, which Icarus needed for
the four-state simulation). After it, an RTL change needs a reason from a
report, a review or a failing test, and the run record that follows it names
that reason.

One RTL change has been made since the freeze, in `four_way_merge.sv`: the
upper and lower merges take two compare levels ahead of their first
register instead of three, and the final merge one instead of two, so that
the fifth level of each half runs in the final merge's first cycle and two
levels run in the packing cycle. The reason is the top's sign-off in run T5,
whose setup misses all lie on the upper and lower merges' first stage
(-0.880 ns at slow), and the trial at the clock-tree stage recorded in run
T6. Registers and cycles are unchanged, and the bench, coverage and mutant
checks pass as before.

## Use

The project needs the machine's `signoff` command, Yosys (with `read_slang`),
OpenROAD, KLayout's Python module (`$PYTHON_EXE`), Icarus Verilog 13,
Verilator, Python 3 and GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-test and a check that the committed cases are what
the generator writes, the four-state reset simulation, `signoff` on lock,
design, bench, mutants and coverage at both levels, the partition flow
through global placement, the floorplan check, and `signoff run --early` on
the placed partition and on the synthesized top with the views of the
partition's clock-tree stage.

`make signoff` (outside CI) builds both levels from the checkout to GDS and
hand-off views, runs `signoff` in full on the partition and then on the top,
runs the four-state and scan shift simulations on the final netlists, and
writes the flat timing, hold and layout reports from sign-off's own
netlists and parasitics (`make reports REPORT_SOURCE=signoff`). Every step
runs even when an earlier one fails, and the target fails if any did. From a
clean checkout it took 2 h 33 min on four threads (run C1).
`make <level>-final` builds a level through clock tree, routing, ECO and GDS,
`make <level>-views` writes its LEF and one Liberty file a corner, and
`make <level>-scan-sim SCAN_STAGE=6_final` shifts a pattern through every
chain. The flat timing, hold and layout reports are `scripts/flat_timing.sh`,
`scripts/hold_report.sh` and `scripts/layout_report.sh` (`--level`,
`--build`). `build/` is the output folder.

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels |
| tb/ | top-level testbench |
| model/ | reference model, front-end emulator, case generator |
| tests/cases/ | directed cases written by the generator, and bad inputs for the project's own checks |
| constraints/ | SDC by level and mode, and the flow's SDC |
| flow/ | synthesis script and the OpenROAD stage library, per level setup, floorplan, clock and ECO files |
| scripts/ | floorplan, scan, four-state, flat timing, hold and layout checks |
| signoff/ | signoff configurations, the specification's limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records |
