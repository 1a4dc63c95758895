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
