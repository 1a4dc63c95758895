X1: the derivative with its SRAM pair apart and a diode at every macro input
===========================================================================

A development run on one 15-core machine: the derivative's partition and
top built again from empty folders with the SRAM pair gap, the ECO's pin
diodes and the mends below, and signed off. It is no release run: one
build, the stages run as the commits below landed, and no second build to
compare. The partition ran at ``THREADS=4``, the top at
``THREADS_concentrator_256=10``.

What run W2's layout broke
--------------------------

- **Run W2 rebuilt.** ``make stream_partition_256-final THREADS=4`` in a
  fresh clone of commit e20c2d0 gave run W2's files byte for byte
  (``6_final.odb`` c2644f99..., ``6_final.gds`` 265ff6e0...).
- **The kit's decks on two abutted SRAMs.** Two
  ``RM_IHPSG13_2P_256x32_c2_bm_bist``, one upright and one mirrored onto
  it as ``u_sram_b_lo`` and ``u_sram_a_hi`` stand, in one cell, through
  ``run_drc.py`` (main and extra decks): NW.b (4 markers, where the two
  NWells meet on the shared edge) and M2.b along the edge. With the pair
  0.84 um or 1.89 um apart neither rule is marked. The SRAM's own
  drawing explains it: its NWell reaches the outline (0.000 um) on the
  edge without pins and its Metal2 comes within 0.030 um of it.
- **Why sign-off passed it.** ``signoff run ... --only drc`` on the rebuilt
  W2 partition: PASS, with the note "black boxes, not checked inside:
  RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)". Rules between two of the
  kit's SRAMs' own shapes are not judged there. ``scripts/macro_gap_drc.sh``
  on the same GDS: FAIL, NW.b 4 and M2.b 1,034 markers in the gap (flat
  mode marks each instance of the SRAM's edge cell).
- **M2.c1 inside the SRAM.** In its default deep mode the kit's extra deck
  marks M2.c1 four times inside the SRAM's ``RM_IHPSG13_2P_ROWDEC6`` in
  any layout that holds the SRAM both upright and mirrored, with or
  without a gap, and never on one SRAM alone in either orientation; the
  same 1.89 um pair checked flat reads no M2.c1. It is taken as the deep
  mode's handling of the mirrored cell variants, not as a fault of the
  layout, and it stays in the full-partition figures below.

Partition
---------

``make stream_partition_256-views THREADS=4``, from an empty folder:

1. First build, with the pair gap (commit 54482a6's floorplan) and the
   ECO's pin diodes at a reach of 30 um: the first ECO pass found 44 of the
   184 SRAM inputs that logic drives without a diode on their own net
   (hold and design repair had put buffers in front of them), and placed
   one each. Sign-off failed 28 passed, three failed: clock slew 361.8 ps
   at typical and port skew 0.747 ns at ``u_reader.burst_begin``, hold
   -0.026 ns at fast on its scan input, slew 0.660 ns at
   ``u_sram_a_hi.u_sram/B_ADDR[6]`` and 308.4 fF on ``fanout8138``. The
   database showed the second pass's fanout split on
   ``clkbuf_2_2_0_clk_core_regs`` (seven loads and two antenna diodes):
   a ``sg13g2_buf_4`` at (738, 620) um, across the SRAM column, drove
   six clock pins. The second pass had also placed 42 more diodes, since
   the route stage's diodes lie 24 to 39 um from their pins, and rerouted
   those nets after its own split had judged them.
2. Commit 27bdc65: the split leaves clock nets to the tree, the reach is
   45 um at the partition, and nets within 3% of a capacitance limit are
   split as at the top. The ECO passes, final stage and views ran again:
   3 diodes placed in the first pass and none in the second, no clock net
   split, 2 nets within 3% of a capacitance limit split.

Final files::

   5bfad1517ecb0a5cf190814e14a01b4e5a148ec0a3eca1fcd7ac97ec260788fa  stream_partition_256/6_final.odb
   e7dc926fb32b8c2f134d046888199b95b805b5c0814163ce2c105cf5e83780ee  stream_partition_256/6_final.gds

.. image:: images/stream_partition_256_routed_x1.png

- ``signoff run signoff/stream_partition_256.toml``: SIGNOFF PASS, 31
  checks; setup +0.248 ns, hold +0.050 ns, power 12.462 mW, cell area
  216,620 um2, die 1,209,790 um2 (as in W2).
- Layout report on sign-off's files: PASS. Utilization 51.73%;
  ``clk_core`` 1.272 to 1.831 ns, skew 0.559 ns (at most 0.6; W2 0.809);
  ``clk_fe`` skew 0.421 ns; ``clk_fe`` against ``clk_core`` at the
  registers -0.136 ns.
- ``scripts/macro_gap_drc.sh``: one gap of 2.100 um, no marker in it
  (8,178 markers along the cut lines, which cut the SRAMs' shapes).
- The kit's ``run_drc.py`` on the whole final GDS, main and extra decks,
  deep mode: no NW.b and no M2.b. It marks the density rules (AFil.g,
  M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c), which the block does not
  meet without fill, and M2.c1 four times inside the SRAM as above.
- ``scripts/strict_antenna.sh`` on the first build's GDS: PASS, worst
  188.23.

Top
---

``make concentrator_256-final THREADS=4 THREADS_concentrator_256=10``
with the partition above. Three stops on the way, each mended in the
flow before the build went on from the stage that changed:

1. **FLW-0048 at the clock stage.** Placement took the nine registers
   whose D pins ``fe_command`` and ``rst_fe_n`` drive into the east strip,
   1.1 mm from their pins (``u_decoder.command_byte[*]`` at x 1,108 to
   1,479 um), and the clock stage found no ``clk_fe`` register in the west
   column to balance. The same placement at 5 threads gave the same
   ``3_place.odb`` byte for byte, so the cause is the partition's new
   views, not the thread count. Commit 75f5bcd fixes those registers in the
   west column beside their pins; the clock stage then brought the west
   column from 0.863 to 3.923 ns against the east branch's 4.080 ns.
2. **RSZ-3009 at the route stage.** repair_timing stopped at its first hold
   iteration (265 hold endpoints at fast) on
   ``u_partition_1/list_entries[118]``, whose net to its kept output buffer
   repair may not change. Commit 75f5bcd lets the level's stages go on past
   that error; the route stage then ended at setup -0.701 ns at slow, hold
   +0.020 ns (slow) and +0.036 ns (fast).
3. **Diodes that did not stay.** The first ECO pass with the pin diodes
   also checked the gates behind the partitions' outputs, which are the
   kept output buffers, and placed 226 diodes there in each pass, which
   legalization put over 30 um away; setup fell to -1.206 ns after the
   first pass. Commit 8ab3d2b guards macro inputs alone, with a reach of
   60 um at the top. The partition's ECO ran again with it and gave the
   same files, so the top went on from its first ECO pass. That pass then
   placed one diode, at ``u_partition_2/scan_en`` (net ``net18940``, which
   at the route stage ran from its driver at (1,219, 1,737) um to the pins
   of partitions 2 and 3 with the route stage's diode beside partition 3
   only), and left ``u_partition_1/rst_fe_n`` without one, since its net
   has eight loads; that pin lies 18 um from its driver.

The ECO passes (slow setup / fast hold on each pass's own extraction):
route -0.701 / +0.036 ns; first pass -0.672 / -0.001 ns; second -0.054 /
+0.050 ns (no pin over a slew limit, two over a capacitance limit); third
+0.050 / +0.051 ns, one pin over a capacitance limit. No pass placed a
diode at a partition input after the first; each left
``u_partition_1/rst_fe_n`` without one (eight loads).

Files after the third pass::

   5035463041bb08186fe08d7e985562f595e1070a322057893ac985c9249311ff  concentrator_256/6_final.odb
   5c20aa34aa66126eb5589a12dc73976e13a40054b5846d9bc6f83bd86472ac55  concentrator_256/6_final.gds

.. image:: images/concentrator_256_routed_x1.png

- ``scripts/strict_antenna.sh`` on the top's GDS with the partitions:
  PASS, worst ratio 189.57 (limit 200), on gates in the west column at
  y 2,314 to 2,324 um, where the clk_fe port registers stand (W2: 474.90
  on the gate behind ``u_partition_0/scan_en``).
- ``scripts/macro_gap_drc.sh`` on the top's GDS: the four partitions'
  SRAM pairs, each 2.100 um apart, no marker in the gaps.
- Layout report on the flow's extraction: ``clk_core`` over the block
  3.362 to 4.198 ns, skew 0.835 ns, **missed** (at most 0.8; W2 0.918); each
  partition 0.557 ns; ``clk_link`` 2.576 to 2.657 ns, met (W2 2.537 to
  2.760, missed); ``clk_fe`` against ``clk_core`` at the partitions'
  registers -0.057 ns.
- First sign-off of this top (no ``--release``), on a build folder outside
  the checkout: every timing, power, IR drop, antenna, routing, clock and
  SDC check passed; electrical failed one pin, ``fanout19106/X`` at
  340.4 fF (slow) against 300 fF, a ``sg13g2_buf_1`` 1.2 mm from its
  loads, which the third pass's own extraction also read over; lvs and
  levels failed with "nothing shows that this macro is clean" for the
  partition, whose passing run lists only the checkout's files among its
  inputs (so ``build/`` must be the checkout's link to the build folder,
  as ``make signoff`` has it); drc was stopped unfinished.

Fourth ECO pass and sign-off
----------------------------

Commit b0a3796 gives the top's final stage a fourth ECO pass, the third's
settings on its extraction (``make concentrator_256-eco4``): it resized
``fanout19106`` to ``sg13g2_buf_4``; setup +0.133 ns and hold +0.051 ns
on its own extraction, no pin over a slew, capacitance or fanout limit,
and again no diode at ``u_partition_1/rst_fe_n``. The final stage ran
again from it::

   d9326e2529274cf6a60ae4836d4d3b7950deeff63a3ddb6f9c401650450c3915  concentrator_256/6_final.odb
   fded9758ee8cd99aba8ed57d2a8a572d6c038f78afbdbd2b73c40ae787ad1529  concentrator_256/6_final.gds

With ``build`` linked to the build folder inside the checkout:

- ``signoff run signoff/stream_partition_256.toml --record``: SIGNOFF
  PASS, 30 checks (rows in ``runs/signoff.csv``), and with ``--release``:
  SIGNOFF PASS, 31 checks.
- ``signoff run signoff/concentrator_256.toml --record``: SIGNOFF PASS,
  31 checks, drc with the extra rules among them (20 minutes; the
  partition is judged by its own run); setup +0.133 ns, hold +0.051 ns,
  59.779 mW, cell area 682,790 um2, die 6,944,000 um2. Rows in
  ``runs/signoff.csv``.
- With ``--release``: SIGNOFF PASS, 32 checks, ``record`` among them.
- ``scripts/strict_antenna.sh``: PASS, worst 189.57, as before the fourth
  pass. ``scripts/macro_gap_drc.sh``: the four gaps, no marker.
- Layout report on sign-off's files: FAIL, the block's ``clk_core`` skew
  0.835 ns (3.356 to 4.191 ns; at most 0.8; W2 0.918); ``clk_link``
  2.576 to 2.657 ns and the ``clk_fe`` offset (-0.050 ns) met.
- Flat timing: hold -0.037 ns at fast in ``func``, from ``scan_in[20]`` to
  the scan input of ``u_config.skew_timeout[2]`` (W2: -0.011 ns,
  ``skew_timeout[0]``); every other mode and corner passes. Not traced.

State at this record: both levels sign off, also with the release bars; the block's ``clk_core`` skew and one flat hold path are
missed, so ``make signoff`` would fail and there is no release.
