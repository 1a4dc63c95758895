N1: release run of release 1.4
===============================

Two fresh clones of commit 0c648d2 (N1a and N1b), each with an empty build
folder under ``/var/cache``, built both levels side by side on one
15-core machine from 09:13 UTC: ``make stream_partition-views
concentrator-views THREADS=4 THREADS_concentrator=10``, each level from
synthesis through floorplan, placement, clock trees, routing, ECO passes,
GDS and views. N1a is the release run; N1b is the second build.

While the builds ran, three commits changed no stage input: 08ecdbd (``make
signoff`` takes ``SIGNOFF_FLAGS``), ddee5a9 (``runs/signoff.csv`` renewed
from run M4 with ``--record``, see run M4's record) and f7ff9b7 to cdd2df5
(run records and README). At 12:21, after the views, both clones took
them with ``git pull`` (commit cdd2df5), and N1a ran ``make signoff
THREADS=4 THREADS_concentrator=10 SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--release``.
Every one of its 19 stage steps printed ``inputs unchanged, skipped``: no
stage ran again after the pull, and sign-off judged the files that commit
0c648d2's flow had built. ``SIGNOFF_FLAGS=--release`` puts sign-off's
release bars on both levels' runs inside ``make signoff``, so no second
sign-off pass was needed.

Times in N1a, from its files' dates: partition from synthesis through its
views 25 minutes (09:13 to 09:38), beside N1b and run M4's partition
sign-off and record run; top from synthesis through its views 1 h 42 min
(09:38 to 11:20), beside N1b; ``make
signoff`` from 12:21, partition sign-off 2 minutes (to 12:23), top
sign-off 8 minutes (to 12:30; DRC 430 s at 13 jobs, where run M4's took
7,265 s at 8 jobs on a loaded machine), then the four-state and scan
shift simulations, layout reports, flat timing and hold report, and the
stricter antenna deck beside them (partition 177 s, top 719 s); the
target had ended at 12:49.

Results
-------

Both levels give SIGNOFF PASS with ``--release`` (``report.json``:
verdict PASS, release true, nothing left out): 30 checks at the
partition, 31 at the top, ``lock``, ``levels``, ``goals`` and ``record``
among them; ``frozen``, ``rebuilt`` and ``faults`` have nothing to judge.
``make signoff`` exits 0: the four-state simulation, the scan shift
through every chain of both levels, the layout reports of both levels,
flat timing of both modes at three corners, the hold report and the
stricter antenna deck pass. Excerpts: ``n1_signoff.txt``,
``n1_layout_report.txt``, ``n1_flat_timing.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``stream_partition``
     - ``concentrator``
   * - power at the workload (goal)
     - 14.081 mW (16.0)
     - 65.379 mW (80.0), four partitions at 14.081 mW
   * - setup slack at slow
     - +0.325 ns
     - +0.039 ns
   * - hold slack, worst mode and corner
     - +0.024 ns (fast)
     - +0.014 ns (``shift`` at slow; ``func`` +0.055 ns at fast)
   * - cell area, placed cells
     - 215,640 um2, 15,012
     - 671,602 um2, 43,149
   * - utilization, spares counted
     - 51.82%
     -
   * - IR drop
     - 0.032%
     - 0.071%
   * - stricter antenna deck, worst ratio (limit 200)
     - 191.78
     - 176.06 (inside a partition copy)

Layout reports: the block's ``clk_core`` skew 0.696 ns (3.237 to 3.933 ns,
SRAM pins included) against 0.8 ns; each partition's 0.498 ns against
0.6; ``clk_link`` 2.574 to 2.648 ns (2.5 to 2.7); ``clk_fe`` 0.402 ns
after ``clk_core`` at the partitions' registers in the block, 0.411 ns
before it in the partition alone (within 0.6 ns either way); utilization
51.82%; spare outputs with a free access 286 of 286 and 806 of 806.

Flat timing's worst slacks: ``func`` setup +0.039 ns at slow
(``u_merge.u_merge_lower.middle_q[0][131]``), hold +0.024 ns at fast in
both modes. In ``shift`` at slow flat hold reads +0.160 ns where
sign-off's top run, with the partitions' views, reads +0.014 ns.

Mutants, as sign-off reports them: the partition's own bench catches 28
of 30 (93.3%; survivors 1 and 22), the top's own bench 27 of 30 (90.0%;
survivors 8, 12 and 29), control mutants 20 of 20 at each level.

``make handoff`` and ``make check-views`` pass on N1a's files (after
sign-off, in the same clone): 20 hand-off files; the views hold to the
block's own timing at each corner within 1.7 ps (worst -1.7 ps, a
``link_word[17]`` clock-to-output); size, pins, supply straps,
obstructions and the hand-off constraints of both modes pass. The hold
report page (``doc/hold_report.rst``) was written again from N1a's
sign-off folders: 34 rows met, hold buffers 3.93% and 0.78%.
``scripts/check_base.sh --release 1.4`` on N1a's build folder finds the
four files that the release notes list (PASS), and fails on run L2's.

Every figure above is run M4's (a development build of the same flow on
run M2's routed layout), to the last digit (run M4's sign-off figures as
recorded with its partition's run in the same folder), and the final GDS of both
levels are byte for byte run M4's.

Record
------

After the release docs were committed, each level ran once more in N1a's
folder with ``--record`` (``signoff run ... --out build/signoff_record/LEVEL
-j 13 --record``, 13:15 to 13:35): SIGNOFF PASS, 29 checks at the
partition and 30 at the top, ``record`` not compared. It wrote
``runs/signoff.csv`` from run N1's own figures: the top's equal those
that run M4's ``--record`` had written; the partition's replace run L2's
(cell area 215,640 um2, hold +0.024 ns, setup +0.325 ns, power 14.0815 mW).

Second build
------------

N1b built the same views in its own clone, with no sign-off run.
``scripts/compare_builds.sh`` on the two build folders, after N1a's
sign-off: all 84 stage outputs the same, byte for byte, from each level's
synthesis to its final database, GDS, netlist, SPEF and views
(``n1_build_comparison.txt``).

Final files
-----------

.. code-block:: text

   a250064398ae23606710a74bd6524b74215c69028aa81d7d371d958bfe946280  stream_partition/6_final.odb
   923c53b3d44059d55971c37a07d4c75beeeaf2a270f14b4234eb06b9b427d6b8  stream_partition/6_final.gds
   4b794012b4b4a01538bbc3d7a3d5fd186cc1412bd14d897396930be7716f4ab2  concentrator/6_final.odb
   8b80ca745faaafcbb2ff23c046bca0a8a99414e2facf0b9862e1eb56c1c0a787  concentrator/6_final.gds

Layout pictures (``flow/lib/image.tcl`` at stage 6_final, scaled down):
``images/concentrator_routed_n1.png``,
``images/stream_partition_routed_n1.png``.
