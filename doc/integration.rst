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

Release 1.4 is an all-layer revision of release 1.3 with the same
function, pins, outline, clocks and constraints, and the block's power at
the sustained workload cut by its RTL load enables and smaller partition
clock trees (see Power). Every layer changes, so release 1.4's GDS,
abstract and timing views replace release 1.3's as a whole. Its release
run is run N1 (run L2 built an earlier commit of the same release, with
the same function and a different last ECO at both levels); where this
page gives an earlier run's figure it says so.
Its clock insertion is later than release 1.3's, most of all on
``clk_fe`` (see Clock insertion).

After release 1.4 the top's scheduler changed at its skew timeout, which
now also drops candidates whose blocks are out of step, and after it,
until the grid is set, each candidate that goes lost, so that neither
``rst_core_n`` alone nor a stream lost after the timeout stops the frames
until the next resync (*Interface*, Scheduling, and the reset table
below). The change is in the tree's RTL for both designs; release 1.4's
layout (run N1), which this page's release 1.4 figures describe, carries
the earlier scheduler. The top rebuilt from the tree (run W1) is signed
off but not released, and its figures are not this page's.

Release 1.3 (commit 1a4e961) sends the idle code ``0xA5A5A`` on
``link_word`` when no frame is sent, where earlier releases sent 0. It is a
metal-only change of release 1.2.1 (commit c4e212f, whose layouts are
release 1.2's byte for byte) on 19 of the top's spare cells. The
partition, the block's outline, pins, placement, clock tree and supply
straps are those of release 1.2.1, so you can place release 1.3 where
release 1.2 was placed. Only the top's GDS below TopVia2 and its timing
views change. The spares used, the nets routed again and the changed mask
layers are in the *Release notes*, and the figures on this page that come
from run H1, the release run of release 1.3, say so.

Release 1.2 (commit 4e0ea03) holds the layouts of run D2, a
``make signoff`` from an empty build folder of that commit. Both levels now
carry spare cells (see Spare cells), and a diode is placed in front of
every SRAM input that logic drives. The figures on this page come from run
D1, the trial build of the same flow. The top of run D2 is byte for byte
that of run D1. Its partition differs by the placement of one mirrored
cell, and its sign-off figures lie within 1 ps of run D1's (setup
+0.585 ns against +0.586 ns, hold +0.045 ns against +0.046 ns). The
checksums of run D2's databases and GDS are in the *Release notes* under
Release 1.2. Release 1.1 (commit 721fe6b) holds the layouts of
run C4, and release 1.0 (commit 8720e1f) those of run C2.

Each table names its source. Figures called flat were timed in OpenSTA on
sign-off's own netlists and parasitics of both levels from run D1, with
the partitions as netlists and with sign-off's cell library, one corner a
session, as the project's layout and hold reports do. If a later run
changes the layout, update every table from that run's sign-off report,
its run record and the same flat sessions.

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
The worst slack at the ports in ``func``, from the endpoint slacks of
release run N1's sign-off (``scripts/port_slacks.py --signoff
build/signoff/concentrator --mode func``, which writes this table; run M4,
a development build of the same layout, gave the same table), against
references that moved with its trees (see Clock insertion). Sign-off
reports no hold path from the reset inputs ("none"). Run D1's table, which releases 1.2 and 1.3 carried, gave
``fe_word`` +11.991 / +0.842 ns and ``link_word`` +2.718 / +1.696 ns (setup
/ hold at slow).

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``fe_command``
     - slow / typical / fast
     - +10.642 / +11.646 / +12.243
     - +0.676 / +0.880 / +0.952
   * - ``fe_word``
     - slow / typical / fast
     - +11.967 / +12.336 / +12.543
     - +0.897 / +1.054 / +1.116
   * - ``link_strobe``
     - slow / typical / fast
     - +3.585 / +4.557 / +5.071
     - +1.663 / +0.824 / +0.385
   * - ``link_word``
     - slow / typical / fast
     - +2.677 / +4.032 / +4.760
     - +1.680 / +0.839 / +0.360
   * - ``rst_core_n``
     - slow / typical / fast
     - +3.441 / +3.664 / +3.786
     - none / none / none
   * - ``rst_fe_n``
     - slow / typical / fast
     - +3.517 / +3.702 / +3.811
     - none / none / none
   * - ``rst_link_n``
     - slow / typical / fast
     - +3.506 / +3.696 / +3.807
     - none / none / none
   * - ``scan_in``
     - slow / typical / fast
     - +4.219 / +5.389 / +6.025
     - +0.475 / +0.324 / +0.222
   * - ``scan_out``
     - slow / typical / fast
     - +3.035 / +4.600 / +5.483
     - +1.238 / +0.683 / +0.334

Sign-off counts each budget from the reference that the hand-off SDC
carries, and it times ``fe_word`` at the partition pins by the partition's
view. In the flat sessions the mean behind each budget also takes in the
partitions' registers and SRAM clock pins, which in run D1 puts the
``clk_fe`` reference later than sign-off's (3.702 ns against 3.584 ns at
slow). Flat timing therefore gives ``fe_command`` +11.199 ns of setup at
slow. On ``link_word`` it gives the same setup as sign-off at typical and
fast.

Clock insertion
---------------

Deliver the three functional clocks to the block's pins with their edges
together (see Related clocks). Towards the rest of the chip, balance your
tree by treating each clock pin as one sink whose insertion is the mean at
the top's registers, the budget reference in the table below. The front
ends' launching edge and the serializer's capturing edge should then
coincide with the pin edge plus that mean, which is what the port budgets
assume. The reference means are sign-off's clock figures of run N1
(release 1.4; run L2's were 3.477, 3.978, 2.621 and 3.690 ns at slow; release 1.3's, from run D1's layout, were 3.358, 3.584,
2.557 and 3.588 ns at slow):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 3.461
     - 2.214
     - 1.518
   * - ``clk_fe``
     - 4.025
     - 2.639
     - 1.855
   * - ``clk_link``
     - 2.596
     - 1.635
     - 1.096
   * - ``clk_scan`` in ``shift``
     - 3.681
     - 2.351
     - 1.612

The spread from the earliest to the latest sink is inside the block's own
timing and needs nothing from you. It was reported flat at slow only, with
the partitions' registers and the SRAM clock pins included (layout report
of run N1):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Earliest (ns)
     - Mean over all sinks (ns)
     - Latest (ns)
     - Skew (ns)
   * - ``clk_core``
     - 8,973 (4,129 registers of the top, 4,828 of the partitions and 16 SRAM ``B_CLK`` pins)
     - 3.237
     - 3.578
     - 3.933
     - 0.696
   * - ``clk_fe``
     - 1,040 (184, 840 and 16 ``A_CLK`` pins)
     - 3.815
     - 4.069
     - 4.273
     - 0.459
   * - ``clk_link``
     - 341, all in the top
     - 2.574
     - 2.596
     - 2.648
     - 0.074

The partitions' clock pins are balanced to the top's registers, so the
partitions' ``clk_core`` registers and SRAM pins arrive at 3.326 to
3.924 ns, and the top's own registers at 3.237 to 3.933 ns. The
partitions' ``clk_fe`` registers arrive 0.402 ns after their ``clk_core``
registers (mean against mean). The
``clk_core`` skew over the block, SRAM pins included, meets the
specification's 0.8 ns. The insertion targets at slow
(at most 5.1 ns on ``clk_core`` and ``clk_fe``, 2.5 to 2.7 ns on
``clk_link``) are met as well.

The Liberty views also carry a minimum and maximum clock tree path for each
clock pin. The top's views cover only the top's own registers and come from
the flow's own extraction at the view's corner, with the partitions timed
by their own views, so take them as estimates and use the tables above.
Since the views are written without port driving cells, each path starts
at the clock pin. The partition's slow view of run N1, for example, gives
1.370 to 1.868 ns on the rising ``clk_core`` edge and 1.275 to 1.422 ns on
``clk_fe``.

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
     - +0.439 (at a clock gate's enable)
     - +0.171 (``u_scheduler.dropped[7]``)
     - ``clk_core`` later than ``clk_fe`` takes from hold, earlier from setup
   * - ``clk_core`` to ``clk_link``
     - ``frame_ready``, and the frame copy over two link cycles
     - +1.235 (``u_serializer.frame_copy``)
     - +0.294 (``u_serializer.link_frame[263]``)
     - ``clk_link`` earlier than ``clk_core`` takes from setup, later from hold
   * - ``clk_link`` to ``clk_core``
     - the scan link out of the lockup latch, timed in ``func`` too
     - +1.305
     - +1.888
     - as above, reversed

The hold slacks come from the flat hold report of run D1 and the setup
slacks from its flat timing, except ``clk_link`` to ``clk_core`` at slow,
which is sign-off's. On that path sign-off and the flat hold report give
the same hold slack at slow (+1.766 ns). Between ``clk_fe`` and
``clk_core`` the block has 171 ps of hold and 439 ps of setup for an
offset, and between ``clk_core`` and ``clk_link`` 294 ps of hold and
1,235 ps of setup, so deliver the three edges to their pins together.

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
     - a frame already started is sent whole, then idle words (``0xA5A5A``)
     - the slot grid is set again from the completions, with the normal latency and no resync; a stream that locked an odd number of laps after the others is dropped again at the skew timeout (see *Interface*, Scheduling)
   * - ``rst_link_n``
     - no change
     - ``link_word`` and ``link_strobe`` 0, and a frame in progress is cut; from the third ``clk_link`` edge after the pin rises, idle words (the code ``0xA5A5A``, see *Interface*)
     - the link starts again on the next ``frame_ready``, with the normal latency

In ``shift`` the synchronizers are bypassed and the reset pins clear the
registers directly, so hold all three high while the chains shift.

Scan
----

The block has 25 scan chains, all with their ``scan_in`` and ``scan_out``
pins at mid-height on the east edge. The lengths are those of the final
netlists of run D1, through which the project's scan shift simulation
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
     - 1,117 each
   * - 23
     - top
     - ``clk_core``, with the 340 ``clk_link`` flip-flops inside
     - 1,117 and the lockup latch
   * - 24
     - top
     - ``clk_core``
     - 1,118

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Partition *p* owns
chains 5\ *p* to 5\ *p* + 4, and the top passes them from its ports to the
partition pins through buffers and delay cells only. The longest chain
takes 1,118 shift cycles, 44.7 us at 25 MHz. Chain 23 enters the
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
     - 0.058% (0.691 mV)
     - 0.064% (0.768 mV)
     - D1
   * - ``stream_partition``, from its TopMetal1 pins
     - 2.0%
     - 24 mV
     - 0.065% (0.779 mV)
     - 0.090% (1.080 mV)
     - D1
   * - both
     - 3.0%
     - 36 mV
     - 0.123%
     - 0.154%
     -

At the sustained workload release 1.3 took 89.1 mW at the typical corner
(sign-off of run H1), each partition 17.06 mW. In release 1.4 each
partition takes 14.081 mW by its own sign-off (run N1) and the block
65.379 mW. Sign-off counts the SRAMs' accesses low, since it treats
the SRAMs' shared enable nets as independent pins: by the SRAM Liberty's
energies each partition's four SRAMs take about 4 mW more than sign-off
gives (run I1), so allow about 16 mW more for the block in your supply
budget.
This is an estimate. It is computed at the typical corner only, and its
activity comes from a simulation without cell delays, so glitch power is
left out.

Routing over the block
----------------------

Route no chip signal over the block. Its LEF obstructs Metal1 to TopMetal2
over the whole width, from y = 10.71 to 4,646.25 um. The block routes its
own signals on Metal2 to TopMetal1 and uses TopMetal2 only for its supply
straps (run D1 sign-off, no wire above TopMetal1).

Antenna at the inputs
---------------------

The LEF carries no antenna figures, so your router and antenna check see
no gate behind the block's input pins. Each input pin drives one gate
inside the block. The table was taken from the netlist of run C4 and has
not been checked again on run D1:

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
     - select inputs of six multiplexers, with no diode on the net
     - 0.4069 each
   * - ``scan_in``
     - ``sg13g2_buf_8`` (chains 0 to 4), ``sg13g2_dlygate4sd3_1`` (22 and 23) or ``sg13g2_buf_1`` (the others), with diodes on 7 of the 25 nets
     - 0.7254, 0.1092 or 0.1807

The block's own diodes protect its inner wires, for example one on each
``fe_word`` net at the partition pin. Run C4 had 2,505
``sg13g2_antennanp``, none of them on the ``fe_word``, ``fe_command``,
clock or reset input nets. They were not counted again on run D1.
Check your wires to these pins against the gate areas above, or put a diode
at each input pin on your side. The outputs are driven by cells, whose
drain diffusion protects your wires.

Spare cells
-----------

From release 1.2 both levels carry groups of spare cells, so that a later
functional fix can be made in metal only, on the base layers of release
1.2. Every group holds the same 15 cells: two scan flip-flops with reset,
eleven gates, and a tie-low and a tie-high cell of its own. The table in
the specification's *Spare cells* section lists them. The inputs of every
group are tied off and its outputs are open. The spare flip-flops are on no
clock tree and in no scan chain, so the chain lengths under Scan do not
count them.

From release 1.4 each output of a spare gate or flip-flop lies under a
routing obstruction on Metal2, 0.20 um wide and inside the cell, so that
no wire covers it and a via from the pin always fits. The tie cells'
outputs have none. The obstructions are part of the level's database and
DEF, not drawn shapes. If you make a metal fix, remove the obstruction
over each spare output that you connect before you route, and keep the
others for the next fix. The layout report prints how many spare outputs
have a free access and fails on any without one.

A metal-only change may use only the routing layers of its level and their
vias. Activ, GatPoly, the implants and Cont are base layers and never
change.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers a metal-only change may use
     - Left as they are
   * - ``stream_partition``
     - Metal1 to Metal5, Via1 to Via4
     - TopMetal1, which carries the partition's supply pins
   * - ``concentrator``
     - Metal1 to TopMetal1, Via1 to TopVia1
     - TopMetal2, which carries the block's supply straps that your grid joins

The maps below give the centre of every group in the level's own
coordinates, in um from the lower left corner of its die. They are
generated by ``scripts/spare_map.tcl`` from a final database: the
partition's from run D1, whose layouts releases 1.2 and 1.2.1 hold, and the
top's as said below. In each picture the groups are highlighted
and numbered, and the outlines are those of the die and its macros.

The partition has 22 groups in four staggered rows across its logic band
between the SRAMs:

.. include:: spare_map_stream_partition.rst

.. image:: spare_map_stream_partition.png
   :alt: Spare groups of stream_partition

The four partition copies at the top each carry the partition's 22 groups,
at the positions of the partition's map (in partition coordinates). Every
copy is placed without rotation or mirroring, so a group's position in the
top is its position in that map plus the copy's origin:

.. list-table::
   :header-rows: 1

   * - Copy
     - Origin x (um)
     - Origin y (um)
   * - ``u_partition_0``
     - 35.04
     - 3,504.06
   * - ``u_partition_1``
     - 35.04
     - 2,339.82
   * - ``u_partition_2``
     - 35.04
     - 1,175.58
   * - ``u_partition_3``
     - 35.04
     - 11.34

Note that the four copies are one hardened block, so a fix in the partition
lands in all four copies.

The top has 62 groups of its own, 14 in the narrow column of rows west of
the partitions (four rows a group) and 48 in the east strip. Its map lists
these only, and the partition outlines in its picture are left empty. The
map is generated from release 1.3's final database (run H1), where release
1.3's change uses cells of groups 40, 43 and 46, which are marked in red
and listed with the cells in use. A later fix finds the rest free:

.. include:: spare_map_concentrator.rst

.. image:: spare_map_concentrator.png
   :alt: Spare groups of concentrator

Sign-off state
--------------

Run D2 signs off both levels from an empty build folder of commit 4e0ea03,
and the project's flat timing, hold, layout, four-state, scan shift and
stricter antenna scripts pass on the same run. ``signoff run --release``
passes at both levels on its build.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Sign-off
     - Checks
   * - ``stream_partition``
     - D2
     - SIGNOFF PASS, and under ``--release``
     - 30 pass, 4 not applicable (``frozen``, ``rebuilt``, ``levels``, ``faults``)
   * - ``concentrator``
     - D2
     - SIGNOFF PASS, and under ``--release``
     - 31 pass, 3 not applicable (``frozen``, ``rebuilt``, ``faults``)

The items that the top's sign-off missed in run T6 still pass in run D1:

.. list-table::
   :header-rows: 1

   * - Check
     - Run D1
     - Limit
   * - setup in ``func`` at slow
     - +0.138 ns
     - 0
   * - output hold in ``shift`` at fast
     - +0.210 ns
     - 0
   * - slew at slow
     - 2.404 ns, no pin over
     - 2.507 ns
   * - capacitance at slow
     - 297.6 fF, no pin over
     - 300 fF
   * - parasitics, nets that the extractor reads in pieces or not at all
     - 0 of 41,875 nets
     - 0

The project's layout report judges one figure that sign-off does not, the
offset of ``clk_fe`` against ``clk_core`` at the partitions' registers at
slow. The specification's bound, which rests on the slack of the paths
between the two clocks in runs C5 and D1, lets ``clk_fe`` arrive up to
0.6 ns before or after ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Run
     - Bound
   * - ``clk_fe`` against ``clk_core`` at the partitions' registers, mean against mean
     - 0.228 ns later
     - D1
     - within 0.6 ns, earlier or later

In run C5 ``clk_fe`` arrived 0.511 ns earlier. The offset is not held by
the flow, since the top's trees are built again in every run. The 156
paths from ``clk_fe`` to ``clk_core`` meet timing in run D1's flat timing,
with +0.439 ns of setup at slow and +0.171 ns of hold at fast.

On the layout of run D1, flat timing passes in both modes at every corner,
with its worst setup +0.138 ns (``func``, slow) and its worst hold
+0.050 ns (``func`` and ``shift``, fast, at an SRAM address pin in
partition 3, which the partition's own sign-off gives +0.046 ns). The hold
report passes every clock pair, SRAM pin group and scan link, with hold
buffers at 3.52% of the partition's standard-cell area and 0.83% of the
top's, against 10%.

The flat figures and the project's flat reports read sign-off's cell
library, like this page. The PDK's own copy of that library is a later
revision. On the layout of run T6 the run record *T6 flat trace* showed
that the revision alone changes the slack, and that sign-off itself, run
with the later revision, missed setup by 0.415 ns. That trace was not
repeated on a later layout, run D1's included, and which revision
describes the cells better has not been checked.

Neither sign-off nor a project script checks these yet: the metal density
in DRC, the antenna rules at the partitions' input pins (their LEF
has no gate area), equivalence with ``scan_en`` at 1, and the clock domain
crossings in ``shift``. Sign-off's IR drop and power count each partition
from its own run. ``make signoff`` now runs the kit's stricter antenna
deck on the final GDS of both levels. On run D1 it passes, with a worst
cumulative ratio of 196.87 in the partition and 199.87 in the top against
200, where release 1.1's layouts gave 240.2 and 200.5. Sign-off's own
antenna check passes at both levels.

Views
-----

Make builds every view from a clean checkout, and no view is committed.
``make concentrator-views`` builds both levels through routing, ECO and GDS
and writes each level's LEF and one Liberty file a corner, each corner in
its own session. The Liberty views are written without the SDC's port
driving cells, so every arc starts at the pin and your own drivers are
timed by your tools. ``make handoff`` then collects the hand-off views of
both levels into ``build/handoff/``. It runs no flow stage and stops on the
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
in the checkout source that file and need a built clock tree.

``make signoff`` does not collect the hand-off. On the builds of runs D1 and D2,
``make check-views`` and ``make handoff`` were run after it.
``make check-views`` passed at every corner. The views' setup and hold
arcs matched the block's own timing to 0.0 ps, and their clock-to-output
arcs to 1.8 ps (``link_word[18]``), against a limit of 20 ps.
``make handoff`` collected its 20 files, the SPEF of each corner included.
The Liberty views of run D1 were timed on the flow's own extraction at each
view's corner, with the partitions by their own views, so they are
estimates beside sign-off's figures.

Note these limits of the Liberty views:

* The views are written with an ideal edge at each clock port, and their
  tables have no input slew axis on the clock. If your tree drives a clock
  pin with a slow edge, the clock-to-output, setup and hold arcs leave that
  edge out, so account for it in your own timing.
* The partition's views omit the partition's internal output wire, from
  each output's driving cell to its pin.
* The views carry no OCV derate, and ``make check-views`` compares them
  with the block's timing without derates. In run C4's ``make
  check-views``, the block's own timing at slow with the SDC's derates
  lay 228.3 ps away from the view on the ``fe_command`` setup and hold
  arcs and 284.4 ps on the ``link_word`` clock-to-output. This was not
  measured on run D1.

The 256-entry derivative
------------------------

``concentrator_256`` is the same block with its sixteen alignment SRAMs
``RM_IHPSG13_2P_256x32_c2_bm_bist`` in place of the 512x32 ones (see the
specification's Derivative with 256-entry SRAMs). Its ports, their order
and budgets, its clocks, resets, scan chains, words, frames, latency and
the spare plan are release 1.4's, so a chip top that instantiates
``concentrator`` instantiates the derivative unchanged. What differs for
your chip is the outline, the pins' positions along the edges and the
views.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (``concentrator``)
     - Derivative (``concentrator_256``)
   * - Block outline
     - 1,866.24 x 4,656.96 um
     - 1,505.76 x 4,611.60 um (run W2, not released: four partitions, the 24.96 um west column and the 389.76 um east strip)
   * - Partition outline
     - 1,431.36 x 1,141.56 um
     - 1,070.40 x 1,130.22 um (run W2)
   * - ``fe_word`` pins
     - level with each partition's band
     - level with each partition's bands a and b, still on the west edge
   * - Hand-off
     - ``make handoff`` into ``build/handoff/``
     - ``make handoff-256`` into ``build/handoff_256/``, every file named ``concentrator_256*`` or ``stream_partition_256*``

The cells inside the views keep the module names ``concentrator`` and
``stream_partition``, because the RTL is one for both designs. Note that
the two releases' views must therefore never be read into one library or
one GDS: keep the derivative's hand-off in a library of its own, and take
the file names, not the cell names, as the release's mark.

The derivative's power, timing and clock figures are given by its release
run, which the release notes name once it is released. Run W2 signs off
with the release bars but misses three clock targets (release notes,
Release 1.5, in preparation), so its outline above may still change.
