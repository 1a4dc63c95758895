Integration notes
=================

The concentrator is delivered as one hard block for the chip top. Its
outline is a tall rectangle of about 1.8 mm by 5.0 mm, fixed at RTL freeze,
and the LEF abstract gives the exact size. Inside, four ``stream_partition``
blocks are stacked on the west side and the top's own logic runs in a strip
along the east side. The block signals, its clocks and its timing are
specified on the *Interface* page. This page tells you how to place, power,
clock, reset and test the block in the chip.

Placement and pins
------------------

Place the block with its west edge towards the front-end receivers and its
east edge towards the serializer and the clock pads. There are no pins on
the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - west
     - ``fe_word_0``, ``fe_word_1``
     - level with ``u_partition_0`` (north)
   * - west
     - ``fe_word_2``, ``fe_word_3``
     - level with ``u_partition_1``
   * - west
     - ``fe_word_4``, ``fe_word_5``
     - level with ``u_partition_2``
   * - west
     - ``fe_word_6``, ``fe_word_7``
     - level with ``u_partition_3`` (south)
   * - west
     - ``fe_command``, ``clk_fe``, ``rst_fe_n``
     - mid-height
   * - east
     - ``clk_core``, ``clk_link``, ``rst_core_n``, ``rst_link_n``
     - mid-height
   * - east
     - ``link_word``, ``link_strobe``
     - mid-height
   * - east
     - ``clk_scan``, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` of chains 20 to 24
     - mid-height
   * - east
     - ``scan_in`` and ``scan_out`` of chains 5\ *p* to 5\ *p* + 4
     - level with partition *p*

Each ``fe_word`` pin has its own buffer and antenna diode inside the block,
so you can route the stream nets straight to the pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are TopMetal2 straps that run east to west across the whole
block, and you connect the chip's TopMetal2 power to them. The block routes
no signal on TopMetal2. Inside, the straps drop onto the partitions'
TopMetal1 pins and onto the top's own grid.

The static IR drop limit is 3% of the supply per rail (36 mV at 1.20 V),
counted from the block's TopMetal2 pins. The top level takes 1.0% and the
partitions 2.0%. The drop in the chip's own grid up to the block pins is
not part of this budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
   * - ``clk_core``
     - 8.332
     - core-clock pad
   * - ``clk_fe``
     - 24.996
     - receiver ring, the same clock that launches the front-end words
   * - ``clk_link``
     - 12.498
     - link pad, shared with the serializer
   * - ``clk_scan``
     - 40.0
     - test pad, used only in shift

The three functional clocks must come from one clock chip, edge-aligned,
with exactly these periods. The block times them as related clocks, so
every ``clk_fe`` edge must arrive at the block's pins together with a
``clk_core`` and a ``clk_link`` edge. Note that the block's tightest path
(``frame_ready``, from a ``clk_core`` edge to the ``clk_link`` edge 4.166 ns
later) has a margin of only a few hundred picoseconds. A ``clk_link`` edge
that reaches the pin earlier than the matching ``clk_core`` edge takes
directly from that margin, and a ``clk_core`` edge earlier than ``clk_fe``
takes from the hold margin of the paths between those two domains.

``clk_scan`` drives every register when ``scan_mode`` is 1. Keep
``scan_mode`` at 0 and ``clk_scan`` low in functional operation; the
functional constraints time the block with both held at 0. ``scan_mode`` is a
static mode select and must not change while clocks are running.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. To time the block in the chip you
therefore align the launching clock of the front ends and of the serializer
with the block's published insertion delay. For example, the ``fe_word``
bits must be valid 11.0 ns after the ``clk_fe`` edge as the block's input
registers see it, which is the pin edge plus the published ``clk_fe``
insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the block's registers
   * - ``fe_word_0`` to ``fe_word_7``, ``fe_command``
     - ``clk_fe``
     - valid 11.0 ns after the edge, held 1.0 ns after it
   * - ``link_word``, ``link_strobe``
     - ``clk_link``
     - 6.0 ns setup and 0.5 ns hold at the serializer

The mean clock arrivals at the registers, which the port budgets count
from, are sign-off's figures of run T6 for the routed top (the largest
insertion is the project's flat layout report at slow). They change with
every rebuild of the trees and are published with each hand-off.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target at slow
     - Largest insertion, slow
     - Mean arrival at the registers, slow / typical / fast
   * - ``clk_core``
     - at most 5.1 ns
     - 4.57 ns
     - 4.01 / 2.58 / 1.77 ns
   * - ``clk_fe``
     - at most 5.1 ns
     - 3.79 ns
     - 3.30 / 2.16 / 1.52 ns
   * - ``clk_link``
     - 2.5 to 2.7 ns
     - 2.75 ns (over the target)
     - 2.69 / 1.69 / 1.13 ns

Reset and resync
----------------

Each reset pin is synchronized inside the block and clears its domain
synchronously, so the domain's clock must run while its reset is low. Hold
each pin low for at least three cycles of its own clock, which is two
synchronizer stages and one clearing edge (75 ns for ``rst_fe_n``). The
pins may be released in any order.

Bring the block up in this order:

1. Start the three functional clocks and assert ``rst_fe_n``,
   ``rst_core_n`` and ``rst_link_n``.
2. Release the resets.
3. Write the configuration registers with packets on ``fe_command``. The
   values stay in the written copies until the next resync.
4. Send a resync. The front ends must send their new tag 0 at the block's
   pins between crossings *r* + 1 and *r* + 8, where *r* is the crossing in
   which the resync byte is sampled, and their skew must stay within 7
   crossings.

The first frame follows when every enabled stream has completed block 0.
Until then ``link_word`` carries idle words.

A resync must follow every release of ``rst_fe_n``, because the receivers
leave their idle state only at a resync. A reset of ``clk_core`` or
``clk_link`` alone needs no resync, and the link starts again on the next
frame with the normal latency. A configuration change also takes effect
only at the next resync, so send one after every packet that you want to
apply.

Scan
----

The block has 25 scan chains, five in each partition and five in the top.
Their numbering and clocks are listed under Top-level ports on the
*Interface* page.

For shift, set ``scan_mode`` to 1, which selects ``clk_scan`` at every clock
root and bypasses the reset synchronizers, and hold ``scan_en`` at 1. Keep
the three reset pins high. ``clk_scan`` runs at 25 MHz at most. The chain
lengths are set at scan insertion and are reported with the hand-off.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, and no view is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the whole block, with the four partitions in place
   * - LEF abstract
     - outline, pins, TopMetal2 supply straps and routing obstructions
   * - Liberty
     - one file for each corner (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``), each written in its own session
   * - netlist
     - the final Verilog netlist of the top and of the partition
   * - SPEF
     - extracted parasitics of each level, for each corner
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - hold report
     - worst hold slack at each corner by clock pair, SRAM pin group and scan link, and the hold-buffer area of each level
