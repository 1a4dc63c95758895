Integration notes
=================

The concentrator is delivered to the chip top as one hard block of
1,866.24 x 4,656.96 um in IHP SG13G2. It takes eight front-end stub streams
and the fast-command byte on its west edge on ``clk_fe`` (40 MHz), and it
sends one 320-bit frame every 24 core cycles as 20-bit words on its east
edge on ``clk_link`` (80 MHz). Inside, four hardened ``stream_partition``
blocks are stacked on the west side, and the top's own logic fills a strip
along the east side. The words, frames, commands and reset behaviour are
specified on the *Interface* page. This page gives what you need to place,
clock, power, reset and test the block in the chip.

The figures come from run T6 of the top (flow of commit 80ee563, merge RTL
of commit dabe79b) and run R2 of the partition, whose sign-off was repeated
on the same layout after run T6. Each table names its source. Figures
called flat were timed in OpenSTA on sign-off's own netlists and parasitics
of both levels from those runs, with the partitions as netlists and with
sign-off's cell library, one corner a session, as the project's layout and
hold reports do. Run T6 is not signed off (see Sign-off state), and a later
run will change these figures. When it does, update every table from that
run's sign-off report, its run record and the same flat sessions.

Ports and budgets
-----------------

Every signal pin is on Metal3, on the west or the east edge. The north and
south edges carry no pins. Positions are pin centres in um from the block's
south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
     - Clock
   * - west
     - ``fe_word_0``, ``fe_word_1``
     - 4,016 to 4,133, level with ``u_partition_0``
     - ``clk_fe``
   * - west
     - ``fe_word_2``, ``fe_word_3``
     - 2,852 to 2,969, level with ``u_partition_1``
     - ``clk_fe``
   * - west
     - ``fe_command``, ``clk_fe``, ``rst_fe_n``
     - 2,325 to 2,333
     - ``clk_fe``
   * - west
     - ``fe_word_4``, ``fe_word_5``
     - 1,688 to 1,805, level with ``u_partition_2``
     - ``clk_fe``
   * - west
     - ``fe_word_6``, ``fe_word_7``
     - 524 to 641, level with ``u_partition_3``
     - ``clk_fe``
   * - east
     - ``clk_core``, ``clk_link``, ``rst_core_n``, ``rst_link_n``, ``link_word``, ``link_strobe``
     - 2,318 to 2,339
     - ``clk_link`` for the link ports
   * - east
     - ``clk_scan``, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` of all 25 chains
     - 2,128 to 2,268
     - ``clk_scan`` in shift

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The constraints take that reference from
``at_mean_arrival`` in the sign-off tool's ``sdc.tcl``
(``/opt/signoff/sdc.tcl``), which the SDC of each mode sources. Once the
tree is built it returns ``-clock CLOCK -reference_pin PIN``, where PIN is
the clock pin of the register whose arrival lies nearest the mean at every
corner. The mean is taken over the top's own registers of that clock, since
sign-off times the partitions by their views. A budget of 11.0 ns on
``fe_word`` therefore means 11.0 ns after the ``clk_fe`` edge reaches that
register, which is the edge at the pin plus the mean insertion given under
Clock insertion.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock in ``func``
     - Budget in ``func``
     - Budget in ``shift`` (against ``clk_scan``)
   * - ``fe_word_0`` to ``fe_word_7``, ``fe_command``
     - ``clk_fe``
     - valid 11.0 ns after the edge, held 1.0 ns after it
     - the same
   * - ``link_word``, ``link_strobe``
     - ``clk_link``
     - 6.0 ns setup and 0.5 ns hold at the serializer
     - the same
   * - ``scan_in`` of chains 0, 5, 10, 15 and 20
     - ``clk_fe``
     - valid 1.0 ns after the edge, held 0.1 ns
     - valid 10.0 ns after the edge, held 1.0 ns
   * - ``scan_in`` of the other chains
     - ``clk_core``
     - valid 1.0 ns after the edge, held 0.1 ns
     - valid 10.0 ns after the edge, held 1.0 ns
   * - ``scan_out``
     - the clock of its chain
     - 1.0 ns setup and 0.2 ns hold outside
     - 10.0 ns setup and 0.5 ns hold at the tester
   * - ``rst_core_n``, ``rst_fe_n``, ``rst_link_n``
     - none
     - asynchronous, synchronized inside
     - held still while the chains shift
   * - ``scan_mode``, ``scan_en``, ``clk_scan``
     - none
     - held at 0
     - ``scan_mode`` and ``scan_en`` held at 1

The budgets assume a ``sg13g2_buf_4`` driving each input and 10 fF of load
outside each port (20 fF on ``link_word`` and ``link_strobe``). With a weaker
driver or a heavier load, time the ports with the Liberty views instead.
The worst slack at the ports in run T6 (flat, ``func``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``fe_word``
     - slow / typical / fast
     - +11.795 / +12.369 / +12.685
     - +0.966 / +0.969 / +0.956
   * - ``fe_command``
     - slow / typical / fast
     - +11.369 / +12.169 / +12.611
     - +0.720 / +0.830 / +0.871
   * - ``link_word``, ``link_strobe``
     - slow / typical / fast
     - +3.488 / +4.531 / +5.091
     - +1.165 / +0.464 / +0.109

Sign-off of run T6 gives the same +3.488 ns output setup at slow and
+0.109 ns output hold at fast on ``link_word``. In the flat sessions the
mean behind each budget also takes in the partitions' registers, which
moves the reference by at most 0.07 ns.

Clock insertion
---------------

Deliver the three functional clocks to the block's pins with their edges
together (see Related clocks). Towards the rest of the chip, balance your
tree by treating each clock pin as one sink whose insertion is the mean at
the top's registers, the budget reference in the table below. The front
ends' launching edge and the serializer's capturing edge should then
coincide with the pin edge plus that mean, which is what the port budgets
assume. The spread from the earliest to the latest sink is inside the
block's own timing and needs nothing from you. The reference means are
sign-off's clock figures of run T6. The earliest and latest sinks and the
mean over all sinks are flat, with the partitions' registers and the SRAM
clock pins included.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink (ns)
     - Mean at the top's registers, budget reference (ns)
     - Mean over all sinks (ns)
     - Latest sink (ns)
   * - ``clk_core``
     - slow
     - 3.569
     - 4.012
     - 3.937
     - 4.571
   * - ``clk_core``
     - typical
     - 2.319
     - 2.582
     - 2.524
     - 2.937
   * - ``clk_core``
     - fast
     - 1.600
     - 1.774
     - 1.727
     - 2.049
   * - ``clk_fe``
     - slow
     - 2.321
     - 3.305
     - 3.333
     - 3.798
   * - ``clk_fe``
     - typical
     - 1.566
     - 2.165
     - 2.121
     - 2.525
   * - ``clk_fe``
     - fast
     - 1.100
     - 1.518
     - 1.451
     - 1.790
   * - ``clk_link``
     - slow
     - 2.654
     - 2.692
     - 2.691
     - 2.753
   * - ``clk_link``
     - typical
     - 1.666
     - 1.694
     - 1.694
     - 1.723
   * - ``clk_link``
     - fast
     - 1.113
     - 1.131
     - 1.131
     - 1.158
   * - ``clk_scan`` in ``shift``
     - slow
     - 2.628
     - 4.161
     - 4.077
     - 4.773
   * - ``clk_scan`` in ``shift``
     - typical
     - 1.782
     - 2.668
     - 2.607
     - 3.060
   * - ``clk_scan`` in ``shift``
     - fast
     - 1.260
     - 1.830
     - 1.781
     - 2.131

``clk_core`` has 7,737 sinks (2,893 registers of the top, 4,828 of the
partitions and 16 SRAM ``B_CLK`` pins), ``clk_fe`` 1,040 (184, 840 and 16
``A_CLK`` pins) and ``clk_link`` 341, all in the top. The targets at slow
were at most 5.1 ns on ``clk_core`` and ``clk_fe`` and 2.5 to 2.7 ns on
``clk_link``. The latest ``clk_link`` registers miss that by 0.053 ns.
The fast ``clk_scan`` row was timed with the PDK's own copy of the cell
library, a later revision than sign-off's. On every other row the two
differ by at most 8 ps.

The Liberty views also carry a minimum and maximum clock tree path for each
clock pin. They cover only the top's own registers and come from the flow's
own extraction at nominal RC, so take them as estimates and use the table
above.

Related clocks
--------------

``clk_core`` (8.332 ns), ``clk_fe`` (24.996 ns) and ``clk_link``
(12.498 ns) must come from one clock chip, edge-aligned and with exactly
these periods. Every ``clk_fe`` rising edge is then a ``clk_core`` and a
``clk_link`` rising edge. The block times the three as related clocks, with
no clock groups, and with the three edges coincident at its pins. An offset
between the pins adds directly to the paths between the domains:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Paths
     - Setup at slow (ns)
     - Hold at fast (ns)
     - An offset at the pins
   * - ``clk_fe`` to ``clk_core``
     - configuration, block counts and resync into the core logic
     - +0.178 (a clock gate's enable)
     - +0.035 (``u_scheduler.first_seen``)
     - ``clk_core`` later than ``clk_fe`` takes from hold, earlier from setup
   * - ``clk_core`` to ``clk_link``
     - ``frame_ready``, and the frame copy over two link cycles
     - +1.115
     - +0.548
     - ``clk_link`` earlier than ``clk_core`` takes from setup, later from hold
   * - ``clk_link`` to ``clk_core``
     - the scan link out of the lockup latch, timed in ``func`` too
     - +1.631
     - +1.625
     - as above, reversed

The slacks are flat, from run T6. Between ``clk_fe`` and ``clk_core`` the
block has only 35 ps of hold and 178 ps of setup for an offset, so deliver
those two edges to their pins together. Sign-off gives the same +0.035 ns
hold at fast. With the PDK's later copy of the cell library, which the
project's flat reports of run T6 read, the same path misses hold by
0.058 ns.

Test pins in operation
----------------------

In operation hold ``clk_scan`` low and ``scan_mode`` and ``scan_en`` at 0.
``scan_mode`` selects ``clk_scan`` at all three clock roots and bypasses
the reset synchronizers, and ``scan_en`` turns every flip-flop into a shift
stage and opens every clock gate. The ``func`` constraints time the block
with all three at 0, and no other state is timed. ``scan_mode`` is a static
mode select, so change it only while the clocks are stopped. ``scan_out``
follows the last flip-flop of each chain and toggles in operation. Tie
unused ``scan_in`` pins to a level.

Resets
------

Each reset pin is sampled by a two-stage synchronizer on its own clock, so
its clock must run while the pin is low. Hold each pin low for at least
three cycles of its clock (25 ns for ``rst_core_n``, 75 ns for
``rst_fe_n``, 37.5 ns for ``rst_link_n``). The pins are asynchronous and
need no timing from you. Bring the block up in this order:

1. Start the three functional clocks, with ``rst_fe_n``, ``rst_core_n`` and
   ``rst_link_n`` low.
2. Release the resets, in any order.
3. Write the configuration with packets on ``fe_command``.
4. Send a resync. The front ends send their new tag 0 between crossings
   *r* + 1 and *r* + 8, where *r* is the crossing that samples the resync
   byte.

A reset of one domain alone has this effect at the ports:

.. list-table::
   :header-rows: 1

   * - Reset
     - West ports
     - East ports
     - After the release
   * - ``rst_fe_n``
     - ``fe_word`` and ``fe_command`` are ignored, and the configuration returns to its reset values
     - frames go on at one per 24 core cycles, each with every enabled stream marked missing and no records
     - send a resync, since the receivers leave their idle state only then
   * - ``rst_core_n``
     - words and commands are taken as usual
     - a frame already started is sent whole, then idle words
     - the slot grid is set again from the next completions, with the normal latency and no resync
   * - ``rst_link_n``
     - no change
     - idle words (``link_word`` 0, ``link_strobe`` low), and a frame in progress is cut
     - the link starts again on the next ``frame_ready``, with the normal latency

In ``shift`` the synchronizers are bypassed and the reset pins clear the
registers directly, so hold all three high while the chains shift.

Scan
----

The block has 25 scan chains, all with their ``scan_in`` and ``scan_out``
pins at mid-height on the east edge. The lengths are those of the final
netlists of run T6, through which the project's scan shift simulation
passes a pattern on every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Clock in ``func``
     - Flip-flops
   * - 0, 5, 10, 15
     - ``u_partition_0`` to ``u_partition_3``
     - ``clk_fe``
     - 210 each
   * - 1, 6, 11, 16
     - partitions
     - ``clk_core``
     - 301 each
   * - 2 to 4, 7 to 9, 12 to 14, 17 to 19
     - partitions
     - ``clk_core``
     - 302 each
   * - 20
     - top
     - ``clk_fe``
     - 184
   * - 21, 22
     - top
     - ``clk_core``
     - 808 each
   * - 23
     - top
     - ``clk_core``, with the 340 ``clk_link`` flip-flops inside
     - 808 and the lockup latch
   * - 24
     - top
     - ``clk_core``
     - 809

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Partition *p* owns
chains 5\ *p* to 5\ *p* + 4, and the top passes them from its ports to the
partition pins through buffers and delay cells only. The longest chain
takes 809 shift cycles, 32.4 us at 25 MHz. Chain 23 enters the
``clk_link`` flip-flops from a core flip-flop and leaves them through the
lockup latch ``u_scan_lockup`` (``sg13g2_dllrq_1``), which the link tree
clocks. It passes the data half a ``clk_scan`` period after the link edge,
so the later core tree never captures it a cycle early.

To shift, set ``scan_mode`` and ``scan_en`` to 1, keep the resets high and
run ``clk_scan`` at 25 MHz at most (40 ns). Only ``shift`` is timed. A
capture cycle with ``scan_en`` low under ``clk_scan`` is not covered by the
block's constraints.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal
(1.08 V at the slow corner, 1.32 V at the fast). Its supply pins are
TopMetal2 straps that run east to west across the block from x = 10.08 to
1,856.16 um, 5 um wide, with 61 ``VDD`` and 62 ``VSS`` straps alternating
every 37.8 um (75.6 um between straps of one net). TopMetal2 is the top
metal layer, so extend your TopMetal2 straps onto the block's straps at its
west and east edges. Inside, the straps drop onto the partitions' TopMetal1
pins and onto the top's own grid.

The static drop of 3% per rail is shared between the levels, because their
drops add. The drop of your grid up to the block's TopMetal2 pins is not
part of it. Sign-off solves each level with ideal supplies at its own pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Limit at 1.20 V
     - ``VDD`` drop
     - ``VSS`` drop
     - Run
   * - ``concentrator``, TopMetal2 pins to the partition pins
     - 1.0%
     - 12 mV
     - 0.060% (0.725 mV)
     - 0.074% (0.893 mV)
     - T6
   * - ``stream_partition``, from its TopMetal1 pins
     - 2.0%
     - 24 mV
     - 0.069% (0.829 mV)
     - 0.073% (0.880 mV)
     - R2, sign-off repeated after T6
   * - both
     - 3.0%
     - 36 mV
     - 0.129%
     - 0.147%
     -

At the sustained workload the block takes 77.0 mW at the typical corner,
64.2 mA from 1.20 V (sign-off of run T6). Each partition counts with the
16.92 mW of its own sign-off, which leaves 9.4 mW for the top's own logic.
This is an estimate. It is computed at the typical corner only, and its
activity comes from a simulation without cell delays, so glitch power is
left out.

Routing over the block
----------------------

Route no chip signal over the block. Its LEF obstructs Metal1 to TopMetal2
over the whole width, from y = 10.71 to 4,646.25 um. The block routes its
own signals on Metal2 to TopMetal1 and uses TopMetal2 only for its supply
straps (run T6 sign-off, no wire above TopMetal1).

Antenna at the inputs
---------------------

The LEF carries no antenna figures, so your router and antenna check see
no gate behind the block's input pins. Each input pin drives one gate
inside the block:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Gate inside
     - Gate area (um², PDK LEF)
   * - ``fe_word_*``, ``fe_command``, ``rst_*_n``, ``scan_en``
     - ``sg13g2_buf_1``
     - 0.1807
   * - ``clk_core``, ``clk_fe``, ``clk_link``
     - ``sg13g2_mux2_2``, input ``A0``
     - 0.2262
   * - ``clk_scan``
     - ``sg13g2_buf_16``
     - 1.4508
   * - ``scan_mode``
     - select inputs of six multiplexers, with 55 diodes on the net
     - 0.4069 each
   * - ``scan_in``
     - ``sg13g2_buf_8`` (chains 0 to 4), ``sg13g2_dlygate4sd3_1`` (20 to 23) or ``sg13g2_buf_1`` (the others), with diodes on 7 of the 25 nets
     - 0.7254, 0.1092 or 0.1807

The block's own diodes (2,554 ``sg13g2_antennanp`` in run T6) protect its
inner wires, for example one on each ``fe_word`` net at the partition pin.
None sits on the ``fe_word``, ``fe_command``, clock or reset input nets.
Check your wires to these pins against the gate areas above, or put a diode
at each input pin on your side. The outputs are driven by cells, whose
drain diffusion protects your wires.

Sign-off state
--------------

This section rests on run T6 of the top and run R2 of the partition. The
partition is signed off. The top is not.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Sign-off
     - Checks
   * - ``stream_partition``
     - R2, repeated on the same layout after run T6
     - SIGNOFF PASS
     - 30 pass
   * - ``concentrator``
     - T6
     - SIGNOFF FAIL
     - 25 pass. Parasitics, slack and electrical fail on the items below. Clocks, levels and record fail only on stale entries and pass when run again alone

Open items of the top's sign-off in run T6:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - setup in ``func`` at slow, on the halves' first merge stage
     - -0.259 ns, 50 endpoints
     - 0
   * - output hold in ``shift`` at fast, 6 endpoints at ``scan_out[20]``, ``[21]``, ``[23]`` and ``link_word[11]``, ``[13]``
     - -0.076 ns
     - 0
   * - slew at one clock gate's enable and its diode, at slow
     - 2.722 ns
     - 2.507 ns
   * - capacitance at one long-wire buffer (``wire17921``)
     - 416.8 fF at slow
     - 300 fF
   * - parasitics of ``net14108``, which the extractor reads in two pieces while LVS finds it whole
     - 1 net
     - 0

The project's flat reports of run T6 add misses that sign-off does not
judge:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T6
     - Target
   * - ``clk_core`` skew over the block, SRAM pins included
     - 1.003 ns
     - 0.8 ns
   * - ``clk_fe`` against ``clk_core`` at the partitions' registers
     - 0.557 ns earlier
     - within 0.3 ns
   * - ``clk_link`` insertion at slow
     - 2.653 to 2.752 ns
     - 2.5 to 2.7 ns
   * - flat setup in ``func`` at slow
     - -0.110 ns, 11 endpoints, on the final merge's first stage
     - 0

The flat figures read sign-off's cell library, like this page. The
project's flat reports of run T6 read the PDK's later copy of that library
and missed more (setup -0.318 ns at slow, hold -0.058 ns at fast in
``func`` and -0.070 ns at slow in ``shift``). The run record *T6 flat
trace* shows that the library revision alone causes the difference, and
that sign-off itself, run with the later revision, misses setup by
0.415 ns. Which revision describes the cells better has not been checked.

Neither sign-off nor a project script checks these yet: the metal density
in DRC, the antenna rules at the partitions' input pins (their LEF
has no gate area), equivalence with ``scan_en`` at 1, and the clock domain
crossings in ``shift``. Sign-off's IR drop and power count each partition
from its own run.

Views
-----

Make builds every view from a clean checkout, and no view is committed.
``make concentrator-views`` builds both levels through routing, ECO and GDS
and writes each level's LEF and one Liberty file a corner, each corner in
its own session. ``make handoff`` then collects the hand-off views of both
levels into ``build/handoff/``. It runs no flow stage and stops on the
first missing view. ``make check-views`` holds the LEF, GDS and Liberty
views to the block's layout and timing. ``make hold-report`` writes the
hold report from sign-off's files, and ``make signoff`` runs sign-off on
both levels and the project's reports.

.. list-table::
   :header-rows: 1

   * - View in ``build/handoff/``
     - Taken from
     - Made by
   * - ``concentrator.gds``, with the four partitions in place, and ``stream_partition.gds``
     - ``build/LEVEL/6_final.gds``
     - ``make concentrator-final``
   * - ``concentrator.lef``, ``stream_partition.lef``
     - ``build/LEVEL/LEVEL.lef``
     - ``make concentrator-views``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib`` (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
     - ``build/LEVEL/LEVEL_CORNER.lib``
     - ``make concentrator-views``
   * - ``concentrator.v``, ``stream_partition.v``
     - ``build/LEVEL/6_final.v``
     - ``make concentrator-final``
   * - ``LEVEL_CORNER.spef``, one a corner
     - ``build/LEVEL/6_final_CORNER.spef``
     - ``make concentrator-final``
   * - ``concentrator.func.sdc``, ``concentrator.shift.sdc``
     - ``constraints/concentrator.MODE.sdc`` on the final database
     - ``make handoff``
   * - hold report by corner, clock pair, SRAM pin group and scan link, and the hold-buffer area of each level
     - *Hold report* page
     - ``make hold-report``

The SDC copies in the hand-off carry the reference pins written out, so
you can read them without the sign-off tool's ``sdc.tcl``. The constraints
in the checkout source that file and need a built clock tree. The build of
run T6 predates the SPEF of each corner, so ``make handoff`` needs the
flow run again before it can collect them. The Liberty views of run T6
were timed on the flow's own extraction at nominal RC, with the partitions
by their own views, so they are estimates beside sign-off's figures.
