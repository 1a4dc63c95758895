U2: derivative partition routed and signed off, two clock checks open
=====================================================================

``make stream_partition_256-views THREADS=4`` from the west arrangement of
run U1, with commits 6b79ae3 (the SRAM column 25 um clear of rows on its
east side) and a62bfff (the ECO's fanout split reads the timer's check),
then ``signoff run signoff/stream_partition_256.toml -j 4``. Two earlier
starts were stopped: with 10 um beside the SRAM column, global routing
overflowed by 35 at the corners of the middle pair once the tree and hold
buffers were in, and the incremental reroute after repair was still in
its maze stage after 20 minutes (a stack trace showed
``GlobalRouter::endIncremental``); a second pass then split the spare
groups' constant tie nets, which are marked do-not-touch, and stopped
(RSZ-3006).

.. image:: images/stream_partition_256_routed_u2.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run U2
     - Limit or goal
   * - Die
     - 1,070.40 x 1,126.44 um, 1,205,700 um²
     - at most 1,300,000 um²
   * - SRAM area
     - 385,067 um²
     - 385,000 to 390,000 um²
   * - Utilization, spares counted (layout report)
     - 51.88%
     - 52% within 0.5 points
   * - Setup / hold slack, sign-off
     - +0.646 ns / +0.022 ns
     - at least 0
   * - Power at the workload
     - 12.641 mW
     - at most 16.0 mW
   * - IR drop, VDD / VSS
     - 0.076% / 0.093%
     - at most 2%
   * - Mutants, coverage
     - 30 of 30, 20 of 20; 100% lines and branches
     - 85% / 70%; 90%
   * - Deliberate faults caught
     - 6 of 6
     - every one
   * - Spares: reach, share, free outputs
     - 173.6 um, 2.90%, 338 of 338
     - 200 um, 1% to 4%, every one
   * - clk_core skew, SRAM pins included (layout report)
     - **0.776 ns** (1.689 to 2.465 ns)
     - at most 0.6 ns
   * - clk_fe against clk_core, partition alone
     - **-0.750 ns**
     - within 0.6 ns
   * - Clock slew at typical (sign-off ``clocks``)
     - **225.65 ps** at 23 of 1,419 pins
     - at most 150 ps

Sign-off: 29 checks passed, DRC, LVS, antenna, IR drop, power, mutants
and faults among them. ``clocks`` failed on the slew above, and ``record``
has no row for the level yet (a ``--record`` run follows the first
passing run).

The three clock misses have one cause each:

- The tree builder balanced the SRAM clock pins with chains of nine to
  eleven ``buf_8``. The chain to the south pair's ``B_CLK`` pins ran from
  (450, 725) in band a to (417, 400) in band b, straight across the middle
  SRAMs on placement wires, and routing took it round them. The south
  pair's pins arrived at 2.465 ns, the north pair's at 1.946 ns. The
  reader's earliest registers arrived at 1.689 ns.
- The ``clk_fe`` delay at the partition's pin aimed at 0.45 ns ahead of
  the ``clk_core`` registers on placement wires, and the routed
  ``clk_core`` registers came 0.3 ns later than that estimate.
- The partition's ECO had no clock-slew step, which the top's has: the
  east strip's ``u_window_b`` registers on long leaf nets reached 226 ps.

The next build takes the SRAM clock pins off the trees while they are
built, hangs each on the register tree of its clock and moves it up the
tree until it arrives within 0.1 ns of the registers' mean, aims the
``clk_fe`` delay at 0.15 ns, and gives the partition's ECO the top's
clock-slew step.
