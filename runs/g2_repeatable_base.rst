G2: two builds of release 1.2.1 from empty folders
===================================================

Commit a474f54 (``optimize_mirroring`` straight after ``read_db``, no
timestamps in SDC and SPEF, run G1) was cloned twice, and both clones ran
from empty build folders side by side on one 15-core machine, from 00:17:

- G2a: ``make -j2 signoff THREADS_concentrator=12 SIGNOFF_JOBS=12``, then
  ``make handoff``.
- G2b: ``make -j2 stream_partition-views concentrator-views
  THREADS_concentrator=12``, then ``make handoff``.

The partition was at four threads and the top at twelve in both. Both
partitions were final at 00:31 and both tops at 01:45, and G2b's hand-off
was complete at 01:46 (20 files).

Every stage output is the same
------------------------------

``scripts/compare_builds.sh`` hashed every netlist, database, DEF, GDS,
SDC, SPEF, Liberty view, LEF and picture in both build folders and the 20
hand-off files: all 104 files are the same. The table with both hashes of
each file is ``runs/g2_build_hashes.txt``, which that script wrote. The
final files:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 in G2a and G2b
   * - ``stream_partition/6_final.odb``
     - 4dfc5d890b2af3d289b5d69d61651d3ffbd369dfef4b6701a2c7e38c7a561887
   * - ``stream_partition/6_final.gds``
     - 1f542b40a1a01d491b8b5126bbb60e6f12ee5696cc9be9ef044b2d5bed635d1c
   * - ``concentrator/6_final.odb``
     - 44b8c31e3f17da3af5dd5e2e9d5bad38c1af8522d2fdcb96b0be2ab4c63db62d
   * - ``concentrator/6_final.gds``
     - 010b9f492aba8007fa93ef322aeb52b16f6e27abb3402f6b8d56c83158952707

These are also release 1.2's files (run D2) byte for byte. With the
mirroring in a fresh session the command mirrored 4,248 partition cells
(and 4,680 top cells), as it did in D2, at the same two points of the
flow. Against D2, the placement stage's database differs, since it is no
longer mirrored, and every SDC and SPEF differs only in its date line. The
Liberty views and LEFs of both levels are D2's.

Sign-off
--------

G2a's ``make signoff`` passed every script but failed ``record`` at both
levels, and the top's ``levels`` check with the partition's verdict:

::

   record: 5 recorded figures were not measured: cell_area_without_spares_um2,
     spare_area_um2, spare_cells, standard_cells, standard_cells_without_spares

Those ten rows had been added to ``runs/signoff.csv`` with run D2's record,
after D2 had run, and sign-off compares every row with a figure it
measures. Commit c4e212f removes them (they stay in the README and the
layout report) and changes no stage input: ``make signoff`` of c4e212f in
G2b's build folder skipped every stage as unchanged and ran sign-off and
the scripts again.

::

   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults
   four_state: PASS (stream_partition concentrator)
   scan_shift: PASS (both levels)
   layout_report: PASS stream_partition, PASS concentrator
   flat_timing: PASS concentrator (func and shift at slow, typical and fast)
   hold_report: PASS concentrator
   strict_antenna: worst ratio 196.87 in stream_partition, 199.87 in concentrator (PASS)

The figures are run D2's to the picosecond: partition setup +0.585 ns
(slow), hold +0.045 ns (fast), top setup +0.138 ns (slow), hold +0.054 ns
(func, fast) and +0.059 ns (shift, slow), IR drop 0.090% and 0.064%, power
89.1 mW. G2a's scripts gave the same results before its record failure.

Release
-------

``signoff run --release`` at each level on G2b's build, in its clone at
commit c4e212f:

::

   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults

Commit c4e212f is release 1.2.1. Its build folder began empty at a474f54;
c4e212f changes no input of any stage, as the skipped stages showed.

Not done here: a third build from an empty folder of c4e212f itself. The
release 1.3 build rebuilds this base from c4e212f's files and checks the
four sha256 above before its change.
