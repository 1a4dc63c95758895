W1: release 1.4's top with the lost-candidate drop
==================================================

A development build in a fresh clone, on one 15-core machine shared with
run W2. The clone's ``build/`` started as a copy of run V1's build folder,
so that the partition's stages, whose inputs had not changed, were
skipped; a stage runs again only when the content of its inputs changes.

Commits
-------

The build began at commit d2473d1 (the scheduler drops, after the skew
timeout and until the grid is set, each candidate that reports no block).
The clone was pulled forward while it ran, and each stage ran with the
files of its start:

- placement with ``flow/lib/spares.tcl`` of d2473d1. Commit 6c8995c
  changes how the spare lattice is chosen; on this level's floorplan it
  places every spare cell where d2473d1 does (compared cell by cell);
- the first ECO pass with ``flow/lib/eco.tcl`` of 2b53a1d, the second and
  third passes, final stage and views with that of 74d394d. Both commits
  add split settings that are off at this level.

So the stamps of the placement stage and the first ECO pass do not match
the files of 74d394d, and ``make`` there would run those stages again;
their outputs were not rebuilt to show that they are the same.

Partition
---------

Skipped: its final files have release 1.4's sha256 (a250064...,
923c53b...).

Top
---

``make concentrator-views DESIGN=base THREADS=4 THREADS_concentrator=5``,
15:03 to 17:46 UTC: synthesis 28,572 cells (run V1: 28,476), placement and
tree stage as in V1, routed with setup -0.692 ns at slow on the ECO's
extraction (17 endpoints in the merge). The first ECO pass repaired to
+0.220 ns, the second lost it again (-0.172 ns, 17 endpoints), and the
third, by sizing and pin swaps alone, read +0.267 ns on its own
extraction, with no pin over a slew, capacitance or fanout limit. Final
files::

   aebe143662afbdc81d40eebcbfa29748d804df2003ab1fcd4b1d8f292145e575  concentrator/6_final.odb
   694a14cc0ee335baec3c3149e54733993ab1df4fe2b4feef3cfb73874243a784  concentrator/6_final.gds

.. image:: images/concentrator_routed_w1.png

Sign-off
--------

The first ``signoff run signoff/concentrator.toml --record`` passed 30
checks and failed ``levels``: the partition's sign-off report in the
folder was run V1's, made before ``rtl/block_scheduler.sv`` changed.
``signoff run signoff/stream_partition.toml`` on the partition, then the
top's run again:

SIGNOFF PASS at both: the partition 30 checks, the top 31 checks (``levels`` and ``lock`` among them, ``record`` written), whose rows this run renews in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - W1
     - V1
   * - Setup, slow (``func``)
     - +0.267 ns (``u_merge.u_merge_final.front_q[0][215]`` to ``middle_q[0][84]``)
     - +0.115 ns
   * - Hold, fast (``shift``; ``func``)
     - +0.029 ns (``u_packer.frame_data[10]`` to ``u_serializer.link_frame[10]``); +0.057 ns
     - +0.031 ns
   * - Power at the workload
     - 66.055 mW
     - 65.551 mW
   * - Cells at synthesis
     - 28,568 (sign-off's count)
     - 28,472

Layout report
-------------

``scripts/layout_report.sh --level concentrator --source signoff``: PASS
(``w1_layout_report.txt``). Block ``clk_core`` skew 0.753 ns of 0.8 (V1:
0.687), ``clk_fe`` mean minus ``clk_core`` mean at the partitions'
registers -0.375 ns (V1: +0.533), ``clk_link`` 2.602 to 2.671 ns, farthest
cell 187.9 um from a spare group, 806 of 806 spare outputs with a free
access. Flat timing and the hold report were not run on W1.
