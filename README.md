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

<img src="runs/images/concentrator_routed_t7.png" width="110" alt="Routed top: four partitions stacked on the west side, the top's logic in the east strip"> <img src="runs/images/stream_partition_routed_r2.png" width="260" alt="Routed partition: four SRAMs at the north and south edges, the logic band between them">

## Targets and results

Figures from the runs named, whose records are in [runs/](runs/runs.rst)
with their commits. The partition is signed off: SIGNOFF PASS in run R3
(flow of commit f9e61df), as before in R2 and C1. The top's layout of run
T8 is signed off too: SIGNOFF PASS with 31 checks, setup +0.229 ns and hold
+0.053 ns. T8 is T7's layout after a third ECO pass (commit fc6eb07), which
makes the net that T7 left unrouted again so that the incremental router
routes it, and splits the two nets over the slew and capacitance limits.
T8 was made by hand from T7's second pass, so closure still needs one
`make signoff` from a clean checkout, which is running on commit cfc8ecd.
The table below still gives T7's figures where T8 did not run the flat
reports.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Frame period | 24 core cycles | 24 | signoff bench, T7 | met |
| Stubs accepted per crossing | 24 | 24 | signoff bench, T7 | met |
| Latency, last crossing to first word | at most 40 core cycles | 31.5 | signoff bench, T7 | met |
| Latency spread over blocks and resyncs | 0 | 0 | signoff bench, T7 | met |
| Mutants caught, all / control | 85% / 70% | 90% / 100% at both levels | R3, T7 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.5% | R3, T7 | met |
| Partition setup, slow, extracted | slack at least 0 | +0.439 ns | R3 | met |
| Partition hold, every corner and mode | slack at least 0 | +0.023 ns (fast) | R3 | met |
| Partition utilization | 52% on the routed partition | 52.0% | R3 | met |
| Plain channels | at most 45 um | 40.2 um (SRAMs), 22.7 um (partitions) | R2, T7 (layout reports) | met |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.25, clk_fe 0.14 ns in place | T7 (layout report, flat) | met |
| Partition hold buffers | at most 10% of cell area | 3.41% | T7 (hold report) | met |
| Partition static IR drop | 2.0% share | 0.08% | R3 | met |
| Partition DRC and LVS | no marker, match | clean, match | R3 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | R3 | closed |
| Top's own cells | about 14,000 | 26,367 after synthesis, 39,304 placed | T7 | above the estimate, see review R12 |
| Top clock insertion, slow | at most 5.1 ns; clk_link 2.5 to 2.7 ns | clk_core 3.80, clk_fe 3.92, clk_link 2.60 to 2.66 ns | T7 (layout report, flat) | met |
| clk_core skew over the block, SRAM pins included | at most 0.8 ns | 1.34 ns (T6: 1.00) | T7 (layout report, flat) | open |
| clk_fe against clk_core at the partitions' registers | plan: within 0.3 ns | clk_fe 0.57 ns later | T7 (layout report, flat) | not judged |
| Top setup, slow, extracted | slack at least 0 | +0.229 ns (T7: +0.216, T6: -0.259) | T8 | met |
| Top hold, func | slack at least 0 | +0.055 ns (fast) | T7 | met |
| Top hold, shift | slack at least 0 | +0.053 ns (fast; T6: -0.076) | T7 | met |
| Flat timing, both modes, slow, typical, fast | slack at least 0 | pass (T6: setup -0.318, shift hold -0.070 ns) | T7 (flat timing) | met |
| Flow against sign-off, final slack | within about 20 ps | under 1 ps at the top, 14 ps at the partition | T7, R3 | met |
| Top port skew and clock-pin slew at typical | sign-off limits; at most 150 ps | within the limits; 100 ps | T7 | met |
| Top hold buffers | at most 10% of cell area | 1.03% | T7 (hold report) | met |
| Top static IR drop | 1.0% share | 0.05% | T7 | met |
| Top DRC | clean | clean | T7 | met |
| Top routing, LVS, parasitics | no open | no open (T7: one net left unrouted) | T8 | met |
| Top slew and capacitance limits | within Liberty and SDC limits | within (T7: 2 pins over each) | T8 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (T7: FAIL, 25) | T8 | met on a layout made by hand; clean run pending |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table, the
reference model and its directed cases, the RTL of both levels at full size
and its RTL freeze, the self-checking testbench, the mutant and coverage
bars, synthesis with clock gates and scan flip-flops, constraints for `func`
and `shift` at both levels, both floorplans, scan chains stitched by
location, and the whole partition: clock trees, routing, ECO, GDS, hand-off
views and a passing sign-off. The flow times both levels as sign-off does
(the platform's cell Liberty, extraction per corner) and its final slack
equals sign-off's. At the top, setup and hold pass in both modes at every
corner in sign-off and in flat timing, and the clock slew, port skew,
`clk_link` insertion, DRC and IR drop pass. The scan shift simulation
passes a pattern through all 25 chains of the final netlists. The hand-off
views are built and checked by `make handoff` and `make check-views`, the
hold report is a hand-off page ([doc/hold_report.rst](doc/hold_report.rst)),
and the [integration notes](doc/integration.rst) are written for the chip
team.

Open: `clk_core` skew over the block in the flat layout report (1.34 ns
against 0.8 in T7). The partitions' registers arrive 0.2 to 0.6 ns ahead of
the top's, and the merge's paths from the partitions use that as useful
skew: their worst setup slack in T8 is +0.246 ns (partition 2), +0.262 ns
(partition 3), +0.338 ns (partition 1) and +0.412 ns (partition 0). The
view check misses `link_word` clock-to-output at slow by 27.6 ps against
20, the view being the later. A clean `make signoff` and the release run
are not yet recorded.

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
`make hold-report` writes the hold report page from sign-off's files.

| Exit criterion of the requirements | Shown by | State |
| --- | --- | --- |
| Setup and hold met in both modes at every corner, within the hold-buffer budget | sign-off slack items of R3 and T7, flat timing of T7, [hold report](doc/hold_report.rst) | met at both levels in T7's timing; the top is not signed off |
| Constant latency across resyncs and random stream skews | signoff bench, latency 31.5 cycles, spread 0, in R3 and T7 (testbench runs in tb/) | met |
| GDS, abstract, constraints and the hold report handed to the chip top | `make handoff`, `make check-views`, [hold report](doc/hold_report.rst), [integration notes](doc/integration.rst) | built; the view check misses one arc kind at slow |
| Partition and top both signed off | R3 (partition PASS), T7 (top FAIL) | open at the top |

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
