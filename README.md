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

<img src="runs/images/concentrator_routed_t5.png" width="110" alt="Routed top: four partitions stacked on the west side, the top's logic in the east strip"> <img src="runs/images/stream_partition_routed_r2.png" width="260" alt="Routed partition: four SRAMs at the north and south edges, the logic band between them">

## Targets and results

Figures from the runs named, whose records are in [runs/](runs/runs.rst)
with their commits. The partition is **signed off**: SIGNOFF PASS in run R2
(commit 81191b2), and again on the same layout rebuilt by make, whose GDS is
bit-identical once written without timestamps. The top is routed to GDS
through its ECO stage, and its full `signoff` run (T5, commit 69f2b06) is
**not signed off**: it misses setup on the first merge stage, the skew of
the `clk_fe` port registers, shift-mode output hold at `link_word`, and some
slew and capacitance limits. Every miss is a row of
[signoff/pending](signoff/pending) with its figure and cause, and a run of
the four failing checks with that file reads each of them OPEN.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Frame period | 24 core cycles | 24 | signoff bench, R2 | met |
| Stubs accepted per crossing | 24 | 24 | signoff bench, R2 | met |
| Latency, last crossing to first word | at most 40 core cycles | 31.5 | signoff bench, R2 | met |
| Latency spread over blocks and resyncs | 0 | 0 | signoff bench, R2 | met |
| Mutants caught, all / control | 85% / 70% | 90% / 100% at both levels | R2, T5 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.5% | R2, T5 | met |
| Partition setup, slow, extracted | slack at least 0 | +0.588 ns | R2 | met |
| Partition hold, every corner and mode | slack at least 0 | +0.026 ns (fast) | R2 | met |
| Partition utilization | 52% on the routed partition | 52.0% | R2 | met |
| Plain channels | at most 45 um | 40.2 um (SRAMs), 22.7 um (partitions) | R2, T5 (layout reports) | met |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.29, clk_fe 0.15 ns | R2 (layout report) | met |
| Partition insertion | at most 5.1 ns | 1.59 ns largest | R2 (tree stage) | met |
| Partition hold buffers | at most 10% of cell area | 3.9% | R2 (hold report) | met |
| Partition static IR drop | 2.0% share | 0.07% | R2 | met |
| Partition DRC and LVS | no marker, match | clean, match | R2 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | R2 | closed |
| Top's own cells | about 14,000 | 25,062 after synthesis, 37,361 placed | T5 | above the estimate, see review R12 |
| Top clock insertion, slow | at most 5.1 ns; clk_link 2.5 to 2.7 ns | clk_core 4.22, clk_fe 3.98, clk_link 2.51 to 2.58 ns | T5 (layout report, flat) | met |
| clk_core skew over the block, SRAM pins included | at most 0.8 ns | 1.25 ns (0.29 ns in each partition) | T5 (layout report, flat) | open |
| clk_fe against clk_core at the partitions' registers | within 0.3 ns | clk_fe 0.56 ns earlier | T5 (layout report, flat) | open; the tree stage's estimate was within 0.1 ns (T3) |
| Top setup, slow, extracted | slack at least 0 | -0.880 ns on the first merge stage | T5 | open |
| Top hold, func | slack at least 0 | met at every corner | T5 | met |
| Top hold, shift | slack at least 0 | -0.471 ns at `link_word` (fast) | T5 | open |
| Top port skew of the clk_fe port registers | sign-off limit 0.75 ns | 3.09 ns | T5 | open |
| Top hold buffers | at most 10% of cell area | 1.47% (partition 3.92%) | T5 (hold report) | met |
| Top static IR drop | 1.0% share | 0.08% | T5 | met |
| Top DRC, LVS, routing, antennas | clean | DRC clean (density not checked), LVS match, routing and antennas clean | T5 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; slack, clocks, electrical and record fail, 20 rows in signoff/pending | T5 | open |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table, the
reference model and its directed cases, the RTL of both levels at full size
and its RTL freeze, the self-checking testbench, the mutant and coverage
bars, synthesis with clock gates and scan flip-flops, constraints for `func`
and `shift` at both levels, both floorplans, scan chains stitched by
location, and the whole partition: clock trees, routing, ECO, GDS, hand-off
views and a passing sign-off. The top is built by make through clock trees,
routing, ECO and GDS, and its LVS with the partitions' GDS in place matches.
The project's own checks run: a four-state reset simulation in Icarus at
both levels, flat timing across the hierarchy, the hold report and a layout
report, and the scan shift simulation passes a pattern through all 25
chains of the final netlists (`make concentrator-scan-sim
SCAN_STAGE=6_final`).

Open, each with its figure and cause in [signoff/pending](signoff/pending):
setup on the upper and lower merges' first register stage, which the
partitions' lists reach through three compare levels (-0.880 ns); the ten
`clk_fe` port registers in the west column, clocked about 3 ns before the
rest because the tree stage removed their delay along with the channel
inverter's; clock slew on one leaf net at typical; shift-mode output hold
at `link_word`; slew at one clock gate's scan enable and capacitance at a
few repair buffers; no buffer at the `clk_scan` port. The project's flat
layout report adds two misses that sign-off does not judge: `clk_core` skew over the block is 1.25 ns against
0.8, and `clk_fe` reaches the partitions' registers 0.56 ns before
`clk_core`, against 0.3, while the tree stage's estimate from the views had
put them within 0.1 ns. Flat timing across the hierarchy also shows a
fast-corner hold miss inside partition 3 that its own run cannot see,
because the top delivers `clk_fe` there 1.0 ns ahead of `clk_core`, where
the partition was closed with 0.33 ns. The planned fixes are in run
record T5; only the first merge stage may need an RTL change.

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
and runs the four-state and scan shift simulations on the final netlists.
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
