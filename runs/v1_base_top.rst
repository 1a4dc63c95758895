V1: release 1.4's top rebuilt with the mended scheduler
========================================================

A development build in the working tree's ``build/`` (a folder under
``/var/cache``), on one 15-core machine shared with run V2.

Partition
---------

``make stream_partition-views DESIGN=base THREADS=4`` from an empty
folder at commit cbfdcd4 (the partition's stage inputs are the same at
b588142 and later): synthesis to views in 29 minutes (03:44 to 04:13
UTC). The final files have the sha256 of release 1.4 (release notes,
Release 1.4)::

   a250064398ae23606710a74bd6524b74215c69028aa81d7d371d958bfe946280  stream_partition/6_final.odb
   923c53b3d44059d55971c37a07d4c75beeeaf2a270f14b4234eb06b9b427d6b8  stream_partition/6_final.gds

so the tree builds release 1.4's partition byte for byte.

First scheduler, not taken
--------------------------

The first version of the mend (commit 760d65b) computed the skew
timeout's groups in one cycle. Release 1.4's top placed with it read
``clk_core`` slack -7.856 ns at placement: 15.58 ns from the samples to
``u_scheduler.dropped[6]`` against 7.73 ns required, through two priority
selects, sixteen seven-bit compares and two population counts. The build
was stopped at the clock-tree stage, and commit b588142 computes the drop
over two pipelined cycles from one reference.

Top, first attempt (commit b588142)
-----------------------------------

``make concentrator-views DESIGN=base THREADS=4 THREADS_concentrator=5``
from 04:35: synthesis 28,476 cells (release 1.4: 27,771; ABC maps the
flattened top differently), placement ``clk_core`` +0.516 ns with ideal
clocks (the merge; the scheduler's new ``step_q`` registers +1.78 ns,
``dropped`` +3.45 ns), tree stage +0.100 ns, routed at 05:41 with setup
-1.173 ns at slow on the flow's extraction (115 endpoints in the merge).
The first ECO pass held the partitions' ``clk_core`` registers in the
window (3.093 to 3.766 ns against 3.092 to 3.879 ns) and repaired to
+0.286 ns on its estimate; the second read +0.086 ns before its repair.
The third pass stopped in ``repair_timing``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34229_/Y'
   and net '_09105_' at grid (1659600, 2242800): found route to 1 pins, expected 2

Its ``repair_design`` had just changed nets inside the incremental global
routing session, and a buffer move of the timing repair built its tree
from a global route that no longer matched the net. Timing repair in the
first and second passes had inserted no buffer (sizes and pin swaps
only).

Top, second attempt (commit 98217f9)
------------------------------------

``flow/concentrator/eco.tcl`` runs ``repair_timing`` with
``-skip_buffering`` in the second and third passes. The ECO stages ran
again from the routed database at the same thread counts (from 06:59);
the first pass gave the same repair as before (90 cells resized, 32 pin
swaps, +0.286 ns on its estimate).
The second pass ended at 07:52 and the third at 08:10 (setup +0.086 ns
before its repair, +0.253 ns on its estimate after, 2 cells resized and
11 pin swaps), then the final stage and views.

Sign-off
--------

``signoff run signoff/stream_partition.toml --release`` on the partition:
SIGNOFF PASS, 30 checks, ``record`` among them (its figures are run N1's
rows). ``signoff run signoff/concentrator.toml --record`` on the top:
SIGNOFF PASS, 31 checks (``record`` written, not compared), which renewed
the top's rows in ``runs/signoff.csv``. A first ``make signoff
SIGNOFF_FLAGS='--release --record'`` stopped at once, since sign-off takes
neither flag with the other; the top has no run with ``--release`` yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - V1
     - Release 1.4 (run N1)
   * - setup / hold slack, worst mode and corner
     - +0.115 / +0.031 ns
     - +0.039 / +0.014 ns
   * - power at the workload, typical
     - 65.551 mW
     - 65.379 mW
   * - cell area, synthesized cells
     - 684,120 um2, 28,472
     - 671,602 um2, 27,771
   * - wire length
     - 3,561,170 um
     - 3,519,570 um

Final files of the top::

   18e07bc898f8bc062ea5bbb44cd7750425f86a89904e6b0a7bb8cc017f4a8ee7  concentrator/6_final.odb
   4eed8e3e90c12a5c394e8b91cca711a68c32bbe9b602d529458aaa831c11113e  concentrator/6_final.gds

Layout reports on sign-off's files (``make reports DESIGN=base
REPORT_SOURCE=signoff``, excerpt ``v1_layout_report.txt``): PASS at both
levels; the block's ``clk_core`` skew 0.687 ns of 0.8 (N1: 0.696), the
``clk_fe`` offset at the partitions' registers +0.533 ns of 0.6 (N1:
+0.402, thinner now), ``clk_link`` 2.602 to 2.671 ns (2.5 to 2.7), spare
outputs 806 of 806 with a free access. Flat timing and the hold report
were started after it and did not finish before the build stopped.
Not run on V1: ``make handoff``, ``make check-views``,
the stricter antenna deck's partition run and a second build. Layout
picture: ``images/concentrator_routed_v1.png``.
