V2: release attempt of the derivative, stopped in the top's third ECO pass
============================================================================

Two fresh clones of commit b588142 (V2a and V2b), each with an empty build
folder under ``/var/cache``, built side by side on one 15-core machine from
04:35 UTC. V2a ran ``make signoff THREADS=4 THREADS_concentrator_256=5
SIGNOFF_JOBS=6 SIGNOFF_FLAGS='--release --record'`` (``DESIGN=256``, the
default), V2b ``make stream_partition_256-views concentrator_256-views``
at the same thread counts. Release 1.4's top was built beside them (run
V1), so the machine ran three builds of 4 to 5 threads each.

Both stopped at the same point: the top's third ECO pass ended in
``repair_timing`` with

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_31237_/Y'
   and net '_06533_' at grid (1321200, 1371600): found route to 2 pins, expected 8

so ``make signoff`` never reached sign-off, and V2 is no release run.

Times in V2a, from its stamps: partition from synthesis to its views
30 minutes (04:35 to 05:05); top synthesis to clock trees 8 minutes
(05:06 to 05:14), routing 67 minutes (to 06:21), first ECO pass 41 minutes
(to 07:02), second 24 minutes (to 07:26), third stopped at 07:4x.

What the two builds show
------------------------

- Repeatable: ``scripts/compare_builds.sh`` on the two partition folders
  gives all 38 stage outputs the same; the top's synthesized netlist and
  its clock-tree, route, first and second ECO databases have the same
  sha256 in both.
- The partition: ``6_final.odb`` sha256 5e44b90b…57e0b, ``6_final.gds``
  ce2aaf73…e510e. Not signed off in this run.
- The top at placement: ``clk_core`` slack +0.015 ns with ideal clocks
  (release 1.4's top in run V1: +0.516 ns), +0.114 ns at the tree stage.
- Routed, on the flow's extraction at slow: setup -1.877 ns over 297
  endpoints, 76 slew, 21 capacitance and 11 fanout misses. The worst
  ``clk_link`` path ends at ``u_serializer.link_word[6]``: an
  ``a221oi_1`` (``_26043_``) drives 212 fF with a 4.1 ns slew, a net that
  crosses the tall east strip.
- First ECO pass: the partitions' ``clk_fe`` offsets as routed +0.118 to
  +0.297 ns, corrected towards the 0.3 ns target and then checked at
  +0.022 to +0.214 ns (bound 0.5); the ``clk_core`` window 3.232 to
  4.105 ns with the partitions' registers at 3.375 to 3.962 ns. Repair
  brought setup to +0.301 ns on its own estimate (262 cells resized, 64
  pin swaps, no buffer inserted in timing repair).
- The second pass read setup at -0.827 ns (26 endpoints) on the first
  pass's extraction, and the third at -0.921 ns (36 endpoints) on the
  second's, although each pass had ended at +0.30 ns on its estimate.

Cause of the missed setup
-------------------------

The third pass's worst path (timed on the second pass's database and
slow extraction in a session of its own) runs from
``u_merge.u_merge_lower.front_q[1][154]`` to
``u_merge.u_merge_lower.middle_q[1][51]`` (slack -0.921 ns). Four cells
on it drive long nets weakly:

.. code-block:: text

   _31202_/Y    o21ai_1    93 fF   slew 1.404 ns   1.148 ns
   _31372_/Y    xnor2_1    77 fF   slew 1.031 ns   0.984 ns
   fanout19252  buf_1     217 fF   slew 1.367 ns   1.039 ns   (8 loads)
   _31545_/Y    o21ai_1    70 fF   slew 0.763 ns   0.595 ns

``fanout19252`` is a ``buf_1`` that the second pass's first
``repair_design`` added for a fanout limit, before its timing repair. Its
net had no wire in that session (EST-0027: a net changed after the
extraction is read is timed with no wire), so timing repair saw the path
about 1 ns better than it was and left the weak gates on it; the reroute
then gave the net 217 fF. The same mechanism, a buffer added on an unrouted
net and sized as if it had no wire, explains why each pass's end estimate
missed its own extraction by about 1.1 to 1.2 ns. Release 1.4's top, whose
east strip is shorter, reads +0.086 ns before its third pass (run V1's
first attempt).

Open after V2
-------------

- The third pass's crash is the one run V1 met on release 1.4's top. The
  fix there (commit 98217f9: later passes repair timing by sizing and pin
  swaps alone) was not yet in the derivative's settings; run V3 tries it.
- The missed setup needs the fanout buffers of the ECO's design repair
  sized for their routed load, or timed with a wire, before the derivative
  top can close.
