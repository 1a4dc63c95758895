D2: release 1.2 from an empty build folder
==========================================

``make -j2 signoff THREADS_concentrator=12 SIGNOFF_JOBS=12`` in a fresh
clone of commit 4e0ea03 with an empty build folder and the lock folder
beside it, started at 22:11 and ended at 23:45 (94 min, exit 0). Commit
4e0ea03 holds run D1's figures in ``runs/signoff.csv``, so ``record``
compared this run with D1. Then ``signoff run --release`` ran at each
level on this run's build, in a clone of the same commit.

.. image:: images/concentrator_routed_d2.png

.. image:: images/stream_partition_routed_d2.png

Results
-------

::

   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults
   four_state: PASS (stream_partition concentrator)
   scan_shift: PASS (both levels)
   layout_report: PASS stream_partition
   layout_report: PASS concentrator
   flat_timing: PASS concentrator
   hold_report: PASS concentrator
   strict_antenna: PASS stream_partition, worst ratio 196.87
   strict_antenna: PASS concentrator, worst ratio 199.87

   signoff run --release:
   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults

At a release the top's mutant check counts only its own bench, and mutants
8 and 12 survive as in release 1.1.

Against run D1
--------------

The top's netlist, DEF and database are byte for byte those of run D1, and
its sign-off figures are the same. Its GDS differs only by the partition
merged into it. The partition differs from the placement stage on:
``optimize_mirroring`` mirrored 4,248 cells here and 4,247 in run D1, from
the same floorplan database and thread count. Two placement runs from
that database, side by side, gave 4,247 and 4,248 again. Three runs with
``optimize_mirroring`` left out gave the same database each time. The
command therefore varies from run to run, and a rebuild of commit 4e0ea03
is not sure to give these files. The flow still runs it in the placement
and clock-tree stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - D1
     - D2
   * - Partition setup, slow / hold, fast
     - +0.586 / +0.046 ns
     - +0.585 / +0.045 ns
   * - Partition utilization, cells with spares
     - 52.45%, 225,632 um2
     - 52.45%, 225,632 um2
   * - Partition spares: farthest cell, share
     - 171.5 um, 2.35%
     - 171.5 um, 2.35%
   * - Top setup, slow / hold, ``func`` fast / ``shift`` slow
     - +0.138 / +0.054 / +0.059 ns
     - the same
   * - Flat timing, worst hold (fast)
     - +0.050 ns
     - +0.049 ns
   * - Hold buffers, partition / top
     - 3.52% / 0.83%
     - 3.52% / 0.83%
   * - Stricter antenna deck, worst ratio, partition / top
     - 196.87 / 199.87
     - 196.87 / 199.87

The figures in the README are this run's. The sha256 sums of its final
databases and GDS, which are release 1.2's base, are in the release notes.
The build folder is kept outside the repository.
