T4: top routed, first full sign-off
===================================

``make concentrator-route`` at commit 08ca94d, four threads, on the clock
trees of run T3, followed by the final stage on the routed database (the
ECO stage skipped, by hand into a separate folder) and ``signoff run
signoff/concentrator.toml`` in full on it. The verdict is SIGNOFF FAIL: 19
checks pass, and 12 fail or could not run. None is yet in
``signoff/pending`` as a row of this run, since the ECO stage's run
(T5) replaces it.

.. image:: images/concentrator_routed_t4.png

Routing. The first global route overflowed 8 cells on the vertical layers
at the east strip's mid-height, where the upper merge's list runs south to
the final merge, and the incremental route after repair then ran over 20
minutes without an end. With a Metal2 reserve of 0.5 instead of 0.65 for a
level with hardened blocks, global routing has no overflow. Setup repair on
the global routes stalled at -0.59 ns, so it is now held to the worst paths
and 300 iterations. Detailed routing ended with no marker after two antenna
rounds, with 2,439 diodes beside the partitions' pins.

From sign-off's report (``build/signoff/concentrator_route``)::

   PASS drc (1,332 s, density not checked), lvs, routing, antenna, grid,
        placement, macros, levels, bench, coverage, mutants (90% / 100%),
        goals, corners, constrained, exceptions, sdc, size, design, lock
   setup_slack_ns    -1.095 (func, slow)   hold func fast +0.048
   hold shift        -0.058 / -0.355 / -0.471 ns at slow / typ / fast
   clock_latency_ns  4.16   port_skew_ns 3.09   clock_slew_ps 332 (typ)
   placed_cells      37,325 utilisation_pct 82.5 (partitions counted)

.. list-table::
   :header-rows: 1

   * - Failing item
     - Figure
     - Cause
   * - setup, func, slow
     - -1.095 ns, 706 endpoints
     - the upper and lower merges' first stage: three compare levels behind
       the partitions' list registers, and the two outer partitions'
       wires to the merges beside partitions 1 and 2
   * - port skew, ``clk_fe`` and ``clk_scan``
     - 3.09 ns against 0.75
     - the ten west-column ``clk_fe`` registers (``fe_command`` capture and
       its reset synchronizer) are clocked 0.67 ns after the edge, the rest
       near 3.8 ns (run T3)
   * - output hold, shift
     - -0.47 ns at ``link_word[7]``, fast
     - the flow SDC gives ``link_word`` the functional hold budget against
       ``clk_link``, while shift times it against the later ``clk_scan``
       mean arrival, as ``scan_out`` was in the partition's run R1
   * - clock slew, typical
     - 332 ps against 150 at 12 pins
     - a leaf clock net to ``u_scheduler.sample_valid``
   * - slew and capacitance, slow
     - 2.73 ns at a clock gate's enable, 325 fF at ``front_valid``
     - not repaired on the routed wires; the ECO stage repairs both
   * - rtl, structure, crossings, equiv, power, ir, gatesim, parasitics
     - could not run
     - three nets share their buffer's name (``partition_output663``,
       ``997``, ``1331``) and two the name of the ``clk_fe`` inverters, which
       a Verilog netlist cannot hold; the ECO settings rename them
   * - record
     - no row
     - not run with ``--record``

Not checked here: flat timing across the hierarchy on this layout (the
top's timing uses the partition's Liberty views), and density in DRC.
