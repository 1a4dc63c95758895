T7: the top timed as sign-off times it
======================================

``make concentrator-views`` from the floorplan on, four threads, on the
partition of run R3 (flow commits f9e61df to 7c8baab; the stages were
started again at the tree stage and at each ECO pass as the fixes below
went in). Then ``signoff run signoff/concentrator.toml --record``, eight
threads, the scan shift simulation of the final netlist, ``make
check-views``, and ``make reports REPORT_SOURCE=signoff``.

.. image:: images/concentrator_routed_t7.png

Stage by stage (the flow's own reports, slow corner unless named; from the
route stage on, on the flow's extraction of each corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - placement (ideal clocks)
     - +0.187
     - not run
     -
   * - clock tree (``4_cts.rpt``)
     - -0.025 (3 endpoints)
     - +0.125 slow, +0.096 fast
     - hold buffers 0.89% of cell area
   * - global route, before repair
     - -0.697 (462 endpoints)
     - +0.022 slow, -0.028 fast
     - no overflow
   * - routed and extracted (``5_route.rpt``)
     - -0.484 (43 endpoints)
     - +0.168 slow, -0.055 fast
     - no router marker, no antenna violation
   * - first ECO pass (``5_1_eco.rpt``)
     - -0.252 (9 endpoints)
     - +0.171 slow, +0.048 fast
     - 49 cells added, 80 resized, 341 nets rerouted
   * - second ECO pass (``5_2_eco.rpt``)
     - +0.216
     - +0.169 slow, +0.055 fast
     - 39 output pin buffers, 41 cells resized; 2 slew and 2
       capacitance misses left

Sign-off (``build/signoff/concentrator``)::

   SIGNOFF FAIL concentrator (not signed off): 25 passed; failed: routing,
   lvs, slack, electrical; open: parasitics

- ``slack`` fails only on T6's pending rows, whose misses are gone: setup
  at slow is +0.216 ns (T6 -0.259), output hold in shift at fast +0.053 ns
  (T6 -0.076), and every other slack item passes.
- ``routing``, ``lvs`` and ``parasitics`` fail on one net,
  ``output_pin_net17664``, which the second ECO pass made and left without
  a wire (see below).
- ``electrical`` fails on 2 pins over the slew limit (2.535 ns against
  2.507) and 2 over the capacitance limit (313.4 and 309.4 fF against 300),
  and on T6's pending rows at the typical and fast corners.

Flow against sign-off on the same layout (class of the flow's one SDC
against sign-off's ``func``):

.. list-table::
   :header-rows: 1

   * - Check
     - Flow, ``5_2_eco.rpt`` (ns)
     - Sign-off (ns)
     - Difference
   * - setup, slow
     - +0.216
     - +0.216
     - under 1 ps
   * - hold, slow
     - +0.169
     - +0.169
     - under 1 ps
   * - hold, fast
     - +0.055
     - +0.055
     - under 1 ps
   * - setup, fast
     - +1.657
     - +1.657
     - under 1 ps

The project's reports on sign-off's files:

- Flat timing (``runs/t7_flat_timing.txt``): PASS in both modes at slow,
  typical and fast (T6, on the kit's Liberty: setup -0.318 ns, shift hold
  -0.070 ns).
- Layout report (``runs/t7_layout_report.txt``): ``clk_link`` insertion
  2.595 to 2.656 ns, met (T6: up to 2.752). ``clk_core`` skew over the
  block 1.343 ns, missed (T6: 1.003): the top's own registers lie at 3.03
  to 3.80 ns, and the partitions' at 2.46 to 3.15 ns, the four partitions'
  means 0.44 ns apart. The tree stage had balanced the four ``clk_core``
  pins to within 0.02 ns on placement wires; extracted, they are as far
  apart as the partitions' means. ``clk_fe`` reaches the partitions'
  registers 0.57 ns after ``clk_core`` (plan: within 0.3 ns, not judged).
- Hold report (``runs/t7_hold_report.txt``, and the hand-off page
  ``doc/hold_report.rst`` written from the same files): every clock pair,
  SRAM pin group and scan link meets; worst func hold +0.004 ns at slow
  (``u_packer.frame_data[217]`` scan data pin), +0.026 ns at fast; shift
  +0.026 ns at fast. Hold buffers 3.41% of the partition's cell area and
  1.03% of the top's.
- The scan shift simulation of the final netlist passes through all 25
  chains.
- ``make check-views`` passes the layout part (size 1866.240 x 4656.960 um
  in the LEF, DEF and GDS, 600 signal pins on the DEF's sides and layers,
  61 VDD and 62 VSS straps on TopMetal2, obstructions on every routed
  layer). Its Liberty part passes setup and hold at every corner (within
  16.5 ps) and clock-to-output at typical and fast (13.7 and 7.2 ps), and
  fails clock-to-output at slow by 27.6 ps against 20 at ``link_word[1]``,
  the view being the later (T6's views: 231 ps early).

Changes and their reasons
-------------------------

Each change answers a finding of run T6, of its sign-off or of the flat,
hold and layout reports on sign-off's files.

- **Sign-off's Liberty and extraction in the flow.** The flow read the
  kit's cell Liberty (revision 0.1.4) and sign-off the platform's (0.1.3),
  and the flow extracted once at nominal capacitance with a tenth of the
  technology LEF's cut resistance. On T6's layout with sign-off's
  parasitics, a session with the flow's Liberty read setup -0.415 ns and
  fast hold -0.058 ns, where sign-off read -0.259 and +0.035; with the
  platform's Liberty the session reads sign-off's figures exactly. The
  same difference was the whole of the flat reports' disagreement with
  sign-off (run record T6 flat trace). The flow now reads the platform's
  Liberty and extracts each corner as sign-off does (run R3 rebuilt the
  partition so). The table above shows the result.
- **Second ECO pass.** T6's slew miss was a clock gate's enable loaded by
  an antenna diode after the ECO's design-rule repair, and its capacitance
  miss a route-stage buffer judged at maximum RC. A second pass now repairs
  the first pass's layout on its own extraction, diodes included. The
  slew and capacitance margins fall from 25% to 10%.
- **Repair judged on no wire.** With the extraction read, repair times
  every net that it changes with no wire (``EST-0027``), and a placement
  estimate ahead of ``read_spef`` stops it (``EST-0104``). The first pass
  with a 0.05 ns margin reported -0.015 ns where its own extraction then
  read -0.324 ns. The top's setup margin is now 0.3 ns.
- **Renamed nets in the route stage's SPEF.** The top renames the 1,336
  partition output nets that share their buffer's name before it reads the
  route stage's SPEF, whose name map still held the old names. The reader
  took those nets' nodes for the buffers' pins (``STA-1652``) and left the
  nets without parasitics, and T6's ECO timed them so too. The ECO now
  reads a copy of the SPEF with the new names.
- **net14108.** The DEF of T6 shows the cause: the router wrote the net's
  western branch as two paths that start at (1562.40, 2032.80) um, ahead of
  the path that reaches that point from the via stack at (1561.92,
  2028.18) um. The database then holds no junction there, and the
  extraction's resistor network of the net has the branch's two pins
  (``_28262_/A``, ``_28263_/A1``) joined to each other and to nothing else.
  The router's two patches on the net play no part: the net extracts in two
  pieces with them removed from the DEF. LVS, which reads shapes, finds the
  net whole. The ECO now reads the extraction's unannotated pins
  (``report_parasitic_annotation``) and routes each such net again. In
  T7 no net was read in pieces.
- **No gate cloning.** The tree stage's timing repair had cloned the
  ``clk_fe`` east inverter, and the clone clocked two clock gates outside
  the balanced tree.
- **Clock pins driven at the tree stage.** Clock gates that drove their own
  registers (8 sinks on an ``sg13g2_slgcp_1``) and tree buffers with far
  sinks left pins at up to 0.42 ns of slew, and the ECO's buffers in front
  of 29 of them made those registers the block's latest. The tree stage now
  buffers such gates and splits the slow sinks of the largest buffers (33
  pins over 0.12 ns fell to 4). The ECO added one clock buffer (T6: 29),
  and sign-off's clock slew is 100 ps at typical (T6: 121.5).
- **clk_link and clk_fe targets.** clk_link's root target is 2.52 ns on
  placement wires (T6: a target of 2.6 ns read 2.65 to 2.75 ns extracted);
  T7 reads 2.595 to 2.656 ns. The partitions' clk_fe pins go no earlier
  than 0.25 ns after the clk_core pins, and no earlier than to put the
  partitions' clk_fe registers 0.2 ns ahead of the top's, whose mean the
  fe_word budgets count from. With the routed partition's new views the
  other targets had left them 1 ns ahead, beyond the 0.75 ns port skew.
- **Shift output hold in the flow SDC.** scan_out is held 0.55 ns after the
  clk_core mean and link_word 0.7 ns after the clk_link mean, so that repair
  sees T6's misses at scan_out[20], [21], [23] and link_word[11], [13].
  The partitions' scan_out buffers are freed for hold repair: the route
  stage's hold repair stopped with ``RSZ-3009`` on a partition pin whose
  only load was a marked buffer.
- **Output pins.** The block's Liberty view tabulates an output's delay
  against the load outside the block, so the wire between a port's driver
  and its pin goes uncounted (T6: 85 fF at ``link_word[5]``, 0.26 ns at
  slow). The second pass drives each output port whose driver lies more
  than 20 um away from a buffer beside the pin (39 ports). One of the new
  nets, 835 um from ``wire13389`` to the buffer at ``scan_out[15]``, was
  left without a wire; the pass reported no router marker.

Left open by this run, and what follows
---------------------------------------

- The four electrical pins: a third ECO pass (``5_3_eco``, flow commits
  2475ba2 to 98e770f) splits each net that the extraction reads over a
  slew or capacitance limit with a buffer at the centre of its farther
  loads. On T7's layout it cleared all four pins on its own extraction
  (slow setup +0.229 ns, fast hold +0.054 ns, no router marker), and a
  sign-off run of its layout, stopped before LVS and DRC, read slew,
  capacitance and slack with no miss (those checks failed only on T7's
  pending rows).
- The unrouted net: the third pass finds ``output_pin_net17664`` without a
  wire and adds it to the nets to route, first by destroying its (absent)
  wire and then also by joining it again to the incremental global
  routing, and in both tries the net stays unrouted with no message from
  the global or detailed router. The cause is not found. The other 38 nets
  that the same step made in the second pass were routed.
- The first and second ECO passes of this layout ran with the scripts of
  their time; the stamps of those stages no longer match the committed
  scripts, so a clean build would run them again with the later steps.
- ``clk_core`` skew over the block: the partitions' pin balance must be
  made on extracted arrivals, after routing, not on placement wires.
- The Liberty part of the view check: ``link_word`` clock-to-output at slow,
  27.6 ps pessimistic in the view. Not traced.

Nothing was waived. The stages of this run were started again several
times on the way, each time at the stage whose script had changed; the
records above are those of the last start of each stage.
