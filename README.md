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

<img src="runs/images/concentrator_place_t2.png" width="130" alt="Top level after global placement: four partitions on the west side, the top's logic in the east strip">

## Targets and results

Figures from the runs named, at the commits given in [runs/runs.rst](runs/runs.rst).
The design is **not signed off**: both levels are placed within the timing
target, and the partition is routed to GDS with a first full `signoff` run
that ends SIGNOFF OPEN (run R1). The top is not yet built past placement.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Frame period | 24 core cycles | 24 | testbench workload, 660c837 | met |
| Stubs accepted per crossing | 24 | 24 | testbench workload, 660c837 | met |
| Latency, last crossing to first word | at most 40 core cycles | 31.5 | testbench workload, 660c837 | met |
| Latency spread over blocks and resyncs | 0 | 0 | testbench, all twelve runs | met |
| Mutants caught, all / control | 85% / 70% | 27 of 30 / 20 of 20 at both levels | signoff mutants, 660c837 | met |
| Coverage, lines / branches | 90% / 90% | top 100% / 99.5%, partition 100% / 100% | signoff coverage, 5eac899 | met |
| Partition cells | about 16,000 | 9,589 after synthesis, 13,307 placed | P3 | below the estimate, at the largest list depth |
| Top's own cells | about 14,000 | 25,046 after synthesis, 31,673 placed | T2 | above the estimate, see review R12 |
| Partition clk_core, placed, slow corner | WNS no worse than -0.42 ns | +0.631 ns | P3 | met |
| Top clk_core, placed, slow corner | WNS no worse than -0.42 ns | +0.621 ns | T2 | met |
| Top global routing after placement | no overflow | 0 | T2 | met |
| Partition utilization | 52% on the routed partition | 52.0% | R1 | met |
| Plain channels | at most 45 um | 40.2 um (SRAMs), 22.7 um (partitions) | P3, T2 | met |
| Die | about 3 times as high as wide | 1,866 x 4,657 um, 2.5 | T2 | see the specification, Floorplan |
| Scan chains | by tree, lockup latch at the link | 5 chains a level, shift simulation passes | P3, T2 | met at placement |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.23, clk_fe 0.14 ns (tree stage) | R1 | met; sign-off's clock_skew_ns reads 0.52 ns |
| Partition insertion | at most 5.1 ns | 1.61 ns largest | R1 | met |
| Partition hold buffers | at most 10% of cell area | 3.6% | R1 | met |
| Partition static IR drop | 2.0% share | 0.08% | R1 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 2 DRC markers (M3.b at the clk_core pin), shift-mode output hold -0.236 ns, one SRAM pin slew 0.618 ns against 0.595 | R1 | open, hold items closed by the ECO stage on a copy (E1) |
| Top clock tree, routing, GDS, sign-off | as the partition | not built | | open |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table, the
reference model and its twelve directed cases, the RTL of both levels at full
size, the self-checking testbench (lock, design and bench pass at both
levels), the mutant bars, synthesis with clock gates and scan flip-flops,
constraints for `func` and `shift` at both levels, the floorplans of both
levels, scan chains stitched by location, and the placement of both levels
within the timing target with no routing overflow, the partition's clock
tree, routing and GDS, and an ECO stage that closes its hold misses on a
copy of the routed database.

Open: the top's clock tree, routing, GDS and sign-off; the partition's four
open sign-off items (listed with their figures and causes in
[signoff/pending](signoff/pending)); chaining the final stage after the ECO
stage; the hand-off views from a routed partition; flat timing, the hold
report and the four-state simulation scripts; and the RTL freeze.

## Use

The project needs the machine's `signoff` command, Yosys (with `read_slang`),
OpenROAD, Verilator, Python 3 and GNU make, and the IHP SG13G2 PDK in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs `signoff` on lock, design, bench, mutants and coverage at both levels, the
model's self-test and a check that the committed cases are what the
generator writes, the partition flow through global placement, the floorplan
check, and `signoff run --early` at both levels. `make flow` builds both
levels through placement; `make images` draws the layout pictures;
`make stream_partition-final` takes the partition through clock tree,
routing and GDS, and `make stream_partition-eco` runs the ECO stage on its
routed database. `make <level>-scan-sim` shifts a pattern through every
chain of a placed level.
`build/` is the output folder.

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels |
| tb/ | top-level testbench |
| model/ | reference model, front-end emulator, case generator |
| tests/cases/ | directed cases written by the generator |
| constraints/ | SDC by level and mode |
| flow/ | synthesis script and the OpenROAD stage library, per level setup, floorplan and clock files |
| scripts/ | floorplan and scan checks |
| signoff/ | signoff configurations, the specification's limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records |
