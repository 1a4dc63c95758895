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

<img src="runs/images/concentrator_place_t1.png" width="130" alt="Top level after global placement: four partitions on the west side, the top's logic in the east strip">

## Targets and results

Figures from the runs named, at the commits given in [runs/runs.rst](runs/runs.rst).
The design is **not signed off**: it has been placed, not yet built to a clock
tree, routing or GDS.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Frame period | 24 core cycles | 24 | testbench workload, dff17e4 | met |
| Stubs accepted per crossing | 24 | 24 | testbench workload, dff17e4 | met |
| Latency, last crossing to first word | at most 40 core cycles | 31.5 | testbench workload, dff17e4 | met |
| Latency spread over blocks and resyncs | 0 | 0 | testbench, all twelve runs | met |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 at both levels | signoff mutants, 86dfff2 | met |
| Partition cells | about 16,000 | 8,702 after synthesis | S1 | below the estimate |
| Top's own cells | about 14,000 | 29,683 after synthesis | S1 | open, merge being reduced |
| Partition clk_core, placed, slow corner | WNS no worse than -0.42 ns | +0.818 ns | P2 | met |
| Top clk_core, placed, slow corner | WNS no worse than -0.42 ns | -2.120 ns | T1 | open |
| Top global routing after placement | no overflow | 2,999 | T1 | open |
| Partition utilization | 52% on the routed partition | 50.8% after placement | P2 | not yet measured on a routed partition |
| Plain channels | at most 45 um | 40.2 um (SRAMs), 22.7 um (partitions) | P2, T1 | met |
| Clock skew, insertion, hold buffers, IR drop | see the specification | not measured | | open, needs the clock tree and routing |

## Closed and open

Closed: the specification and interface ([doc/](doc/)), the review table, the
reference model and its twelve directed cases, the RTL of both levels at full
size, the self-checking testbench (lock, design and bench pass at both
levels), the mutant bars, synthesis with clock gates and scan flip-flops,
constraints for `func` and `shift` at both levels, the floorplans of both
levels and the placement of the partition within the timing target.

Open: the top's placed timing and routability (the four-way merge is too
slow and too large for the 300 um east strip, run T1), scan stitching, clock
trees, routing, GDS and the hand-off views, the full `signoff` runs, and the
RTL freeze. Items that fail stand in [signoff/pending](signoff/pending).

## Use

The project needs the machine's `signoff` command, Yosys (with `read_slang`),
OpenROAD, Verilator, Python 3 and GNU make, and the IHP SG13G2 PDK in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs `signoff` on lock, design, bench and mutants at both levels, the
model's self-test and a check that the committed cases are what the
generator writes, the partition flow through global placement, the floorplan
check, and `signoff run --early` at both levels. `make flow` builds both
levels through placement; `make images` draws the layout pictures.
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
