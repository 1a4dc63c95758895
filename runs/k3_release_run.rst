K3: release run of release 1.4
==============================

A fresh clone of commit 4bb025b with an empty build folder ran ``make
signoff THREADS=4 THREADS_concentrator=12 SIGNOFF_JOBS=12`` on a 15-core
machine. The partition went through to its views and GDS in 17 minutes.
The top's third ECO pass stopped with RSZ-0074 in its first
``repair_design`` (a net whose global route reached one of its pins),
after the capacitance margin had been raised from 10% to 20% for run K2's
one capacitance miss. Commit 5fb7b20 set the margin back to 10%. In the
same folder, ``make concentrator-views`` then ran the top again from its
first ECO pass, since the three passes read the changed file, and the
stages before it were skipped by their stamps, whose inputs had not
changed. The partition's sign-off, the stricter antenna deck and the
layout report were run one by one while the top was rebuilt, and each
level's sign-off was run with ``--record``, which wrote the figures of
``runs/signoff.csv``. This is therefore not one unbroken ``make signoff``
of commit 5fb7b20, though every stage of the build ran from that commit's
files. The session's time ran out before a second clean build of 5fb7b20.

Partition
---------

SIGNOFF PASS (29 checks; ``record`` writes). Power 14.086 mW against the
goal of 16.0 mW (release 1.3: 17.055 mW). Setup +0.337 ns at slow, hold
+0.022 ns. No tree buffer over 8 loads: the tree stage split three, as in
run K2. Cell area 216,389 um2 (15,043 cells with spares), utilization
51.87%, ``clk_core`` 1.564 to 2.130 ns with the SRAM clock pins (skew
0.566 ns against 0.6 ns), ``clk_fe`` 1.051 to 1.185 ns, 286 of 286 spare
outputs with a free access. The first sign-off run, without
``--record``, failed only ``record`` (run H1's figures) and gave the same
figures.

Open at the partition: the layout report's ``clk_fe`` line (0.785 ns
early, with ideal clock pins; see run K2) and one net at 200.80 in the
stricter antenna deck, the same net as in run K2, which the repair at a
30% margin did not reach. Both stand in ``tb/pending``.

Top
---

SIGNOFF FAIL on one item: ``electrical``, capacitance at slow in both
modes, one pin (``_25811_/Y``, 300.1 fF against 300 fF). The other 29
checks pass: power 65.849 mW against the goal of 80.0 mW (release 1.3:
89.067 mW), each partition counted at 14.09 mW; setup +0.253 ns at slow,
hold +0.053 ns; ``clocks`` passes, the port register window that failed
in run K2 among its items; ``levels`` reads the partition's PASS; DRC,
LVS, IR drop, routing, antenna, bench, coverage, mutants, equivalence and
gate simulation pass. Cell area 672,980 um2. At the tree stage the list
capture gates of partitions 1 and 2 moved ahead of two buffers each, which
brought every list group within 0.06 ns of the top's mean register
arrival. The top's layout report (``k3_layout_report.txt``) misses the block's
``clk_core`` skew: 1.033 ns (3.103 to 4.136 ns) against 0.8 ns; ``clk_link``
2.571 to 2.649 ns and the ``clk_fe`` offset (0.252 ns early) are met, 806 of
806 spare outputs free. The flat timing, hold report, four-state,
scan shift and stricter antenna deck were not finished within the
session.

Final files
-----------

.. code-block:: text

   9c13a886b5ee2c8313e03e0556b62b02742073bf43b3506337513ea41096f5e0  stream_partition/6_final.odb
   8d6777a4e9756f2b83fb921534a5c030c33a0ebf7cf969d4bef1a78c122f8ed9  stream_partition/6_final.gds
   294b4119627f3559c9d29a9dfa6d15ca6f0eb8f81abf68a66c9d84102e612d5b  concentrator/6_final.odb
   004ecffccc5a55484af77ee629884ccbf394e919cf4e685fa661072ed25e97cb  concentrator/6_final.gds

Pictures: ``images/concentrator_routed_k3.png`` and
``images/stream_partition_routed_k3.png``, reduced from the final stage's
own pictures.
