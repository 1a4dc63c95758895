R2: partition signed off
========================

``make stream_partition-views`` from a clean build folder with the stage
scripts of commit 81191b2 (four threads), then ``signoff run
signoff/stream_partition.toml --record`` in full. The verdict is SIGNOFF
PASS: 29 checks pass, and frozen, rebuilt, levels and faults do not apply.

.. image:: images/stream_partition_routed_r2.png

Run R1 had left four open items. Each had a cause in the flow, and the fixes
went into the stage scripts together:

- The clock pins now sit on the Metal3 track grid with 5 um kept clear on
  both sides, so the list pins next to ``clk_core`` no longer break M3.b.
- The flow SDC holds ``scan_out`` to shift mode's 0.5 ns hold budget against
  the ``clk_core`` mean arrival, which ``clk_scan``'s mean follows, and every
  output to 0.05 ns more than its sign-off budget. Repair therefore saw the
  shift requirement at every stage, and no hold fix by name is left in the
  ECO settings.
- Repair works with 10% slew and capacitance margins, and after placement a
  ``sg13g2_buf_2`` is put at the row edge in front of any SRAM input still
  above 0.54 ns. One pin (``u_sram_b_hi`` ``A_DIN[18]``, 0.619 ns) got one.
- The final stage reads the ECO stage's database, so the ECO is part of
  every build.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - R1
     - R2
   * - drc, rule M3.b
     - 2 markers
     - 0
   * - output hold, shift, fast (``scan_out``)
     - -0.236 ns
     - +0.026 ns (worst of all hold)
   * - output hold, func, fast (``done_valid_a``)
     - -0.001 ns
     - met
   * - slew, SRAM ``A_DIN``
     - 0.618 ns against 0.595
     - met
   * - setup, slow
     - +0.563 ns
     - +0.588 ns

Figures from sign-off's report (``build/signoff/stream_partition``)::

   utilisation_pct   52.0     cell_area_um2   218,584   placed_cells 14,352
   setup_slack_ns    +0.588   hold_slack_ns   +0.026 (shift and func, fast)
   clock_latency_ns  1.474    clock_skew_ns   0.505    port_skew_ns 0.352
   power_mw          16.9     ir_drop_pct     0.07
   mutants_percent   90       control mutants 100     lines / branches 100 / 100
   SIGNOFF PASS stream_partition: 29 passed

The clock tree stage reports, at slow on estimated wires, ``clk_core`` at
1.311 to 1.587 ns over 1,207 flip-flops and four ``B_CLK`` pins (skew
0.276 ns) and ``clk_fe`` at 1.154 to 1.219 ns over 210 flip-flops and four
``A_CLK`` pins (skew 0.065 ns). Hold buffers are 505 cells and 8,252 um2,
3.8% of the standard-cell area. The ECO stage added two delay cells, which
took fast hold from -0.042 to +0.026 ns on the route stage's extraction.

Sign-off's mean arrivals at slow are 1.474 ns for ``clk_core`` and 1.148 ns
for ``clk_fe``, 0.326 ns apart. The top closes that gap at its clock pins.

The partition core is 1,411.20 x 1,118.88 um in a die of 1,431.36 x
1,141.56 um, and sign-off measures 52.0% utilization on it.
