R1: partition routed, first full sign-off
=========================================

``make BUILD=build/route stream_partition-final`` with the stage scripts of
commit 20e0928, then ``signoff run signoff/stream_partition.toml -D
build=build/route`` in full, eight cores. The verdict is SIGNOFF OPEN: 26 checks pass, and drc,
slack, electrical and record stand in ``signoff/pending``.

.. image:: images/stream_partition_routed_r1.png

A first look with ``--only timing,layout,logic`` on an earlier route found 9
antenna nets, three ``scan_in`` ports left without a buffer by the chain
stitching, and hold misses of up to 70 ps. An antenna round after detailed
routing, a port buffer on each ``scan_in`` and a larger hold margin went into
the stage scripts, and the tree and routing were built again.

Clock tree, at slow on estimated wires (``4_cts.rpt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min / mean / max (ns)
     - Skew, SRAM pins included (ns)
   * - clk_core
     - 1,207 flip-flops, 4 ``B_CLK``
     - 1.375 / 1.456 / 1.607
     - 0.232
   * - clk_fe
     - 210 flip-flops, 4 ``A_CLK``
     - 1.160 / 1.185 / 1.302
     - 0.142

The SRAM clock pins arrive 0.06 to 0.1 ns after the flip-flops' mean, inside
the skew window, so they stay on the register tree. No clock net drives more
than 8 loads. Routing gives no overflow at global route and no router marker
after detailed route, with 51 antenna diodes and wire on Metal2 to Metal5
only.

From sign-off's report (``build/route/signoff_partition_open``)::

   utilisation_pct   52.0     cell_area_um2   218,730   placed_cells 14,340
   setup_slack_ns    +0.563   hold_slack_ns   -0.236
   clock_latency_ns  1.492    clock_skew_ns   0.520
   power_mw          17.2     ir_drop_pct     0.08
   PASS lvs, routing, antenna, equiv, rtl, gatesim, crossings, grid, power, ir
   FAIL drc rule/M3.b: 2 markers at (1431.15, 571.01) and (1431.15, 570.55)
   FAIL slack output_hold/shift/fast_1p32V_m40C: -0.236 ns at scan_out[0]
   FAIL electrical slew: u_sram_b_lo.u_sram/A_DIN[11] 0.618 ns (at most 0.595)

Hold buffers are 481 cells and 7,855 um², 3.6% of the standard-cell area,
against the 10% allowed. The partition's utilization as the plan defines it
is 52.0% on the routed partition, so the outline of run P3 holds.

Causes of the open items, each with its row in ``signoff/pending``:

- The flow SDC gives ``scan_out`` the functional hold budget (-0.2 ns)
  while shift asks for -0.5 ns, so repair never saw the shift requirement,
  and chain 0 runs on the ``clk_fe`` tree, about 0.15 ns earlier than the
  ``clk_core`` registers that set the shift clock's mean arrival.
- ``done_valid_a`` misses output hold at fast by 1 ps, launched on
  ``clk_fe`` and timed against the ``clk_core`` mean arrival. The two trees'
  mean arrivals at slow are 1.167 and 1.492 ns, 0.325 ns apart, more than
  the plan's 0.3 ns.
- The ``clk_core`` pin is off the Metal3 track grid, and two list pins end
  0.17 um from it against a 0.21 um spacing rule.
- One SRAM data pin's slew is 0.618 ns against 0.595 ns, because repair
  works to Liberty's limit on estimated wires with no slew margin.

Run E1 applies the project's ECO stage to a copy of this database and
closes the hold items. Not checked here: density (the drc check notes it),
the top level, and flat timing across the hierarchy.
