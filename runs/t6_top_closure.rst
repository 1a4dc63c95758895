T6: top rebuilt from synthesis with the fixes of T5
===================================================

``make concentrator-final`` and ``make concentrator-views`` at commit
80ee563 (flow) on the merge RTL of commit dabe79b, four threads, from
synthesis on; the partition is unchanged (its rebuild with the edited ECO
script is byte-identical). Then ``signoff run signoff/concentrator.toml`` in
full with ``--record``, eight threads, and the project's reports on
sign-off's files.

.. image:: images/concentrator_routed_t6.png

Stage by stage (the flow's own reports, slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - placement (ideal clocks)
     - +0.157
     - not run
     - the old RTL with fixed buffers read -0.314
   * - clock tree (``4_cts.rpt``)
     - +0.012
     - +0.084 slow, +0.086 fast
     - hold buffers 1.28% of cell area; partition pins: clk_core 2.47 to
       2.51 ns, clk_fe 2.54 to 2.56 ns
   * - global route, before and after repair
     - -1.139, then -0.268
     - -0.160 slow, -0.105 fast, then +0.100
     - no overflow
   * - routed and extracted (``5_route.rpt``)
     - -0.216 (20 endpoints)
     - -0.344 slow, -0.087 fast
     - no router marker; three antenna rounds
   * - ECO (``5_1_eco.rpt``)
     - -0.013 (7 endpoints)
     - +0.047 slow, -0.041 fast (1 endpoint)
     - 106 cells added, 20 resized, 247 nets rerouted, 29 clock pins
       buffered; no marker, no antenna violation

Sign-off (``build/signoff/concentrator``, run with ``--record``)::

   SIGNOFF FAIL concentrator: 25 passed; failed: parasitics, slack, clocks,
   electrical, levels, record
   PASS lock design bench coverage mutants gatesim size equiv rtl
        structure crossings placement macros grid routing antenna power
        ir (0.074%) drc lvs corners sdc constrained exceptions goals
   FAIL slack       setup func slow -0.259 ns (50 endpoints, -2.68 ns in
                    all; T5 -0.880 ns, 478 endpoints); output hold shift
                    fast -0.076 ns at scan_out[20] (6 endpoints)
   FAIL electrical  slew 2.722 ns against 2.507 at one clock gate's enable
                    (8 pins); capacitance 416.8 fF against 300 at one
                    long-wire buffer
   FAIL parasitics  one net (net14108) read in two pieces by the extractor,
                    which LVS finds whole
   FAIL clocks      only on pending rows of T5 that nothing fails any more:
                    clk_fe and clk_scan port skew, clock slew
   FAIL levels      the partition's own sign-off report predates the merge
                    RTL change (it passes again on the unchanged layout,
                    see below)
   FAIL record      only on T5's pending row; the top's 18 figures are now
                    in runs/signoff.csv

What T5 failed and T6 passes: ``clk_fe`` port skew (3.09 ns), ``clk_scan``
port skew, clock-pin slew (332 ps; now 121.5 ps at most), the ``clk_scan``
port buffer, and shift output hold at ``link_word`` at slow and typical.
Hold in func meets at every corner (+0.035 ns at fast). The scan shift
simulation of the final netlist passes through all 25 chains.

The partition's sign-off was run again on its unchanged layout after this
run, since the ``levels`` check compares the partition's report with the
RTL files: SIGNOFF PASS, 30 checks. With ``signoff/pending`` rewritten for
T6, a run of the six failing checks alone (``--only parasitics,slack,
clocks,electrical,levels,record``, its own output folder) reads
parasitics, slack and electrical OPEN, and clocks, levels and record PASS.
The full run has not been repeated.

Flat reports on sign-off's files (``runs/t6_flat_timing.txt``,
``runs/t6_hold_report.txt``, ``runs/t6_layout_report.txt``):

- ``clk_core`` skew across the block 1.003 ns against 0.8 (T5: 1.218). The
  partitions' registers now lie between 3.57 and 4.09 ns; the top's own
  spread from 3.63 to 4.57 ns, the latest behind the ECO's clock buffers.
- ``clk_fe`` reaches the partitions' registers 0.557 ns before
  ``clk_core`` (T5: 0.580), against the plan's 0.3 ns: with equal pin
  arrivals the partitions' own trees keep that offset in place.
- ``clk_link`` insertion 2.653 to 2.752 ns, over the 2.7 ns of the
  requirements (T5: 2.547 to 2.618). The root delay was set to a mean of
  2.6 ns on placement estimates.
- Flat setup -0.318 ns at slow (150 endpoints). Flat hold misses
  ``clk_fe`` to ``clk_core`` at the top's ``u_scheduler.first_seen``
  (-0.058 ns, fast), and shift hold at slow (-0.070 ns, 108 endpoints,
  ``u_serializer.link_frame``), which sign-off, timing the partitions by
  their views, passes (+0.017 ns). That difference has not been traced.
- Hold buffers 1.49% of the top's standard-cell area (partition 3.92%).

Next: a second ECO pass timed on sign-off's parasitics (setup, slew and
capacitance), net14108 rerouted, shift hold budgets for the top's
``scan_out`` ports and ``link_word`` in the flow SDC, the ``clk_link`` root
delay set on extracted arrivals, and per-partition clock balance on flat
arrivals for the block skew.

Changes and their reasons
-------------------------

Each change answers a finding of run T5 (its sign-off, its layout and hold
reports) or of a trial at the clock-tree stage made on the way, in a
scratch folder outside ``build/``.

- **Partition output buffers kept.** In T5 timing-driven placement had
  taken out all but 3 of the 1,336 ``sg13g2_buf_8`` buffers put beside the
  partitions' output pins at the floorplan. On the worst setup path the
  partition's small port driver then drove 216 fF across the strip with
  1.36 ns of slew, 4.08 ns from its clock pin to its output. Marked
  do-not-touch but left free, the buffers were drawn to their loads (median
  125 um, up to 1.7 mm from their pins, trial at placement). They are now
  fixed on rows at the partition's east edge, on or near the pin's row, and
  repair is kept off them and, until the tree stage, off their input nets.
  Their supplies are joined before they are marked, since global connection
  skips a cell marked do-not-touch.
- **Merge RTL (the one RTL change after the freeze).** With the buffers
  kept, the trial at the tree stage still missed setup by 0.616 ns on the
  same first stage of the upper and lower merges, and the next stage had
  0.09 ns left. The reason for the change is T5's sign-off setup report
  (all 478 failing endpoints on that stage) and this trial. The halves now
  run two compare levels ahead of their first register instead of three,
  and the final merge one instead of two; the halves' fifth level runs in
  the final merge's first cycle and two levels in the packing cycle, where
  the trial showed 0.94 ns and 2.63 ns of slack. Registers and cycles are
  unchanged. The bench (all tests), coverage (100% of lines, 99.5% of
  branches) and mutants (90%, 100%) pass on the new RTL. The trial at the
  tree stage then met setup (+0.013 ns).
- **Routed partition views for the top's flow.** The views of the
  partition's clock-tree stage gave each clock pin up to 70 ps more
  insertion than the routed partition has.
- **Partition clock pins balanced one by one.** The builder had left the
  four ``clk_core`` pins 0.7 ns apart, which broke the 0.8 ns skew across
  the block. Each pin is now brought to the latest pin of its clock by a
  buffer and delay cells; the ``clk_fe`` pins to the ``clk_core`` pins,
  which is how the partition was closed.
- **clk_fe trunk of repeaters to the partitions.** Once legalized, the
  builder's branch to the ``clk_fe`` pins, in the 25 um west column,
  brought them 3.7 to 4.1 ns after the root (the ``clk_core`` pins: 2.5 ns).
  Chains of ``sg13g2_buf_8`` repeaters at most 350 um apart now bring them
  at 1.0 to 1.65 ns, before the balance.
- **West column's clk_fe registers.** In T5 the tree stage's removal of the
  delay buffers ahead of the channel inverter also took the delay of the
  ``fe_command`` port registers (3.09 ns of port skew). Now the channel
  inverter's input stays open while the trees are built, and the builder's
  chain of 35 delay buffers ahead of the west column is replaced by delay
  cells until those registers arrive with the east branch.
- **clk_scan.** A fixed ``sg13g2_buf_16`` buffers the port. Delay cells in
  front of the link multiplexer's ``clk_scan`` input bring ``clk_scan`` to
  the link registers as late as to the top's ``clk_core`` registers, which
  T5 missed by 1.4 ns in shift (port skew of ``clk_scan``, output hold at
  ``link_word``).
- **ECO.** Slew and capacitance margins of 25% instead of 10%, since
  sign-off extracts the slow corner at maximum RC; design rules repaired
  again after timing repair; each clock pin over 0.18 ns of slew at slow
  gets a clock buffer of its own.

Trials that failed on the way, each stopped at the tree stage and fixed
before this run: a buffer insertion before a do-not-touch load (placement
error), the clock stage's supply connection before a later buffer insertion
(``EST-0104``), and the antenna diodes on do-not-touch nets at routing
(``ODB-0373``).
