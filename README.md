# Stannite-STC stub concentrator and bend sorter

The digital core of a tracker module's concentrator ASIC, in IHP SG13G2 at
120 MHz. Eight front-end chips each send a 64-bit word of up to three stubs
per 40 MHz bunch crossing. The block aligns the eight streams by crossing tag
in sixteen 512x32 two-port SRAMs, keeps the 16 stubs with the smallest
absolute bend of every eight-crossing block, and sends each block as one
320-bit frame of 20-bit words on an 80 MHz link, with the idle code
`0xA5A5A` between frames. It is built as two levels: a hardened
`stream_partition` (two streams, four SRAMs) placed four times, and the top
`concentrator` with the fast-command decoder, configuration, scheduler,
four-way merge, packer and serializer. Both levels carry spare cells for
later metal-only fixes, each spare output with a routing access kept free.

<img src="runs/images/concentrator_routed_l2.png" width="110" alt="Routed top of release 1.4: four partitions stacked on the west side, the top's logic in the east strip"> <img src="runs/images/stream_partition_routed_l2.png" width="260" alt="Routed partition: four SRAMs at the north and south edges, the logic band between them">

## Release 1.4: state

Release 1.4 is the all-layer revision that follows release 1.3 (the
metal-only idle-code change, commit 1a4e961, run H1). It carries release
1.3's function in the RTL and cuts the block's power at the sustained
workload. The figures below come from run L2
([runs/l2_release_run.rst](runs/l2_release_run.rst)), `make signoff
THREADS=4 THREADS_concentrator=10 SIGNOFF_JOBS=12` from a fresh clone with
an empty build folder, built from commit 5dd633c with commits 0535216 and
5b14307 taken into the clone before the top's ECO and sign-off stages
(see the run record), and a second clone built side by side. Every run is
in [runs/](runs/runs.rst) with its commit.

**Signed off at both levels, with one item open.** Run L2 gives SIGNOFF
PASS at `stream_partition` and at `concentrator` in `make signoff` and with
`signoff run --release`, both power goals among the checks. The project's
own checks pass (four-state, scan shift, layout reports, flat timing, hold
report) except the stricter antenna deck, which finds one partition net
at 200.80 against 200 (in the partition's GDS and in each of its copies in
the top's); that item stands in [tb/pending](tb/pending). The second
build L2b, side by side in another clone, gave the same 84 stage outputs
byte for byte (`scripts/compare_builds.sh`) and the same figures.

| Target | Specification | Measured (run L2 unless named) | State |
| --- | --- | --- | --- |
| Power at the workload, `stream_partition` | at most 16.0 mW | 14.081 mW (release 1.3: 17.06 mW) | met |
| Power at the workload, `concentrator` | at most 80.0 mW | 65.352 mW (release 1.3: 89.07 mW) | met |
| Frame period, stubs per crossing | 24 core cycles, 24 | 24, 24 (signoff bench) | met |
| Latency, last crossing to first word; spread | at most 40 core cycles; 0 | 31.5; 0 (signoff bench) | met |
| Idle code on the link | `0xA5A5A` outside a frame, 0 in link reset | checked on every idle word in all bench runs | met |
| Mutants caught, all / control (own bench) | 85% / 70% | partition 93.3% / 100%, top 90.0% / 100% | met; survivors listed below |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.5% | met |
| Partition setup, slow, extracted / hold, every corner and mode | slack at least 0 | +0.325 ns / +0.024 ns | met |
| Top setup, slow / hold, both modes | slack at least 0 | +0.236 ns / +0.002 ns (`shift` at slow; `func` +0.063 ns) | met |
| Flat timing, both modes, three corners | slack at least 0 | setup +0.236 ns, hold +0.024 ns (fast) | met |
| Partition utilization, spares counted | 52%, within 0.5 points | 51.82% | met |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.502 ns, clk_fe 0.148 ns | met |
| clk_core skew over the block | at most 0.8 ns | 0.718 ns (3.298 to 4.016 ns; K3: 1.033 ns) | met |
| Clock insertion, slow | at most 5.1 ns; clk_link 2.5 to 2.7 ns | clk_core 4.016 ns, clk_fe 4.223 ns, clk_link 2.598 to 2.652 ns | met |
| clk_fe against clk_core at the partitions' registers | within 0.6 ns either way | block (flat) +0.343 ns; partition alone -0.413 ns (K3: -0.785 ns) | met |
| Hold buffers | at most 10% of cell area | partition 3.93%, top 0.86% | met |
| Spares: reach, share, free output access | within 200 um; 1% to 4%; every output | partition 173.7 um, 2.46%, 286 of 286; top 187.9 um, 2.23%, 806 of 806 | met |
| DRC, LVS, IR drop | clean, match, 2% + 1% | clean, match, 0.032% and 0.076% | met |
| Stricter antenna deck | ratio at most 200 | partition 200.80 (one net); the top's own nets 169.74 (K2: 202.24) | partition open, in tb/pending |
| Sign-off | SIGNOFF PASS at each level | SIGNOFF PASS at both, also with `--release` | met |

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

| Level | Release 1.3 (H1) | K2 (buf_8 trees at both levels) | K3 | Release 1.4 (L2) | Goal |
| --- | --- | --- | --- | --- | --- |
| `stream_partition` | 17.055 mW | 14.052 mW | 14.086 mW | 14.081 mW | 16.0 mW |
| `concentrator` | 89.067 mW | 63.746 mW | 65.849 mW | 65.352 mW | 80.0 mW |

By kind of cell (`scripts/power_breakdown.py` on sign-off's own files) the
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
stays for the next metal fix. Run K3's open items that run L2 closes: the
block's `clk_core` skew (the top's first ECO pass holds its registers in
the block's window), the top's capacitance pin (later passes split nets
within 3% of a limit), the partition's `clk_fe` offset with ideal pins (a
buffer at its `clk_fe` pin), and the top's own nets in the stricter
antenna deck (a diode beside each gate at 85% of a cumulative limit).
[tb/pending](tb/pending) lists what is open, with its reason.

Open:

- **Stricter antenna deck, partition.** One net, a hold cell's input on a
  receiver word register's output, at 200.80 against 200 (Metal1 3.9,
  Metal2 196.9), the same in K2, K3 and L2; sign-off's antenna check and
  the router's checker (196.93 at Metal2) pass it. The top's diode beside
  each gate at 85% of a cumulative limit closed it on a trial copy of the
  partition (worst 169.34, run L1), but it changes the partition's input
  pins and views, from which the top is built again, and there was no time
  for that third top build before the release run. In tb/pending.
- **Release run not unbroken.** Two commits were pulled into the release
  clones while they ran (a guard in the top's ECO before its ECO stages,
  and the top's recorded excepted endpoints before sign-off), and the
  partition's first ECO pass ran a second time, with the same output
  files, inside `make signoff` (run L2 record).
- **Thin margins.** The top's hold slack in `shift` at slow is +0.002 ns in
  sign-off (flat timing: +0.162 ns); the block's `clk_fe` offset is
  +0.343 ns of 0.6; the block's `clk_core` skew 0.718 of 0.8 ns.
- **Top mutants.** Two of the draw survive at the top (8 and 12), as in
  release 1.3. The fault bench (`tb/concentrator_fault_tb.sv`), which
  damages stored words inside the SRAMs, catches mutant 28. Reading of the
  RTL and simulation probes found that mutant 8 changes the ports only if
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
the locked bench passes on them at both levels.

## Use

The project needs the machine's `signoff` command, Yosys (with
`read_slang`), OpenROAD, KLayout's Python module (`$PYTHON_EXE`), Icarus
Verilog 13, Verilator, Python 3 and GNU make, and the IHP SG13G2 PDK in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make check

It runs the model's self-test and a check that the committed cases are
what the generator writes, the cases that fail the base check and the
build comparison, the four-state reset simulation, `signoff` on lock,
design, bench, mutants and coverage at both levels, the partition flow
through global placement, the floorplan check, the spare access case on
the placed partition, and `signoff run --early` on the placed partition
and on the synthesized top with the views of the partition's clock-tree
stage. A fresh clone with an empty `HOME` passed `.ci/run` in 9 min 19 s
at commit 0535216, beside two release builds on the same machine.

`make signoff` (outside CI) builds release 1.4 from the checkout: both
levels through floorplan, placement, clock trees, routing, ECO passes and
GDS, with their views, then `signoff` in full on the partition and on the
top, the four-state and scan shift simulations on the final netlists, the
flat timing, hold and layout reports from sign-off's own netlists and
parasitics, and the stricter antenna deck on both levels' GDS (beside
sign-off). Every step runs even when an earlier one fails, and the target
fails if any did. Run L2 took 22 minutes for the partition and 103 for
the top, sign-off 9 and 16 minutes, with `make signoff THREADS=4
THREADS_concentrator=10 SIGNOFF_JOBS=12` on a 15-core machine shared with
a second build; the release's files come from those thread counts. `THREADS_<level>` sets a level's thread count, which its
stage stamps record; a stage runs again when the content of its inputs
changes. Sign-off's `record` check compares each level's figures with
`runs/signoff.csv`, which `signoff run --record` writes.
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
