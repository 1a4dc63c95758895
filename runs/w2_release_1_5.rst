W2: release run of the derivative (release 1.5)
===============================================

Two fresh clones of the repository (A and B) on one 15-core machine,
each with an empty ``build/`` folder, built the derivative side by side
at ``THREADS=4 THREADS_concentrator_256=5``, beside run W1. Each clone was
pulled forward as the commits below landed; a stage runs again only when
the content of its inputs changes.

Partition, first build (commit 74a98ab)
---------------------------------------

``make stream_partition_256-views THREADS=4`` in both clones, 14:57 to
15:28 UTC: 9,662 cells at synthesis (the shared-address check of commit
0744e44 moved ABC's mapping; run U5: 9,456), the same final files in both
clones (``6_final.odb`` 5a005afe..., ``6_final.gds`` 0938222d...).
``signoff run signoff/stream_partition_256.toml --record`` on clone A:
28 checks passed, ``electrical`` failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_sort.batch_entry[12]$_DFF_P_/D
        4.24 ns (at most 2.507), split_load8099/A 4.238 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_reader.data_b_hi[8]$_DFF_P_/Q 309.3 fF (at most 300)

Cause, read from the database: the nets run from the north logic band to
the south one round the SRAM column (``_09714_``, an ``o21ai_1`` at
(674, 745) um, drives ``u_sort.batch_entry[12]`` at (675, 378) um). The
second ECO pass splits each net that the extraction reads over a limit:

- it took the farthest load by distance, which was the net's diode, 4 um
  past the register, so ``split_load8099`` drove the diode alone and the
  register stayed on the ``o21ai_1``;
- the halfway points of these nets lay over an SRAM, and legalization put
  the buffers at the column's east edge (x 738 um), which left the weak
  driver the longer wire;
- the read-data registers in the south band have loads in both bands,
  and the split of the farther half by count left one north-band load on
  the register.

Commit 2b53a1d makes the first two level settings of the split, on at
the derivative partition and top: a diode goes with its nearest gate, and
a point over a macro is taken back towards the driver until it clears.
The partition built with them (16:00 to 16:14, the same files in both
clones) passed the slew items and failed capacitance at two read-data
registers (``u_reader.data_b_hi[11]`` 310.7 fF, ``data_b_hi[8]``
302.8 fF); setup +0.183 ns, hold +0.091 ns. Commit 74d394d adds the
third: the buffer takes every load farther than half the farthest.
Release 1.4's levels keep the split as it was.

Partition, final build (commit 74d394d)
---------------------------------------

The ECO stages, final stage and views ran again in both clones (16:20 to
16:38). The second pass's extraction reads no pin over a slew or
capacitance limit (before it: 15 and 11). The final files are the same in
both clones::

   c2644f998983518a414299d385e734d67c0d987d6e9cc5db5411deb91c237321  stream_partition_256/6_final.odb
   265ff6e018aa67febab29990aadaff4b521a36584bb90cae8800e496dea834ca  stream_partition_256/6_final.gds

``signoff run signoff/stream_partition_256.toml --record`` on clone A:
SIGNOFF PASS, 30 checks (``lock`` among them; ``record`` written),
whose rows commit 6f223cf puts in ``runs/signoff.csv``: setup +0.177 ns
at slow (``u_sort.batch_score[3]`` to ``u_merge.list_entry[73]``), hold
+0.016 ns at fast (``u_reader.data_b_lo[25]`` to the scan input of
``u_sort.middle_last``), 12.286 mW, die 1,209,790 um2, cell area
214,618 um2.

The hold slack was +0.091 ns on the build of commit 2b53a1d: the split
moves the far loads off the read-data register, which then drives its
near scan input faster, and the pass's hold repair runs before the split.
The margin left is 16 ps.

Top placement, first attempt (commit 6ff0aa3)
---------------------------------------------

Both clones stopped at placement with our own check:

.. code-block:: text

   spares: 61 groups, 14720 um2, farthest row position 204.4 um from a group (limit 200)
   [ERROR FLW-0062] a row position lies 204.4 um from the nearest spare group

The top is 15 um taller than in run V2, from the rebuilt partition. The
lattice chosen at the 180 um design reach landed one group 24.6 um from
its point (the east strip's fixed output buffers). Commit 6c8995c takes a
lattice only if its groups, where they land, reach every sampled row
position within 200 um: the same 47 groups in the east strip in another
arrangement, 194.5 um. On the floorplans of the other three levels every
spare cell lands where it did before (compared cell by cell).

Top (commit 74d394d)
--------------------

``make concentrator_256-views THREADS=4 THREADS_concentrator_256=5`` in
both clones from 16:39 (synthesis skipped, its inputs unchanged since the
first attempt) to 19:41. Routed setup -0.830 ns at slow on the ECO's
extraction (168 endpoints); first ECO pass -0.504 ns, second +0.239 ns
with no pin over a slew or capacitance limit, third (sizing and pin swaps
only) +0.163 ns, hold +0.054 ns at fast, one net over the fanout limit on
its own check. The same final files in both clones::

   1af5810418178783cec3c6c3a4f4561befd89513c065d453eb6998809958953e  concentrator_256/6_final.odb
   d3142c7e564c9ecfc092d6ae853c8305dba33aa556cdcdb2f1d2570c469c8426  concentrator_256/6_final.gds

.. image:: images/concentrator_256_routed_w2.png

``scripts/compare_builds.sh`` on the two build folders: all 84 stage
outputs the same (``w2_build_comparison.txt``).

Sign-off
--------

``signoff run signoff/concentrator_256.toml --record`` on clone B, with
the partition's report of its ``--record`` run above (the same partition
files): SIGNOFF PASS, 31 checks; rows in ``runs/signoff.csv`` by commit
304f623. Setup +0.163 ns at slow (``u_merge.list_entries_q[3]`` to
``u_merge.u_merge_upper.front_q[0][12]``), hold +0.022 ns at fast in
``shift`` (``u_packer.frame_data[153]`` to ``u_serializer.link_frame[153]``),
58.816 mW, die 1,505.76 x 4,611.60 um, IR drop 0.045% and 0.047%.

Then ``make signoff THREADS=4 THREADS_concentrator_256=5 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` on clone B at commit 304f623, 20:06 to 20:50:
every stage skipped; SIGNOFF PASS with the release bars at the partition
(31 checks) and at the top (32 checks), ``lock`` and ``record`` among them.
Of the project's own checks: four-state and scan shift passed; the rest
failed, so the target failed:

- layout report (``w2_layout_report.txt``): partition ``clk_core`` skew
  0.809 ns (at most 0.6; run U5: 0.470), block 0.918 ns (at most 0.8),
  ``clk_link`` insertion 2.537 to 2.760 ns (2.5 to 2.7). In the partition
  the earliest pin is the B clock of ``u_sram_a_lo`` at 1.084 ns (the
  earliest register 1.315 ns) and the latest 25 registers at 1.89 ns
  (``u_reader.crossing``, ``u_reader.read_crossing``, ``u_merge.list_valid``);
  without the SRAM pin the skew is 0.579 ns. The first ECO pass had
  resized ``clkbuf_2_1_0_clk_core_regs`` for the slew at
  ``u_reader.crossing[0]``. Not traced further;
- flat timing (``w2_flat_timing_antenna.txt``): hold -0.011 ns at fast in
  ``func`` from ``scan_in[20]`` to the scan input of
  ``u_config.skew_timeout[0]``; the hold report fails on the same path;
- stricter antenna deck: the partition 185.10, the top 474.90 on one net
  with 405.3 on Metal5, at x 1093 um, y 3834 um, beside the partitions'
  east edge. Not traced.

On clone A's identical files, ``make handoff-256`` collected 20 files and
``make check-views-256`` passed (setup, hold and clock-to-output of the
views within 2.1 ps of the block's own timing at fast).

W2 is therefore no release: sign-off passes with the release bars, and
three of the specification's clock targets, one flat hold path and one
antenna net are open.
