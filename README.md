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

<img src="runs/images/concentrator_routed_c4.png" width="110" alt="Routed top: four partitions stacked on the west side, the top's logic in the east strip"> <img src="runs/images/stream_partition_routed_r2.png" width="260" alt="Routed partition: four SRAMs at the north and south edges, the logic band between them">

## Targets and results

Figures from run C5, whose record is
[runs/c5_signoff_run.rst](runs/c5_signoff_run.rst); every run is in
[runs/](runs/runs.rst) with its commit. **Both levels are signed off:**
`make signoff` in a fresh clone of commit 721fe6b with an empty build
folder gives SIGNOFF PASS at `stream_partition` (30 checks) and at
`concentrator` (31 checks), and the flat timing, hold report, layout
report, four-state and scan shift scripts pass on the same run. Run C4,
the same build at commit 09146a0, gave the same layouts and figures. Its
top failed only the `record` check, since `runs/signoff.csv` still held
run C2's figures, and `signoff run --record` on C4's layout wrote the new
ones that commit 721fe6b carries. `signoff run --release` at each level on
commit 721fe6b, on C4's layouts, gives SIGNOFF PASS at both levels under
the release bars: commit 721fe6b is **release 1.1**, tagged `v1.1`
([doc/release_notes.rst](doc/release_notes.rst)). Release 1.0 (commit
8720e1f) holds run C2's earlier layout.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Frame period | 24 core cycles | 24 | signoff bench, C5 | met |
| Stubs accepted per crossing | 24 | 24 | signoff bench, C5 | met |
| Latency, last crossing to first word | at most 40 core cycles | 31.5 | signoff bench, C5 | met |
| Latency spread over blocks and resyncs | 0 | 0 | signoff bench, C5 | met |
| Mutants caught, all / control | 85% / 70% | partition 100% / 100%, top 93.3% / 100%; by each level's own bench alone, as a release counts them, 90% at each level | C5 | met; survivors listed below |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.5% | C5 | met |
| Partition setup, slow, extracted | slack at least 0 | +0.439 ns | C5 | met |
| Partition hold, every corner and mode | slack at least 0 | +0.023 ns (fast) | C5 | met |
| Partition utilization | 52% on the routed partition | 51.99% | C5 (layout report) | met |
| Plain channels | at most 45 um | 40.22 um (SRAMs), 22.68 um (partitions) | C5 (layout reports) | met |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.252 ns, clk_fe 0.148 ns alone and 0.144 ns in place | C5 (layout reports) | met |
| Partition hold buffers | at most 10% of cell area | 3.41% | C5 (hold report) | met |
| Partition static IR drop | 2.0% share | 0.077% | C5 | met |
| Partition DRC and LVS | no marker, match | clean, match | C5 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C5 | closed |
| Top's own cells | 28,000 planned | 28,048 after synthesis (sign-off's bar 42,000), 43,022 placed | C5 | within the bar, see review R12 |
| Top clock insertion, slow | at most 5.1 ns; clk_link 2.5 to 2.7 ns | clk_core 4.208, clk_fe 3.795, clk_link 2.570 to 2.650 ns | C5 (layout report, flat) | met |
| clk_core skew over the block, SRAM pins included | at most 0.8 ns | 0.629 ns (C2 1.347) | C5 (layout report, flat) | met |
| clk_fe against clk_core at the partitions' registers | plan: within 0.3 ns | clk_fe 0.511 ns earlier | C5 (layout report, flat) | not judged |
| Top setup, slow, extracted | slack at least 0 | +0.282 ns | C5 | met |
| Top hold, func | slack at least 0 | +0.052 ns (fast) | C5 | met |
| Top hold, shift | slack at least 0 | +0.044 ns (slow) | C5 | met |
| Flat timing, both modes, slow, typical, fast | slack at least 0 | setup +0.282 ns, hold +0.026 ns (fast, inside partition 3) | C5 (flat timing) | met |
| Flow against sign-off, final slack | within about 20 ps | under 1 ps at the top (setup and hold), 14 ps at the partition | C5 | met |
| Top port skew and clock-pin slew at typical | sign-off limits; at most 150 ps | within the limits; 122.9 ps | C5 | met |
| Top hold buffers | at most 10% of cell area | 2.23% | C5 (hold report) | met |
| Top static IR drop | 1.0% share | 0.100% | C5 | met |
| Top DRC, routing, LVS, parasitics | clean, no open | clean, no open, match | C5 | met |
| Top slew, capacitance and fanout limits | within Liberty and SDC limits | within | C5 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | C5 | closed |
| Release bars | `signoff run --release` at each level | SIGNOFF PASS at both levels (30 and 31 checks) | C4 layouts, commit 721fe6b | closed |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table, the
reference model and its directed cases, the RTL of both levels at full size
and its RTL freeze, the self-checking testbenches, the mutant and coverage
bars, synthesis with clock gates and scan flip-flops, constraints for `func`
and `shift` at both levels, both floorplans, scan chains stitched by
location, clock trees, routing and ECO at both levels, GDS, hand-off views
and sign-off of both levels in one clean `make signoff`. The flow times both levels as sign-off does
(the platform's cell Liberty, extraction per corner) and its final slack
equals sign-off's within 1 ps at the top. Setup and hold pass in both modes
at every corner in sign-off and in flat timing, and the flat layout report
meets every clock target, `clk_core` skew over the block included. The
scan shift simulation passes a pattern through all 25 chains of the final
netlists. The hand-off views are built and checked by `make handoff` and
`make check-views`, the hold report is a hand-off page
([doc/hold_report.rst](doc/hold_report.rst)), and the
[integration notes](doc/integration.rst) are written for the chip team.
[signoff/pending](signoff/pending) is empty.

Open:

- **Top mutants.** Two of the draw survive at the top (8 and 12). The fault
  bench (`tb/concentrator_fault_tb.sv`), which damages stored words inside
  the SRAMs, catches mutant 28. Reading of the RTL and simulation probes
  found that mutant 8 changes the ports only if `clk_link` ran faster than
  `clk_core`, and mutant 12 only with clocks outside the specification.
  That rests on reading and simulation, not on a proof. At a release only
  each level's own bench counts, which gives 90% at both levels.
- **`clk_fe` against `clk_core` at the partitions' registers**, 0.511 ns
  apart against the plan's 0.3 ns, with `clk_fe` earlier. The layout
  report prints it and does not judge it. Every path between the two
  clocks meets setup and hold, the thinnest being hold at fast (+0.041 ns).
- **Third ECO pass without design-rule repair.** `repair_design` stops
  there with RSZ-0074 on a net that the pass did not change, and is left
  out of that pass. The pass's own extraction and sign-off find no slew,
  capacitance or fanout miss. Why it estimates that net from global routes
  was not found.
- **Stricter antenna deck.** The stricter copy of the kit's antenna deck
  was run on the partition's GDS, where it marks one gate on the
  `A_ADDR[2]` pin of `u_sram_a_lo` at a cumulative ratio of 240 against
  200. The kit's own deck and sign-off pass it. On the top's GDS
  (run C4's layout, partitions merged) it marks the partition's gate in
  each copy and one gate of the scan flip-flop
  `u_merge.u_merge_upper.middle_q[1][29]` at 200.5 against 200.
- **Limits of the Liberty views.** They are written with an ideal edge at
  each clock port (no input slew axis on the clock), and the partition's
  views leave out its internal output wire. The
  [integration notes](doc/integration.rst) say how to allow for both.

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
| Setup and hold met in both modes at every corner, within the hold-buffer budget | sign-off slack items of C5 at both levels, C5's flat timing, [hold report](doc/hold_report.rst) (hold buffers 3.41% and 2.23%) | met |
| Constant latency across resyncs and random stream skews | signoff bench, latency 31.5 cycles, spread 0, in C5 (testbench runs in tb/) | met |
| GDS, abstract, constraints and the hold report handed to the chip top | `make handoff` (20 files from C4's layouts), `make check-views` (passes at every corner on C4), [hold report](doc/hold_report.rst), [integration notes](doc/integration.rst) | delivered |
| Partition and top both signed off | C5: SIGNOFF PASS at both levels in one clean `make signoff` | met |

## RTL freeze

The RTL is frozen at commit 7336aa7, the last RTL change (the sorting
stages of `list_merge` copied element by element, which Icarus needed for
the four-state simulation). After it, an RTL change needs a reason from a
report, a review or a failing test, and the run record that follows it names
that reason.

Two RTL changes have been made since the freeze, both in
`four_way_merge.sv`. In the first, the
upper and lower merges take two compare levels ahead of their first
register instead of three, and the final merge one instead of two, so that
the fifth level of each half runs in the final merge's first cycle and two
levels run in the packing cycle. The reason is the top's sign-off in run T5,
whose setup misses all lie on the upper and lower merges' first stage
(-0.880 ns at slow), and the trial at the clock-tree stage recorded in run
T6. Registers and cycles are unchanged, and the bench, coverage and mutant
checks pass as before.

In the second, the merge registers the four partitions' lists and counts
at its inputs, every cycle (1,236 flip-flops). A partition loads its list
on the edge that raises `list_valid` and holds it until the next block, so
in the capture cycle the registers hold what the merge used to read in
place: the merge's cycles and the block's latency (31.5 core cycles) are
unchanged. The reason is run C2's flat layout report, where `clk_core`
skew over the block was 1.347 ns against 0.8: the merge's paths from the
partitions used that skew (partition 3's with +0.262 ns of setup slack in
run T8, where 0.55 ns of delay was needed), so no balance of the trees
could meet the target while the first compare levels ran from the
partitions' registers. With the register, the first merge stage is no
longer clocked late. The top's bench, coverage and mutant checks pass on
the changed RTL (`signoff run --only lock,design,bench,mutants,coverage`).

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
clean checkout it takes about 2 h 26 min with `make -j2 signoff
THREADS_concentrator=12 SIGNOFF_JOBS=12` (run C4: the partition on four
threads, the top on twelve, on a 15-core machine). `THREADS_<level>` sets
a level's thread count, which its stamps record. The partition stays at
four, where its layout repeats run R3's byte for byte. Sign-off's
`record` check compares each level's figures with `runs/signoff.csv`, which
`signoff run --record` writes.
`make <level>-final` builds a level through clock tree, routing, ECO and GDS,
`make <level>-views` writes its LEF and one Liberty file a corner, and
`make <level>-scan-sim SCAN_STAGE=6_final` shifts a pattern through every
chain. The flat timing, hold and layout reports are `scripts/flat_timing.sh`,
`scripts/hold_report.sh` and `scripts/layout_report.sh` (`--level`,
`--build`). `build/` is the output folder.

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels |
| tb/ | testbenches of the top and of the partition |
| model/ | reference model, front-end emulator, case generator |
| tests/cases/ | directed cases written by the generator, and bad inputs for the project's own checks |
| constraints/ | SDC by level and mode, and the flow's SDC |
| flow/ | synthesis script and the OpenROAD stage library, per level setup, floorplan, clock and ECO files |
| scripts/ | floorplan, scan, four-state, flat timing, hold and layout checks |
| signoff/ | signoff configurations, the specification's limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records |
