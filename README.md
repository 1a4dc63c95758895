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

<img src="runs/images/concentrator_routed_k3.png" width="110" alt="Routed top of release 1.4: four partitions stacked on the west side, the top's logic in the east strip"> <img src="runs/images/stream_partition_routed_k3.png" width="260" alt="Routed partition: four SRAMs at the north and south edges, the logic band between them">

## Release 1.4: state

Release 1.4 is the all-layer revision that follows release 1.3 (the
metal-only idle-code change, commit 1a4e961, run H1). It carries release
1.3's function in the RTL and cuts the block's power at the sustained
workload. The figures below come from run K3
([runs/k3_release_run.rst](runs/k3_release_run.rst)), `make signoff` from a
fresh clone of commit 5fb7b20 (the build began at 4bb025b; see the run record) with an empty build folder. Every run is in
[runs/](runs/runs.rst) with its commit.

**Not signed off.** Run K3 gives SIGNOFF PASS at `stream_partition` and
SIGNOFF FAIL at `concentrator` on one item, and the top's layout report
misses the block's clk_core skew (1.033 ns against 0.8 ns): one pin, `_25811_/Y`, at
300.1 fF against its 300 fF limit at slow. Every other sign-off check of
the top passes, both power goals among them. Open items stand in
[tb/pending](tb/pending) with their reasons; see Closed and open.

| Target | Specification | Measured (run K3 unless named) | State |
| --- | --- | --- | --- |
| Power at the workload, `stream_partition` | at most 16.0 mW | 14.086 mW (release 1.3: 17.06 mW) | met |
| Power at the workload, `concentrator` | at most 80.0 mW | 65.849 mW (release 1.3: 89.07 mW) | met |
| Frame period, stubs per crossing | 24 core cycles, 24 | 24, 24 (signoff bench) | met |
| Latency, last crossing to first word; spread | at most 40 core cycles; 0 | 31.5; 0 (signoff bench) | met |
| Idle code on the link | `0xA5A5A` outside a frame, 0 in link reset | checked on every idle word in all bench runs | met |
| Mutants caught, all / control (own bench) | 85% / 70% | partition 93.3% / 100%, top 90.0% / 100% (K2) | met; survivors listed below |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%, top 100% / 99.5% | met |
| Partition setup, slow, extracted / hold, every corner and mode | slack at least 0 | +0.337 ns / +0.022 ns | met |
| Top setup, slow / hold, both modes | slack at least 0 | +0.253 ns / +0.053 ns | met |
| Flat timing, both modes, three corners | slack at least 0 | not run on K3 (K2: PASS, worst hold +0.016 ns at fast) | open: not run |
| Partition utilization, spares counted | 52%, within 0.5 points | 51.87% | met |
| Partition skew, SRAM pins included | 0.6 ns per domain | clk_core 0.566 ns, clk_fe 0.134 ns | met |
| clk_core skew over the block | at most 0.8 ns | 1.033 ns (3.103 to 4.136 ns; K2: 1.057 ns) | missed, in tb/pending |
| Clock insertion, slow | at most 5.1 ns; clk_link 2.5 to 2.7 ns | clk_core 4.136 ns, clk_fe 3.670 ns, clk_link 2.571 to 2.649 ns | met |
| clk_fe against clk_core at the partitions' registers | within 0.6 ns either way | block (flat) -0.252 ns; partition alone -0.785 ns | partition alone missed, in tb/pending |
| Hold buffers | at most 10% of cell area | not run on K3 | open: not run |
| Spares: reach, share, free output access | within 200 um; 1% to 4%; every output | partition 173.7 um, 2.45%, 286 of 286; top in K2: 187.9 um, 2.32%, 806 of 806 | met |
| DRC, LVS, IR drop, stricter antenna deck | clean, match, 2% + 1%, ratio at most 200 | clean, match, IR pass at both levels; stricter antenna: partition 200.80 (one net) | antenna open, in tb/pending |
| Sign-off | SIGNOFF PASS at each level | partition SIGNOFF PASS; top SIGNOFF FAIL (electrical, one capacitance pin) | partition closed, top open |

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
  200 um apart, `buf_16` only at the SRAM clock pins (run J1).
- The top's trees keep release 1.3's `buf_16` root: a `buf_8` tree saved
  4.6 mW at the tree stage but missed the block skew and `clk_link`
  insertion once routed (run K2).

| Level | Release 1.3 (H1) | K2 (buf_8 trees at both levels) | Release 1.4 (K3) | Goal |
| --- | --- | --- | --- | --- |
| `stream_partition` | 17.055 mW | 14.052 mW | 14.086 mW | 16.0 mW |
| `concentrator` | 89.067 mW | 63.746 mW | 65.849 mW | 80.0 mW |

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
the locked bench and cases); the power breakdown (run I1) and the RTL,
clock-tree and repair changes above; spare outputs reachable at both
levels (a Metal2 obstruction over each spare output, counted by the layout
report); `make release-1.3`, which rebuilds release 1.3 from commit
1a4e961 and checks its final databases and GDS against the release notes'
sha256 (all four matched, about 100 minutes); `scripts/tool_versions.sh`,
whose output the release notes carry beside the hashes. The metal-only
path (`REVISION=metal` with `BASE_COMMIT` and `BASE_RELEASE`: base build
and sha256 check, `flow/concentrator/metal_eco.tcl`, layer comparison)
stays for the next metal fix. [tb/pending](tb/pending) lists the open items with their reasons.

Open:

- **Block clk_core skew.** 1.033 ns against 0.8 ns in the top's layout
  report (flat, K3), though sign-off's port register windows now pass; the
  cause was not traced in the session. In tb/pending.
- **Top capacitance, one pin.** `_25811_/Y` reads 300.1 fF against
  300 fF at slow in sign-off's extraction (run K3); run K2 had another such
  pin at 300.9 fF. The flow's ECO extraction reads both under the limit.
  A 20% margin in the ECO's repair stopped its third pass (RSZ-0074) and
  was set back to 10%. A scripted ECO on the routed top to split the net
  was not run.
- **Release run not unbroken.** Run K3 began at commit 4bb025b, stopped in
  the top's third ECO pass, and was continued at 5fb7b20 from the top's
  first ECO pass in the same folder; sign-off, the layout report and the
  stricter antenna deck were run one by one. The flat timing, hold report,
  four-state and scan shift scripts and the top's stricter antenna deck
  did not finish on K3 within the session; on run K2 they passed except
  the antenna deck. Release notes give no Release 1.4 sha256 yet for that
  reason.
- **Partition `clk_fe` offset alone.** With ideal clock pins the
  partition's `clk_fe` reaches its registers 0.785 ns before `clk_core`
  (K3); the bound of 0.6 ns either way is the block's, which the top's
  flat layout report met in run K2 (0.380 ns early). In tb/pending.
- **Stricter antenna deck, partition.** One net at 200.80 against 200, the
  same in K2 and K3. The signoff's own antenna check passes. In tb/pending.
- **Thin margins.** Partition `clk_core` skew 0.566 ns against 0.6 ns.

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
  again in every run; the layout report judges the offset in every build.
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
stage. A fresh clone with an empty `HOME` passed `.ci/run` in 6 min 33 s
at commit 4bb025b.

`make signoff` (outside CI) builds release 1.4 from the checkout: both
levels through floorplan, placement, clock trees, routing, ECO passes and
GDS, with their views, then `signoff` in full on the partition and on the
top, the four-state and scan shift simulations on the final netlists, the
flat timing, hold and layout reports from sign-off's own netlists and
parasitics, and the stricter antenna deck on both levels' GDS (beside
sign-off). Every step runs even when an earlier one fails, and the target
fails if any did. Run K3 took 17 minutes for the partition and about 50 for the top with the top on 12 threads, sign-off 9 and 18 minutes with
`make signoff THREADS=4 THREADS_concentrator=12 SIGNOFF_JOBS=12` on a
15-core machine. `THREADS_<level>` sets a level's thread count, which its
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
