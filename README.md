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

Both levels carry spare cells for later metal-only fixes: groups of two
scan flip-flops, eleven gates and their own tie cells, within 200 um of
every standard cell (22 groups in the partition, 62 in the top). Release
1.3 uses 19 of the top's spare cells, in metal only, to send the idle code
`0xA5A5A` on the link when no frame is sent.

<img src="runs/images/concentrator_routed_h1.png" width="110" alt="Routed top of release 1.3: four partitions stacked on the west side, the top's logic in the east strip"> <img src="runs/images/stream_partition_routed_d2.png" width="260" alt="Routed partition: four SRAMs at the north and south edges, the logic band between them">

## Targets and results

**Release 1.3 is commit 1a4e961**, and its release run is run H1
([runs/h1_release_1_3.rst](runs/h1_release_1_3.rst),
[doc/release_notes.rst](doc/release_notes.rst)). `make signoff` in a fresh
clone with an empty build folder built release 1.2.1 from its commit
(c4e212f) and found its final databases and GDS equal to the release
notes' sha256, then made the idle-code change on the top's spare cells in
metal only. It gives SIGNOFF PASS at `stream_partition` (30 checks) and
at `concentrator` (32 checks, the frozen check and the change's targets
included), and the flat timing, hold report, layout report, four-state (on
the frozen tree and the ECO's), scan shift, stricter antenna and
mask-layer comparison scripts pass on the same run. `signoff run
--release` passes at both levels on its build. The partition is release 1.2.1's, file for file.

Release 1.2.1 (commit c4e212f) is the base: two builds of its flow from
empty folders gave the same sha256 for all 104 stage outputs and hand-off
views, and its final files are release 1.2's byte for byte
([runs/g2_repeatable_base.rst](runs/g2_repeatable_base.rst)); it passed
`signoff run --release` at both levels. Figures marked H1 come from release
1.3's run; the others are the partition's and the unchanged top's, whose
run D2 ([runs/d2_release_run.rst](runs/d2_release_run.rst)) and G2 gave the
same figures. Every run is in [runs/](runs/runs.rst) with its commit.
Release 1.2 is commit 4e0ea03 and release 1.1 is commit 721fe6b.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Frame period | 24 core cycles | 24 | signoff bench, D2 | met |
| Stubs accepted per crossing | 24 | 24 | signoff bench, D2 | met |
| Latency, last crossing to first word | at most 40 core cycles | 31.5 | signoff bench, D2 | met |
| Latency spread over blocks and resyncs | 0 | 0 | signoff bench, D2 | met |
| Mutants caught, all / control | 85% / 70% | partition 100% / 100%, top 93.3% / 100% (patched tree) | H1 | met; survivors listed below |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.5% | D2 | met |
| Partition setup, slow, extracted | slack at least 0 | +0.585 ns | D2 | met |
| Partition hold, every corner and mode | slack at least 0 | +0.045 ns (fast) | D2 | met |
| Partition utilization, spares counted | 52% on the routed partition, within 0.5 points | 52.45% | D2 (layout report) | met |
| Plain channels | at most 45 um | 40.22 um (SRAMs), 22.68 um (partitions) | D2 (layout reports) | met |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.292 ns, clk_fe 0.143 ns | D2 (layout report) | met |
| Partition hold buffers | at most 10% of cell area | 3.52% | D2 (hold report) | met |
| Partition static IR drop | 2.0% share | 0.090% | D2 | met |
| Partition DRC, LVS, stricter antenna deck | no marker, match, ratio at most 200 | clean, match, 196.9 | D2 | met |
| Partition spares: reach, share | every cell within 200 um of a group; 1% to 4% of cell area | 171.5 um; 22 groups, 5,309 um2, 2.35% | D2 (layout report) | met |
| Partition standard cells, with / without spares | | 225,632 / 220,323 um2 (14,896 / 14,566 cells) | D2 (layout report) | |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks with `--record`) | D2 | closed |
| Top's own cells | 28,000 planned | 28,048 after synthesis (sign-off's bar 42,000), 43,405 placed | D2 | within the bar, see review R12 |
| Top clock insertion, slow | at most 5.1 ns; clk_link 2.5 to 2.7 ns | clk_core 3.684, clk_fe 3.876, clk_link 2.525 to 2.586 ns | D2 (layout report, flat) | met |
| clk_core skew over the block, SRAM pins included | at most 0.8 ns | 0.703 ns | D2 (layout report, flat) | met |
| clk_fe against clk_core at the partitions' registers | within 0.6 ns either way | clk_fe 0.228 ns later | D2 (layout report, flat) | met |
| Top setup, slow, extracted | slack at least 0 | +0.138 ns; `link_word` D pins +1.291 ns (+2.018 before the change) | H1 | met |
| Top hold, func | slack at least 0 | +0.054 ns (fast) | H1 | met |
| Top hold, shift | slack at least 0 | +0.054 ns (fast), +0.059 ns (slow) | H1 | met |
| Flat timing, both modes, slow, typical, fast | slack at least 0 | setup +0.138 ns, hold +0.049 ns (fast) | H1 (flat timing) | met |
| Top hold buffers | at most 10% of cell area | 0.83% | H1 (hold report) | met |
| Top static IR drop | 1.0% share | 0.064% | H1 | met |
| Top DRC, routing, LVS, parasitics, stricter antenna deck | clean, no open, match, ratio at most 200 | clean, no open, match, 199.9 | H1 | met |
| Top spares: reach, share | every cell within 200 um of a group; 1% to 4% of cell area | 187.7 um; 62 groups, 14,962 um2, 2.22% | D2 (layout report) | met |
| Top standard cells, with / without spares | | 675,100 / 660,139 um2 (43,405 / 42,475 cells) | D2 (layout report) | |
| Top slew, capacitance and fanout limits | within Liberty and SDC limits | within | D2 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (32 checks, frozen and the change's targets included) | H1 | closed |
| Idle code on the link (release 1.3) | `0xA5A5A` on every word outside a frame, 0 while the link reset is asserted | every idle word checked in all 12 bench runs, through each domain's reset and resyncs | signoff bench, H1 | met |
| Metal-only change | no cell added, removed, resized or moved; base layers, clock tree, pins and TopMetal2 unchanged | 0 / 0 / 0 / 0; shapes changed on Metal1 to TopMetal1 and Via1 to TopVia1 only | H1 (frozen check, layer comparison) | met |
| Nets routed by the change | the changed nets only | 45: the 37 changed nets and 8 held signal nets beside them, no clock net | H1 (stage report) | open, see below |
| Release bars | `signoff run --release` at each level | SIGNOFF PASS at both levels (30 and 32 checks) | H1, commit 1a4e961 | closed |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table
(with the spare plan's own review, rows SP1 to SP8), the reference model
and its directed cases, the RTL of both levels at full size and its RTL
freeze, the self-checking testbenches, the mutant and coverage bars,
synthesis with clock gates and scan flip-flops, constraints for `func` and
`shift` at both levels, both floorplans, spare cells at both levels, scan
chains stitched by location, clock trees, routing and ECO at both levels,
GDS, hand-off views and sign-off of both levels. Setup and hold pass in
both modes at every corner in sign-off and in flat timing, and the flat
layout report meets every clock target. The stricter copy of the kit's
antenna deck runs in `make signoff` on both levels' final GDS and finds no
ratio above 200. The top's third ECO pass runs `repair_design` again: the
cause of RSZ-0074 was found (the parasitics source that `repair_timing`
leaves set to detailed routing) and fixed. The `clk_fe` offset at the
partitions' registers has a bound in the specification, from the slack of
the paths between the two clocks, and the layout report judges it. The
scan shift simulation passes a pattern through all 25 chains of the final
netlists. The hold report is a hand-off page
([doc/hold_report.rst](doc/hold_report.rst)), and the
[integration notes](doc/integration.rst) give the spare maps and the
layers that a metal-only fix may use. The flow rebuilds its layouts byte
for byte: `optimize_mirroring`, whose result had depended on the memory of
the session it ran in (run G1), now runs straight after `read_db`, and SDC
and SPEF files carry no time of day (run G2).
Release 1.3's change is closed as a metal-only ECO: the idle code is in
the interface, the specification and the model, the testbench checks every
idle word through every reset (review rows IC1 to IC9), and the scripted
stage `flow/concentrator/metal_eco.tcl` makes it on the base's top with
spare cells only, routes the changed nets with every other net held,
stops on any other net whose wiring changed, on a marker, an antenna
violation or a timing miss, and repeats byte for byte (runs E2 and H1).
The RTL, testbench, model and case changes are `eco/link_idle_code.patch`,
applied by make to a copy, as the requirements ask of an ECO.
[signoff/pending](signoff/pending) is empty.

Open:

- **Nets routed again beside the change.** Besides the 37 nets that the
  change connects, the stage routed eight held signal nets again: four
  that covered a spare output it takes (release 1.2 left spare outputs
  open, and other nets' Metal2 runs over most of them near busy logic) and
  four beside a spacing marker of a new wire, one of them the port net
  `link_word[19]` (port slack within 6 ps of the base). No clock net was
  routed again. Without those, the spares lay 137 to 715 um away and the
  `link_word` D pins missed setup by 0.535 ns at slow (run E2).
- **No frozen check of the partition.** Sign-off stops a frozen check whose
  start is the final layout itself, and release 1.3's partition is the
  base's, file for file. The build's sha256 check of the base and the
  layer comparison of the partition's GDS (no layer changed) stand in.
- **Full flow not signed off in this release.** `make signoff
  REVISION=full` still builds both levels from the tree's RTL, which is
  release 1.2.1's. An all-layer revision would first apply
  `eco/link_idle_code.patch` to the tree. It was not run for release 1.3.
- **Tool versions are not recorded** with the base's sha256, so a tool
  update would stop the base check without naming its cause.

- **Top mutants.** Two of the draw survive at the top (8 and 12). The fault
  bench (`tb/concentrator_fault_tb.sv`), which damages stored words inside
  the SRAMs, catches mutant 28. Reading of the RTL and simulation probes
  found that mutant 8 changes the ports only if `clk_link` ran faster than
  `clk_core`, and mutant 12 only with clocks outside the specification.
  That rests on reading and simulation, not on a proof. At a release only
  each level's own bench counts, which gives 90% at both levels.
- **Thin margins.** The partition's utilization is 52.45%, 0.05 points
  inside the layout report's 0.5, and the top's worst ratio in the
  stricter antenna deck is 199.9 against 200. Both pass, but a rebuild
  with other settings can cross either.
- **`clk_fe` offset is not held by the flow.** It moved from 0.511 ns early
  (C5) to 0.228 ns late (D1) with the same clock settings, since the top's
  trees are built again in every run. The layout report judges it against
  the specification's 0.6 ns either way. A first bound of 0.2 ns late,
  taken from run C5 alone, was missed by run D1 and widened from both
  runs' slack.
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
In the metal revision, `make eco-layers` compares each level's final GDS
with the base's layer by layer (`scripts/gds_layers.py`) and fails on a
change outside the layers that a metal-only change may use; the release
notes list the spare cells used, the nets routed again and the changed
mask layers.

| Exit criterion of the requirements | Shown by | State |
| --- | --- | --- |
| Setup and hold met in both modes at every corner, within the hold-buffer budget | sign-off slack items of H1 at both levels, H1's flat timing, [hold report](doc/hold_report.rst) (hold buffers 3.52% and 0.83%) | met |
| Constant latency across resyncs and random stream skews | signoff bench on the patched tree, latency 31.5 cycles, spread 0, in H1 (testbench runs in tb/, changes in eco/) | met |
| GDS, abstract, constraints and the hold report handed to the chip top | `make handoff` (20 files from H1's layouts, top views rebuilt after the change), `make check-views` (passes at every corner on H1, worst 1.8 ps), [hold report](doc/hold_report.rst), [integration notes](doc/integration.rst) | delivered |
| Partition and top both signed off | H1: SIGNOFF PASS at both levels in one clean `make signoff`, and under `--release` | met |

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

Release 1.3's change of `link_serializer` (the idle code) is the third
RTL change since the freeze. Its reason is the back end's request to tell
an idle link from data lines stuck at 0. It is made as an ECO, so `rtl/`
keeps release 1.2.1's RTL and the change is in `eco/link_idle_code.patch`,
which `make eco-tree` applies to a copy in `build/eco` together with the
testbench, model and case changes.

## Use

The project needs the machine's `signoff` command, Yosys (with `read_slang`),
OpenROAD, KLayout's Python module (`$PYTHON_EXE`), Icarus Verilog 13,
Verilator, Python 3 and GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-test and a check that the committed cases are what
the generator writes, the four-state reset simulation, `signoff` on lock,
design, bench, mutants and coverage at both levels and on the ECO's tree
(the same checks of the patched copy, with its model and cases), the
cases that fail the base check and the build comparison, the partition flow
through global placement, the floorplan check, and `signoff run --early` on
the placed partition and on the synthesized top with the views of the
partition's clock-tree stage.

`make signoff` (outside CI) builds release 1.3: it unpacks the base
commit into `build/base`, builds it there with that commit's own Makefile,
stops unless `scripts/check_base.sh` finds the sha256 that the release
notes give, copies the partition, runs the metal-only ECO stage on the
top and writes the top's final GDS and views. `make signoff REVISION=full`
builds both levels from the checkout's RTL instead. Either way it then
runs `signoff` in full on the partition and then on the top (the top with
`signoff/concentrator_eco.toml` in the metal revision),
runs the four-state and scan shift simulations on the final netlists, and
writes the flat timing, hold and layout reports from sign-off's own
netlists and parasitics (`make reports REPORT_SOURCE=signoff`). It also
runs the stricter antenna deck on both levels' GDS (`make strict-antenna`)
beside sign-off. Every step runs even when an earlier one fails, and the
target fails if any did. From a clean checkout it took 1 h 34 min to
3 h 17 min with `make -j2 signoff THREADS_concentrator=12 SIGNOFF_JOBS=12`
on 15-core machines (runs C4, C5, a later repeat of C5 and D2: the
partition on four threads, the top on twelve). Run D2 of release 1.2 took 94 min;
the base of release 1.3 took 87 min and its ECO stage about 20 min in run H1. `THREADS_<level>` sets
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
