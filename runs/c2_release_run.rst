C2: the release run
===================

``make -j2 signoff THREADS_concentrator=12 SIGNOFF_JOBS=12``, in a fresh
clone with an empty ``build/`` folder, first of commit cfc8ecd and then, in
the same folder, of commit ec64281. The partition ran on four threads and
the top on twelve, as each level's stamp records. Then ``signoff run
--record`` at each level (commit 8720e1f holds the figures it wrote),
``make hold-report``, ``make check-views``, ``make handoff``, and
``signoff run --release`` at each level on commit 8720e1f.

.. image:: images/concentrator_routed_c2.png

The first run, on cfc8ecd, built the partition (byte-identical to run R3:
netlist and GDS) and the top through its second ECO pass, and stopped in
the third pass after 1 h 29 min::

   eco: repairing design rules after timing repair
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'place13955/X' and net 'net13954' at grid (1738800, 1364400): found
     route to 2 pins, expected 5
   Error: eco.tcl, 417 RSZ-0074

repair_design estimated net13954 from its global route, which reached
fewer pins than the net has. The nets that it named were not ones the pass
had changed, and why repair_design took them from the global routes was
not found. Four fixes were tried, each in a scratch run of the third pass
on a copy of the second pass's database:

.. list-table::
   :header-rows: 1

   * - Commit
     - Fix
     - Result
   * - 777ba1e
     - on RSZ-0074, end and start the incremental routing, then repair again
     - the same error on net13954
   * - aa170a3
     - make the named net again, route, repair again, up to five times
     - six nets, each passed once made again, then a seventh
   * - 54f8e5d
     - make every net changed in the pass again (33 nets)
     - ODB-0370 on a dont_touch partition output buffer; with the cells
       freed, the error moved on to nets that the pass had not changed
   * - ec64281
     - leave repair_design out of the pass when it stops with RSZ-0074
     - third pass completes: no net over a slew or capacitance limit on
       its extraction, setup +0.102 ns

make was then run again in the same folder at ec64281. By the content
stamps, synthesis, floorplan, placement, clock trees and routing of both
levels were skipped as unchanged, and every ECO stage and all that follows
ran again. The partition's stages and the top's first and second ECO
passes gave byte-identical databases to the first run. So the release
layout is what a clean run of ec64281 builds, but no single make run of
that commit began with an empty folder.

Stage by stage (the flow's reports, slow setup and fast hold, on the flow's
extraction of each corner from the route stage on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - routed and extracted (``5_route.rpt``)
     - -0.484
     - -0.055
     - identical to run T7's route stage; no marker, no antenna violation
   * - first ECO pass
     - -0.252 (9 endpoints)
     - +0.048
     - 49 cells added, 80 resized, 341 nets routed again
   * - second ECO pass
     - +0.140
     - +0.054
     - 48 cells added, 41 resized, 220 nets routed again; no net over a
       slew or capacitance limit, no net without a wire
   * - third ECO pass
     - +0.102
     - +0.054
     - repair_design left out (RSZ-0074); 4 cells resized, 32 nets routed
       again

The second pass's extracted setup (+0.140 ns) is lower than T7's
(+0.216 ns) from the same route stage: T7's passes ran with earlier
scripts. In the third pass, timing repair read +0.303 ns on estimated wires
for the nets it changed, and the extraction then read +0.102 ns.

Results
-------

``make signoff`` at ec64281 took 1 h 18 min (user time 5 h 58 min, peak
memory 5.4 GB) and ends with exit 2, since the layout report fails::

   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults
   four_state: PASS (stream_partition concentrator)
   scan_shift: PASS (both levels, 5 and 25 chains)
   layout_report: PASS stream_partition
   layout_report: FAIL clk_core skew 1.347 ns across the block
   flat_timing: PASS concentrator
   hold_report: PASS concentrator

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``5_3_eco.rpt``)
     - Sign-off
     - Flat timing
   * - Setup, func, slow
     - +0.102
     - +0.102 (0.101848)
     - +0.102
   * - Hold, func, fast
     - +0.054
     - +0.054 (0.053748)
     - +0.026
   * - Hold, shift, fast
     - not timed
     - +0.051
     - +0.026
   * - Hold, func, slow
     - +0.170
     - +0.170
     - +0.008

Flat timing times the partitions as netlists, where sign-off reads their
views, and counts the port budgets from the mean over all registers, where
sign-off counts from the top's own. Its worst hold is the port path from
``scan_in[22]`` to the scan data pin of ``u_packer.frame_data[217]`` in
``func`` (+0.008 ns at slow) and an SRAM data pin in partition 3 at fast
(+0.026 ns). All are met.

The reports are in ``c2_flat_timing.txt``, ``c2_hold_report.txt`` and
``c2_layout_report.txt`` beside this record. Clock arrival at slow from the
layout report (ns)::

   clk_core  concentrator register   2893   3.031   3.401   3.808   0.777
   clk_core  u_partition_3 reg+sram  1211   2.461   2.585   2.713   0.252
   clk_core  u_partition_1 reg+sram  1211   2.901   3.026   3.154   0.252
   clk_core  whole block             7737   2.461   3.042   3.808   1.347  skew 0.8 MISSED
   clk_link  concentrator register    341   2.598   2.631   2.660   0.062  insertion 2.5 to 2.7 met

``make check-views`` fails only on clock-to-output at slow, as in T7:
``link_word[1]`` reads 5.2550 ns in the view and 5.2275 ns in the block's
own timing, 27.5 ps apart against 20 (13.6 ps at typical, 7.1 ps at fast).
A view written without the SDC's port loads, and one written without its
derates, gave the same figures on T7's layout, so neither is the cause.
``make handoff`` collected its 20 files.

The partition's layout in C2 is byte-identical to R3's (GDS, DEF, netlist),
and the top's is the route stage of T7 with C2's three ECO passes.

Release
-------

``signoff run --release`` at each level on commit 8720e1f, which adds to
ec64281 only the figures of the ``--record`` runs and the hold report page::

   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults

Both note that the kit's extra rules were not run, as for any release of
over 10,000 cells. The mutant bar at a release counts only the design's own
bench: 90% at each level, with the partition's three survivors (1, 20, 33),
which its own bench catches outside a release, and the top's three (8, 12,
28). Commit 8720e1f is release 1.0.

What was not run: a single ``make signoff`` of ec64281 or 8720e1f from an
empty folder, and the antenna check with the stricter copy of the kit's
deck.
