C5: sign-off in one clean build
===============================

``make -j2 signoff THREADS_concentrator=12 SIGNOFF_JOBS=12`` in a fresh
clone of commit 721fe6b with an empty build folder, started at 13:45 and
ended at 16:09 (2 h 24 min, exit 0). Commit 721fe6b is run C4's commit 09146a0
with the run records, the hold report page and the figures that ``signoff
run --record`` wrote from C4's top, so the flow files are the same. The
lock folder sat beside the clone, so ``lock`` compared the limits.

Run C4's picture stands for this layout.

.. image:: images/concentrator_routed_c4.png

Results
-------

::

   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults
   four_state: PASS (stream_partition concentrator)
   scan_shift: PASS (both levels, 5 and 25 chains)
   layout_report: PASS stream_partition
   layout_report: PASS concentrator
   flat_timing: PASS concentrator
   hold_report: PASS concentrator

The partition's and the top's GDS, netlists and DEF, and the Liberty
views, are byte for byte those of run C4. Sign-off's figures at both
levels equal C4's except the RTL simulation time, and the flat timing,
hold and layout reports are the same text as C4's.

The figures are therefore run C4's, recorded in ``c4_clean_run.rst`` and
in the reports beside it (``c4_flat_timing.txt``, ``c4_hold_report.txt``,
``c4_layout_report.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Top setup, ``func``, slow
     - +0.282 ns
   * - Top hold, ``func``, fast / ``shift``, slow
     - +0.052 / +0.044 ns
   * - Partition setup, slow / hold, fast
     - +0.439 / +0.023 ns
   * - Flat timing, worst setup / hold
     - +0.282 ns / +0.026 ns (fast, inside partition 3)
   * - ``clk_core`` skew over the block, SRAM pins included
     - 0.629 ns (target 0.8)
   * - ``clk_link`` insertion
     - 2.570 to 2.650 ns (target 2.5 to 2.7)
   * - Hold buffers, partition / top
     - 3.41% / 2.23% (budget 10%)

Release
-------

Before this run ended, ``signoff run --release`` at each level on commit
721fe6b, on run C4's build, gave SIGNOFF PASS under the release bars::

   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults

Both note that the kit's extra rules were not run, as for any release of
over 10,000 cells, and the mutant bar counted each level's own bench alone
(90% at each level; survivors 8, 12 and 28 at the top). Commit 721fe6b is
release 1.1.

Not run
-------

``make check-views`` and ``make handoff`` were not run on this build. They
passed on run C4's, which this run repeats.
