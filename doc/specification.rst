Stub concentrator and bend sorter
=================================

The concentrator is the digital core of a tracker module's concentrator ASIC,
built in IHP SG13G2. Eight front-end chips each send one 64-bit word per
40 MHz bunch crossing, with up to three stubs, a crossing tag and parity. The
streams arrive with different latencies. The concentrator aligns them by tag,
keeps the stubs with the smallest absolute bend out of every block of eight
crossings (16 for a 2S module, 14 for a PS module), and sends each block as one 320-bit frame of sixteen 20-bit
words to the serializer. Two concentrators serve one module.

Grouping eight crossings into one packet and serving both PS and 2S modules
is the role of the concentrator in the tracker's readout chain (*First
results from the CIC data aggregation ASIC for the Phase 2 CMS Outer
Tracker*, section 1). This block implements the trigger path of that role.

The design has two levels. The hardened partition ``stream_partition`` takes
two streams and is placed four times (``u_partition_0`` to
``u_partition_3``, north to south). The top ``concentrator`` holds the four
partitions and its own logic: the fast-command decoder, the configuration
registers, the block scheduler, the four-way merge, the frame packer and the
link serializer.

Every port, word format, frame format, command, register and timing step is
specified on the *Interface* page. This page refers to its sections by title
and does not repeat them.

Normal operation
----------------

After the resets are released you load the configuration with packets on
``fe_command`` and then send a resync. Each stream then locks on its new tag
sequence and writes one word per crossing into its two SRAMs, at the address
given by the tag. Finding the first crossing of the new sequence after a
resync, and staying aligned through single bit errors, are functions that a
concentrator must have (*First results from the CIC data aggregation ASIC
for the Phase 2 CMS Outer Tracker*, section 2). When every enabled stream
has completed block 0 the scheduler sets a grid of slots, one every 24 core
cycles, and from then on one block is read, sorted and merged in each slot. One frame leaves the link
every 24 core cycles, with word 0 at the east pins 31.5 core cycles after
the block's last crossing was sampled at the west pins.

Streams may be skewed against each other by up to 7 crossings. The grid is
set by the last stream to complete block 0, so the skew only decides which
stream sets the grid and never changes the latency. Stubs are lost only when
more pass the bend windows than the lists and the frame can hold, and the
frame header then says so.

Data flow
---------

The steps below follow one block from the west pins to the east pins. The
cycle of every step is in the section Latency of the *Interface* page.

1. **Receive** (partition, ``clk_fe``). The word is registered at the west
   pins, checked and written into the stream's ``lo`` and ``hi`` SRAMs at
   address = tag on the next ``clk_fe`` edge. The receiver states, the tag
   lock after a resync and the error words are specified in Receiving and
   storing, and the 51-bit stored word in Stored word.
2. **Schedule** (top, ``clk_core``). The scheduler watches the block counts
   of the eight streams, sets the slot grid after each resync or core reset,
   and issues one burst per slot to all four partitions at once, with the
   block number and a mask of the streams that completed it (Scheduling).
   The command passes one more register on its way to the partitions (Burst
   command register).
3. **Burst read** (partition, ``clk_core``). Eight B-port reads, one
   crossing per cycle, on the SRAMs of the streams in the burst's mask. The
   SRAM output goes into a register with no logic in front of it, which
   loads only in the cycle after a read. The stubs of streams outside the
   mask, of unwritten first-block crossings and of words that fail their
   stored checks are cleared (Processing a block, Reading).
4. **Window and sort** (partition). Each stream's bend window, then a
   six-input sort of the crossing's six stubs by absolute bend over two
   stages.
5. **Running merge** (partition). Each cycle the sorted six are merged into
   the list of the best ``LIST_DEPTH`` stubs so far. After the eighth
   crossing the list, its count and its flags are registered at the
   partition's east edge.
6. **Four-way merge** (top). The four lists are registered at the merge's
   inputs in the cycle that ``list_valid`` is seen. Two merges of two lists,
   then one merge of the two results, each keeping the best 16 in rank
   order.
7. **Truncation** (top). The list is cut to the frame's capacity (16 records
   for 2S, 14 for PS) and the truncation flag is set when any passing stub
   was dropped at any stage.
8. **Packing** (top). The crossbar places the header and the records into
   the core frame register (Frame) and raises ``frame_ready`` for one core
   cycle.
9. **Link** (top, ``clk_link``). The serializer samples ``frame_ready``,
   copies the core frame register one link cycle later and sends the 16
   words. With no frame it sends idle words, which from release 1.3 carry a
   fixed idle code with ``link_strobe`` low, so that the back end can tell
   an idle link from data lines stuck at 0 (Link).

A valid bit travels with every burst through the reader, the sort, both
merge levels and the packer. The resync clears it at every stage at core
cycle 3\ *r* + 6, so a block cut by a resync never becomes a frame
(Resync).

The slot grid gives the block a fixed latency. A FIFO on a trigger path
makes the latency depend on the FIFO's state (*A front-end chip development
for the sLHC CMS Silicon Strip Tracker*, section 5.1). Here every step is a
fixed number of core cycles from the grid crossing, and the link starts each
frame on ``frame_ready``, so neither the stream skew, a resync nor a reset
of ``clk_link`` alone can move a frame.

Units
-----

Partition ``stream_partition``, two streams, planned at 16,000 cells.
Synthesis gives 9,585 standard cells with 1,417 flip-flops, and the routed
partition holds 14,352 cells (run R2):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``stream_receiver`` x2
     - ``clk_fe``
     - input register, parity, reserved-bit and tag check, tag lock, stored-word format, SRAM write port, block count, error counters
   * - ``sram_2p_512x32`` x4
     - A ``clk_fe``, B ``clk_core``
     - one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` each, ``lo`` and ``hi`` for each stream
   * - ``burst_reader``
     - ``clk_core``
     - burst address counter, read-data registers, stream mask, parity, error and epoch check, stub unpacking
   * - ``bend_window`` x2
     - ``clk_core``
     - signed lower and upper bend bounds of one stream
   * - ``six_sort``
     - ``clk_core``
     - sorting network on absolute bend, stable order, two stages
   * - ``running_merge``
     - ``clk_core``
     - the ``LIST_DEPTH`` list, the one-cycle rank merge, the output list register

Top ``concentrator``, planned at 14,000 cells of its own. Synthesis gives
26,367 standard cells with 3,417 flip-flops and 28 clock gates, and the
routed top holds 39,383 cells (run T6):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``clock_mux`` x3
     - root
     - selects ``clk_scan`` at each functional clock root when ``scan_mode`` is 1
   * - ``reset_sync`` x3
     - own domain
     - two-stage reset synchronizer, bypassed when ``scan_mode`` is 1
   * - ``fast_command_decoder``
     - ``clk_fe``
     - byte capture at the west pins, command and packet decoding
   * - ``config_registers``
     - ``clk_fe``
     - written and working copies of the registers in Configuration registers
   * - ``block_scheduler``
     - ``clk_core``
     - completion tracking of eight streams, slot grid, burst command and mask, skew timeout
   * - ``list_merge`` x3
     - ``clk_core``
     - best 16 of two sorted lists, two stages, inside ``four_way_merge``
   * - ``frame_packer``
     - ``clk_core``
     - truncation, header, bit-packing crossbar, core frame register
   * - ``link_serializer``
     - ``clk_link``
     - ``frame_ready`` register, link frame register, word counter, idle code, output register of ``link_word`` and ``link_strobe``

SRAMs, clock gates (``sg13g2_slgcp_1``), clock multiplexers and
synchronizers are instantiated only behind wrappers. The SRAM wrapper ties
the BIST inputs off, the delay inputs high and the bit masks to all ones.
Every register group with an enable has a clock gate. The sort and merge
registers carry most of the gated load because they are busy for only 8 of
every 24 core cycles.

Load enables
~~~~~~~~~~~~

A wide register loads only in the cycles whose value is used, and holds
otherwise, so that its clock gate stays off between bursts. Release 1.4
added the enables below, because sign-off's power report of release 1.3
showed these groups loading in cycles whose value was not used or did not
change. The value at every use is the same as before, and no register,
cycle or latency changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flip-flops
     - Loads when
   * - ``four_way_merge``
     - ``list_entries_q``, ``list_count_q``
     - 1,236
     - the ``list_valid`` of the list's partition is high, so each partition's registers have a clock gate of their own
   * - ``block_scheduler``
     - ``sample_block``
     - 56
     - some stream's ``done_block`` differs from its sample, and ``clear`` is low
   * - ``burst_reader``
     - ``data_a_lo``, ``data_a_hi``, ``data_b_lo``, ``data_b_hi``
     - 102
     - ``read_valid`` is high, in the cycle after a read

The merge's input registers and the read-data registers have no reset.
After a core reset they hold unknown values until the first list or the
first read, which no stage reads before its valid bit rises.

The read-data registers must keep their enable as a clock gate. A hold
multiplexer would sit between ``B_DOUT`` and the register, in the SRAM read
path of Timing budgets.

SRAM accesses
~~~~~~~~~~~~~

Port A writes once per crossing while the receiver is locked, and once on
the word that locks it. Its ``A_MEN`` and ``A_WEN`` follow the write
enable, and ``A_REN`` is tied low. Port B reads with ``B_MEN`` and ``B_REN``
together and ``B_WEN`` tied low. A stream's two SRAMs are read only in the
eight cycles of a burst whose mask holds the stream, because a stream
outside the mask adds nothing to the list. A stream outside the mask can
also still be writing the block, since it missed the slot, and reading it
then read and wrote one address on one edge (the ``skew_timeout`` run of
release 1.3), for which the macro gives no defined read data. The wrapper
asserts that a read and a write of one SRAM never meet on one address
(``read_write_apart``), and that assertion fails on release 1.3's read
enables in the ``skew_timeout`` run. One read remains in the cycle of
``burst_clear``, since the clear stops the address counter on the next edge.
It is discarded. Gating the read enable with ``burst_clear`` would bring a
partition input to the SRAM pins, which need about 1.0 ns of hold.

Burst command register
~~~~~~~~~~~~~~~~~~~~~~

The scheduler registers each burst command once (``command_start``,
``command_block``, ``command_mask``) and then again on its way to the
partitions. The RTL writes that second stage as one copy per partition
(``burst_start``, ``burst_block`` and ``burst_clear``, four copies each),
with one more copy of the clear (``clear``) for the top's own stages. Every
copy of a bit has the same input, clock and reset, so synthesis merges the
copies into one flip-flop, and one register drives all four partitions. The
stream mask (``burst_mask``) has one bit per stream and stays as written.
The stage keeps its cycle, so the command reaches the partitions at core
cycle 6 as in Latency on the *Interface* page.

.. list-table::
   :header-rows: 1

   * - RTL register
     - RTL bits
     - Flip-flops built
     - Loads
     - Buffering in the routed top
     - Setup at slow, partition endpoints (ns)
     - Hold at fast, partition endpoints (ns)
   * - ``burst_start``
     - 4
     - 1, ``burst_start[0]``
     - 4 partition pins
     - two ``sg13g2_buf_2``, one stage
     - +3.071
     - +0.545
   * - ``burst_block``
     - 28
     - 7, ``burst_block[20]`` to ``[26]``
     - 4 partition pins each
     - 2 to 4 buffers, at most two stages
     - +3.558
     - +0.453
   * - ``burst_clear`` and ``clear``
     - 5
     - 1, ``clear``
     - 4 partition pins and 55 gates and flip-flops of the top
     - 11 buffers and an inverter, at most six stages
     - +1.324
     - +0.721
   * - ``burst_mask``
     - 8
     - 8
     - 1 partition pin each
     - none to two cells, delay cells or buffers
     - +5.216
     - +0.091

Loads are counted in the synthesized netlist and the buffering in the final
netlist of run T6. The slack is the worst over each group's endpoints in
the partitions, from flat timing on sign-off's netlists and parasitics of
run T6 in ``func``, with the PDK's copy of the cell library as the
project's reports of run T6 read it. The clear's loads in the top have
+1.773 ns of setup at slow (a clock gate's enable) and at least +0.484 ns
of hold at fast.

No run record lists these paths among its failing paths, and the flow
treats them like any other net. Design repair at placement buffers them.
The partition's constraints give its ``burst_`` inputs 2.5 ns after its
mean register arrival, as if a repeater stood beside each partition. With
one register for all four, the command reaches the partitions' input
buffers later than that at slow in run T6: ``burst_start`` after 2.42 ns,
the clear after 3.19 ns and ``burst_block[0]`` after 3.50 ns at partition
0, counted from that partition's mean register arrival. The paths still
close, because the logic behind these pins is short. The clear drives the
largest tree, with 1.44 ns of slew at its register's output at slow, within
the limit of 2.507 ns. Its register is placed in the east strip level with
partition 3, so the clear reaches partitions 0 and 1 over three buffer
stages, and its worst setup path (+1.324 ns) ends in partition 0's merge
list.

Synthesis also merges the valid flip-flops of the upper and lower merges
(``front_valid`` and ``out_valid``, which both follow ``capture_valid``),
and it drops bits 9 to 0 of the core and link frame registers, which are 0
for both module types. Each frame register therefore has 310 flip-flops.

The fast-command byte follows the scheme of the front-end chips, an 8-bit
command per crossing with a fixed pattern in one nibble and one-hot commands
in the other (*MPA-SSA, design and test of a 65 nm ASIC-based system for
particle tracking at HL-LHC featuring on-chip particle discrimination*,
section II). The codes are in Fast-command byte.

Clocking
--------

Periods
~~~~~~~

The three functional clocks come edge-aligned from one clock chip and are
timed together as related clocks, with no clock groups and no false paths
between them. Their periods are whole multiples of one base of 4.166 ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Base periods
     - Period (ns)
     - Frequency (MHz)
     - Source
   * - ``clk_core``
     - 2
     - 8.332
     - 120.02
     - core-clock pad, east edge
   * - ``clk_link``
     - 3
     - 12.498
     - 80.01
     - link pad, east edge, shared with the serializer
   * - ``clk_fe``
     - 6
     - 24.996
     - 40.01
     - receiver ring, west edge
   * - ``clk_scan``
     -
     - 40.0
     - 25
     - test pad, east edge, shift only

The base is the largest value that keeps all three periods in whole
picoseconds and no longer than 8.333, 12.5 and 25.0 ns. ``clk_link`` is
1.5 x ``clk_core``, so the core period must be an even number of
picoseconds, and 8,332 ps is the largest even value below 8,333 ps. With
periods that are only nearly commensurate the timer would find a pair of
edges that drifts to almost no separation.

Clock relations
~~~~~~~~~~~~~~~

Every ``clk_fe`` edge is also a ``clk_core`` and a ``clk_link`` edge.

- Paths between ``clk_fe`` and ``clk_core`` get one core period (8.332 ns).
  Their edges coincide, so the offset between the two trees goes straight
  into their slack. An early ``clk_fe`` takes it from hold and a late one
  from setup. ``clk_fe`` must therefore arrive at the partitions'
  registers within 0.6 ns of ``clk_core``, earlier or later, counted as
  the mean register arrival of each clock. The layout report judges this
  at slow. The figure rests on the slack of these paths in runs C5 and D1,
  given below.
- Paths from ``clk_core`` to ``clk_link`` get 4.166 ns, from the core edge
  at 8.332 ns to the link edge at 12.498 ns. Only the one-bit
  ``frame_ready`` uses this pair, register to register with the two
  registers side by side.
- The frame bits go from the core frame register to the link frame
  register as a two-cycle path (4.166 + 12.498 = 16.664 ns). Each register
  has 310 flip-flops, since frame bits 9 to 0 are always 0. This is a
  multicycle exception. It is correct because the packer writes the core
  frame register only at the edge that raises ``frame_ready`` and the link
  copies it at the second link edge after that, and an assertion in
  ``concentrator``, checked in every testbench run, shows that the register
  is stable in between.
- There is no functional path from ``clk_link`` to ``clk_core``. The scan
  link from the lockup latch to the next core flip-flop is timed in ``func``
  as well, since the scan data pins stay timed while ``scan_en`` is 0.

Every path between ``clk_fe`` and ``clk_core`` runs from ``clk_fe`` to
``clk_core``. No ``clk_fe`` register takes an input from a ``clk_core``
register, and flat timing finds no path from ``clk_core`` to ``clk_fe`` at
any corner, for setup or for hold. The 156 endpoints from ``clk_fe`` to
``clk_core`` have these worst slacks in ``func`` (flat timing on sign-off's
netlists and parasitics). In run C5 ``clk_fe`` arrives 0.511 ns before
``clk_core`` at the partitions' registers at slow, and in run D1 0.228 ns
after it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, C5 (ns)
     - Setup, D1 (ns)
     - Hold, C5 (ns)
     - Hold, D1 (ns)
   * - slow
     - +0.717
     - +0.439
     - +0.262
     - +0.420
   * - typical
     - +3.664
     - +3.481
     - +0.126
     - +0.270
   * - fast
     - +5.279
     - +5.163
     - +0.041
     - +0.171

The worst setup path in both runs is ``u_config.stream_enable[5]`` to the
enable of the scheduler's clock gate for ``grid_set`` and ``next_block``.
The worst hold path at fast is ``u_config.window[42]`` to
``u_partition_2/u_window_b.stubs_out[47]`` in run C5 and
``u_config.stream_enable[7]`` to ``u_scheduler.dropped[7]`` in run D1.

An earlier ``clk_fe`` is limited by hold at fast, where the trees and their
offset are shorter. Measured as the layout report measures it at slow, on
the same netlists and parasitics, run C5's offset is 0.358 ns at typical
and 0.251 ns at fast. Its +0.041 ns of hold at fast therefore runs out when
the offset at slow reaches about 0.6 ns early. A later ``clk_fe`` is
limited by setup at slow instead. Run D1 has +0.439 ns there with
``clk_fe`` 0.228 ns late, which runs out at about 0.65 ns late. The bound
of 0.6 ns either way lies inside both. A first bound of 0.2 ns late, taken
from run C5 alone, was missed by run D1, whose setup slack showed that the
late side has more room than run C5's extrapolation gave.

The plan's earlier figure of 0.3 ns either way assumed that the flow
controls the offset. It does not: the top's clock trees are built again in
every run, and the offset moved from 0.511 ns early to 0.228 ns late
between runs C5 and D1 with the same clock settings. Delay cells on either
trunk could hold it nearer zero, but every path between the two clocks
meets setup and hold at every corner in both runs, so the specification
bounds the offset and leaves the paths to sign-off and flat timing.

The 4.166 ns pair leaves little room because the two trees share no path
and each gets its own 5% derate. With the launch on a 5.1 ns ``clk_core``
tree and the capture on the ``clk_link`` tree:

.. list-table::
   :header-rows: 1

   * - Term
     - ``clk_link`` 2.7 ns (ns)
     - ``clk_link`` 2.5 ns (ns)
   * - edge separation
     - 4.166
     - 4.166
   * - capture tree, early (x 0.95)
     - +2.565
     - +2.375
   * - launch tree, late (5.1 x 1.05)
     - -5.355
     - -5.355
   * - setup uncertainty of ``clk_link``
     - -0.375
     - -0.375
   * - left for the path
     - 1.001
     - 0.811
   * - clock-to-Q (0.40 x 1.05) and setup (0.33) at slow
     - -0.75
     - -0.75
   * - slack with a short wire
     - 0.25
     - 0.06

The ``clk_link`` tree is therefore built long on purpose, between 2.6 and
2.7 ns, to keep at least about 0.15 ns on this path. Every 0.1 ns that the
``clk_core`` insertion comes in below 5.1 ns gives back 0.105 ns. In run T6
the ``clk_link`` registers arrive between 2.653 and 2.752 ns, over 2.7 ns at
the latest, and the ``clk_core`` registers at 4.0 ns on average, so the
project's flat report gives ``frame_ready`` +1.057 ns at slow.

Clock trees
~~~~~~~~~~~

Targets at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Sinks
     - Insertion
     - Skew
   * - ``clk_core``
     - east edge, mid-height
     - trunk in the east strip, balanced to the four partition pins on their east edges. Inside each partition the flip-flops and the four SRAM ``B_CLK`` pins
     - at most 5.1 ns
     - 0.6 ns in a partition, 0.8 ns over the block
   * - ``clk_fe``
     - west edge, mid-height
     - trunk in the west column, balanced to the four partition pins on their west edges. Inside, the input registers, receivers and four SRAM ``A_CLK`` pins, and the top's ``fe_command`` register
     - at most 5.1 ns, within 0.6 ns of ``clk_core`` at the partitions' registers, earlier or later
     - 0.6 ns in a partition
   * - ``clk_link``
     - east edge, mid-height
     - the serializer only
     - 2.5 to 2.7 ns
     -
   * - ``clk_scan``
     - east edge
     - the three root multiplexers. The ``clk_fe`` multiplexer sits at the west root
     -
     -

The routed top of run T6 has these arrivals at slow (flat timing on
sign-off's netlists and parasitics, the project's layout report). The
``clk_core`` skew over the block and the ``clk_link`` insertion miss their
targets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion (ns)
     - Skew in a partition (ns)
     - Skew over the block (ns)
   * - ``clk_core``
     - 7,737
     - 3.567 to 4.570
     - 0.282 (0.297 with the SRAM pins)
     - 1.003
   * - ``clk_fe``
     - 1,040
     - 2.315 to 3.792
     - 0.117 (0.139 with the SRAM pins)
     - 1.477
   * - ``clk_link``
     - 341
     - 2.653 to 2.752
     -
     - 0.099

The top's trees are balanced through the insertion delays of the partition
views, so the partitions' registers and the top's own see each clock at
about the same time. SRAM clock pins count as sinks in the skew figures.
They may be tapped up to about 0.3 ns before the mean register arrival,
inside the skew window, because this cuts the hold buffering on the SRAM
inputs and also shortens the read path. Clock uncertainty is 3% of the
period for setup (0.25 ns on ``clk_core``, 0.75 ns on ``clk_fe``, 0.375 ns
on ``clk_link``, 1.2 ns on ``clk_scan``) and 50 ps for hold.

The top builds its trees in one run of the tree builder and then adjusts
them:

- The root multiplexers are fixed beside their pins before placement and
  kept from repair, so that each tree starts at its pin. ``clk_scan`` is
  buffered beside its pin by a fixed ``sg13g2_buf_16``, which drives the
  three multiplexers.
- The ``clk_fe`` sinks in the east strip (the decoder, configuration
  registers and their clock gates) are reached by one wire through the
  channel between partitions 1 and 2, driven by an ``sg13g2_inv_16`` beside
  the west root and received by another at the strip's edge. The pair is
  inverters, not buffers, because the tree builder skips any net that
  touches a buffer. Two ``sg13g2_buf_16`` repeaters split the 1.5 mm channel
  wire. The east branch gets its own tree. The channel inverter's input stays
  open while the trees are built and is joined to the root multiplexer
  afterwards, so that the builder does not balance the inverter as a sink.
- The builder's chain of delay buffers ahead of the west column's
  ``clk_fe`` registers (the ``fe_command`` port registers and the reset
  synchronizer) is replaced by a few delay cells, until those registers
  arrive with the east branch's.
- The partitions' ``clk_fe`` pins are driven over chains of
  ``sg13g2_buf_8`` repeaters, at most 350 um apart, from a stem beside the
  root multiplexer, in the west column. The builder's own branch to them lay
  in that 25 um column and brought them 3.7 to 4.1 ns after the root once
  legalized.
- ``clk_link`` is lengthened at its root with delay cells and buffers until
  its registers' mean arrival is 2.6 ns at slow on placement estimates. The
  routed top of run T6 has a mean of 2.690 ns.
- Each partition clock pin is brought to the latest pin of its clock: an
  ``sg13g2_buf_16`` drives the pin, with delay cells ahead of it. A
  ``clk_core`` pin goes later still where that puts the partitions' mean
  register arrival (the pin's arrival and the view's insertion) level with
  the top's own ``clk_core`` registers. The ``clk_fe`` pins are brought to
  the latest ``clk_fe`` pin, or to the ``clk_core`` pins if those are
  later. Every partition is the same block, so equal pin arrivals give
  equal register arrivals.
- Routing moves the partitions' pins apart: in run C2 they arrived within
  0.02 ns of one another on placement wires and 1.33 to 1.75 ns at slow
  once extracted. The first ECO pass therefore measures each partition's
  ``clk_core`` register arrival on the route stage's extraction and puts
  delay cells in front of the early pins' drivers, until each partition
  reaches the top's mean ``clk_core`` register arrival, or the latest
  partition where that is later. Each pin's need is read once, and each
  cell counts by its own delay from input to output: the timer drops the
  wire into the driver once that net is changed, and in run M2 re-timing
  after each cell gave one partition three cells for a need of 0.163 ns
  and put the block's skew at 0.817 ns. ``clk_fe`` is left as built.
- Routing spreads the top's own ``clk_core`` registers too: in run K3 they
  lay at 3.103 to 4.136 ns at slow once extracted, and the block's skew
  read 1.033 ns. The same pass then sets a window from the partitions'
  ``clk_core`` pins on the extraction and the views' earliest and latest
  clock tree paths (1.370 and 1.871 ns at slow in release 1.4): a top register may lie
  from the partitions' latest register less 0.8 ns to their earliest
  register plus 0.8 ns, each bound 0.07 ns inside for the later passes and
  sign-off's own extraction. A top register outside it moves with its
  group: a delay cell in front of the highest tree cell above it whose
  registers can all take the delay, or, when late, the highest tree cell
  whose registers can all move earlier goes ahead of the buffer that feeds
  it. A tree cell that drives a partition pin is left alone.
- In ``shift`` the link registers would shift about 1 ns ahead of the
  others, since their tree is short. Delay cells in front of the link
  multiplexer's ``clk_scan`` input, which ``func`` does not use, bring
  ``clk_scan`` to the link registers as late as to the top's ``clk_core``
  registers.
- No register stage of the merge is clocked late. Until run C2 the upper
  and lower merges read the partitions' lists in place through the
  ranking and two compare levels, which needed the partitions' registers
  early and the first merge stage late (an ``sg13g2_dlygate4sd2_1`` in
  front of its clock gate): that useful skew put the block's ``clk_core``
  skew at 1.347 ns. The merge now registers the lists at its inputs.

Inside the partition, a ``sg13g2_buf_2`` stands between the ``clk_fe``
pin and its tree. Release 1.4's clock gates put most of the partition's
``clk_core`` registers a gate and a buffer level deeper, and with both pins
ideal its ``clk_fe`` registers came 0.785 ns ahead of its ``clk_core``
registers once routed (run K3), against 0.34 to 0.40 ns in release 1.3.
The tree stage adds buffers there until the offset is 0.45 ns or less at
slow; one ``buf_2`` brought it to 0.332 ns at the tree stage and 0.413 ns
routed (run L1). Every ``clk_fe`` sink lies below the pin, so only the
paths between the two clocks move, and their ``clk_fe`` to ``clk_core``
paths have a full core period. The views carry the longer ``clk_fe``
insertion to the top.

Each partition output is buffered by an ``sg13g2_buf_8`` fixed on a row
beside its pin, since the partitions' own port buffers are small. Repair is
kept off these buffers, and off their nets from the pins until the clock
tree stage, after which the routing stage puts its antenna diodes on them.

Shift mode
~~~~~~~~~~

The design has two modes, ``func`` and ``shift``. In ``shift``
``scan_mode`` is 1 and every root multiplexer passes ``clk_scan``, so all
three trees carry one 40 ns clock. The shallow ``clk_link`` tree and the
deep ``clk_core`` and ``clk_fe`` trees then clock one another's flip-flops.
A link flip-flop launching into a core flip-flop would miss hold by about
2.5 ns at slow (2.6 x 0.95 + 0.42 - 5.1 x 1.05 - 0.05), which is why the
chains are arranged as in Scan. ``shift`` times only the chains. The
functional paths are held off by case analysis on ``scan_en`` and
``scan_mode``.

Resets
------

Each reset pin (``rst_core_n``, ``rst_fe_n``, ``rst_link_n``) is
synchronized once, in the top, by a two-stage ``reset_sync`` on its own
clock. Assertion and release both reach the domain on a clock edge, and no
register is cleared asynchronously by a pin. The synchronized resets go to
the partitions as ordinary timed nets, so all four partitions enter and
leave reset in the same cycle.

The synchronized reset drives the clear input (``RESET_B``) of the
domain's flip-flops. It changes only just after an edge of its own clock,
so the clear is timed as a synchronous path by recovery and removal checks
(run T6 sign-off: recovery +1.678 ns at slow, removal +0.340 ns at fast).
The core frame register has no reset. An asynchronous clear between
``frame_ready`` and the copy would let the link send a frame of zeros or a
mixture of two frames. What each reset does alone, and what the other
domains see, is specified in Resets and Where requests meet. In
``scan_mode`` the synchronizers are bypassed so that the reset pins stay
controllable.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate takes its test
enable from ``scan_en``. A chain never mixes clock trees, except where one
top chain passes the ``clk_link`` flip-flops through a lockup latch, as
described below. The chains are stitched by location and never end on the
first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - ``clk_fe``
     - ``clk_core``
   * - each partition
     - 5 (``PARTITION_CHAINS``)
     - 1
     - 4
   * - top
     - 5 (``TOP_CHAINS``)
     - 1
     - 4, one of them through the ``clk_link`` flip-flops

The numbering of the 25 top-level chains is in Top-level ports. Partition
chains begin and end on partition pins that connect straight to top-level
scan ports, so no chain link runs between a partition flip-flop and a top
flip-flop.

The ``clk_link`` flip-flops sit inside a top ``clk_core`` chain so that no
chain begins or ends on the shallow tree. Where the chain leaves the link
flip-flops it passes a lockup latch (``sg13g2_dllrq_1``) clocked by the
link tree. It passes the data on half a ``clk_scan`` period (20 ns) after
the link edge, which covers the 2.5 ns and leaves about 17 ns for setup.
Where the chain enters them no latch is needed, because the later core tree
launches and the earlier link tree captures.

Floorplan
---------

Partition
~~~~~~~~~

The partition core has two SRAM rows along its north and south edges with
the logic band between them. The north SRAMs are placed R0 and the south
SRAMs MX, so all SRAM pins (Metal2, on one long edge of the macro) face the
band. Stream a uses the west column (``lo`` north, ``hi`` south) and stream
b the east column. The streams and ``clk_fe`` enter the band from the west.
The list, ``clk_core``, the scheduler ports, the configuration and the scan
pins leave it to the east.

::

   +-------------------------------------------------+
   | [a.lo  R0, pins down]     [b.lo  R0, pins down] |
   |                                                 |
   |-> receive a, b   read   window   sort   merge ->|
   |                                                 |
   | [a.hi  MX, pins up]       [b.hi  MX, pins up]   |
   +-------------------------------------------------+
     west: fe_word_a, fe_word_b,          east: list_, burst_,
     clk_fe, rst_fe_n                     done_, cfg_, clk_core

Utilization is the area of the standard cells (logic, scan, tree, repair
and hold buffers, spare cells, without fill) plus the SRAMs, over the
partition core. This is the quantity that sign-off reports as ``utilisation_pct``, measured
on the final routed partition. It must be 52% within 0.5 points, which is
how the layout report judges it.

The sizes follow from the SRAMs and an estimate of the cell area:

- One SRAM is 685.49 x 219.77 um = 150,650 um², and four are 602,600 um².
- Cell area is an estimate until the first synthesis replaces it. About
  1,700 scan flip-flops at 63.5 um² (108,000 um²) and 14,300 other cells at an
  average of about 11 um² (157,000 um²) give 265,000 um² after synthesis.
  The tree, repair and hold buffers add 15 to 20%, about 310,000 um² in
  all.
- Core area for 52%: (602,600 + 310,000) / 0.52 = 1,755,000 um².
- Core width: two SRAMs side by side take 2 x 685.49 = 1,370.98 um. A plain
  channel between them may be at most 45 um wide. With a 15 um strip of rows
  between each SRAM and the west or east core edge, the width is 1,440 um
  and the channel is 1,440 - 30 - 1,370.98 = 39.02 um. The SRAMs must not
  move outwards, since the channel would then pass 45 um.
- Core height: 1,755,000 / 1,440 = 1,219 um, about 1,220 um (323 rows of
  3.78 um). The logic band between the SRAM rows is then 1,220 - 2 x
  219.77 = 780 um high.

The height is set again from each synthesis as (602,600 + 1.175 x
synthesized cell area) / (0.52 x core width), and the outline is fixed at
RTL freeze. At the placement of run P3 the synthesized cells are 162,500 um²
and the tie cells that placement adds 22,400 um², so (602,600 + 1.175 x
184,900) / (0.52 x 1,411.20) gives a core of 1,411.20 x 1,118.88 um (296
rows). The partition's logic is smaller than the estimate above, so the core
is lower than the first estimate. The core is exactly two SRAMs and a
40.22 um channel wide, so the SRAMs stand flush with the core's west and
east edges. The density in the logic band is low (about 310,000 um² in
1,100,000 um²), which leaves room for the wide merge wiring.

Top
~~~

::

      west                                                     east
   +--+---------------------------------------------+------------------+
   |  | P0  u_partition_0                           | capture P0       |
   |  +---------------------------------------------+------------------+
   |w | P1  u_partition_1                           | capture P1,      |
   |e |                                             | merge P0 and P1  |
   |s +---------------------------------------------+ last merge,      | <- clk_core, clk_link
   |t |                                             | packer,          | -> link_word, link_strobe
   |  | P2  u_partition_2                           | serializer       |
   |c |                                             | capture P2,      |
   |o |                                             | merge P2 and P3  |
   |l +---------------------------------------------+------------------+
   |  | P3  u_partition_3                           | capture P3       |
   +--+---------------------------------------------+------------------+
    ^ fe_word_0..7 level with each partition, fe_command, clk_fe and rst_fe_n at mid-height

The four partitions are stacked north to south on the west side with plain
channels of at most 45 um between them. The channels carry only wires, of
which the widest use is about a dozen east-west nets at mid-height
(``fe_command`` after capture, the ``clk_fe`` branch to the top's
``clk_fe`` logic, the ``rst_fe_n`` synchronizer output).

West column. A column of top rows about 25 um wide runs along the west edge
of the die. It holds the ``clk_fe`` trunk, the ``fe_command`` capture
register, the port buffer and antenna diode of each of the 512
``fe_word`` nets, each pin level with its partition pin, and 14 spare
groups. Its width is set by the cells and not by their area. The widest
cell is the spare flip-flop (``sg13g2_sdfrbpq_1``, 16.8 um wide), which
leaves about 5 um of its 22 um row. That is room for a port buffer with its
diode (under 4 um) but not for a ``clk_fe`` stem repeater
(``sg13g2_buf_8``, 6.24 um). The groups are placed before global placement
and are FIRM, so the placer puts no cell over them, and the stem repeaters
share no row with a spare flip-flop. A trunk buffer (``sg13g2_buf_16``,
12 um) and a port pair still fit side by side. The 520 port pairs take
about 7,500 um² and the spare groups about 3,400 um² of the column's
125,000 um².

East strip. The top's logic is a strip along the east side. The first merges
sit beside the inner partitions (P0 and P1 beside P1, P2 and P3 beside P2),
and the last merge, the packer and the serializer at mid-height beside the
east pins. No stretch of the strip then carries a list in both directions.
The plan sized the strip at 300 um from the vertical tracks in the busiest
cut, just north or south of mid-height:

.. list-table::
   :header-rows: 1

   * - Nets crossing the cut
     - Count
   * - merged list of two partitions (16 entries, count, flags, valid)
     - 345
   * - scheduler and configuration nets of the two partitions beyond the cut (2 x 34 of their own, 10 shared)
     - 78
   * - ``clk_core`` trunk, resets, ``scan_en``, spare
     - about 10
   * - total
     - about 430

Vertical routing in the strip uses Metal2 and Metal4 (0.48 um pitch).
Counting half of Metal2 as free of the cells' own wiring and 90% of Metal4
as free of straps and vias gives (0.5 + 0.9) / 0.48 = 2.9 usable tracks per
micron, 875 tracks at 300 um. That count holds for the lists, but the plan
took the top's own logic to be 14,000 cells. The first synthesis gave
29,500 cells and the reworked merge 25,000 cells (437,000 um² after
placement), whose own wiring is several times the lists'. At 300 um global
routing overflowed by about 2,000 to 3,000 (runs T1 and those before T2).
The strip is therefore 389.76 um (812 sites), the narrowest of four widths
tried in run T2 with no overflow. Metal2 and Metal4 are then 37% and 41%
used.

Die. The core is 24.96 + 1,431.36 + 389.76 um wide (west column, partition,
strip) and 4 x 1,141.56 + 3 x 22.68 um high (partitions and channels), with
10.08 um and 11.34 um margins at the die edge. The die is 1,866 x 4,657 um,
2.5 times as high as wide. Three to one would need taller partitions than
52% utilization gives, since their width is fixed by the SRAM rows. The
outline is set at RTL freeze from the measured areas.

Power
-----

Sign-off measures power at the typical corner (1.20 V, 25 C, typical
parasitics) over the workload run of the testbench, 3,600 crossings in
90,485 ns at 24 stubs per crossing, with the activity of every pin taken
from that run on the final netlist. The block's figure counts each
partition at the partition's own figure. The goals are at most 16.0 mW for
``stream_partition`` and at most 80.0 mW for ``concentrator``, about a
tenth under release 1.3.

Release 1.3 (run H1) took 17.06 mW in each partition and 89.09 mW for the
block. Run I1 broke that down by kind of cell:

.. list-table:: Power of release 1.3 by kind of cell (run I1, from run H1)
   :header-rows: 1

   * - Kind
     - ``stream_partition`` (mW)
     - ``concentrator``, own cells (mW)
   * - SRAMs
     - 7.92
     -
   * - clock trees and clock gates
     - 4.70
     - 12.76
   * - flip-flops and latches
     - 3.23
     - 6.85
   * - logic
     - 0.53
     - 0.59
   * - repair, port and hold buffers
     - 0.68
     - 0.66
   * - total
     - 17.06
     - 20.86, and 68.22 for the four partitions

Every SRAM access is one that the function uses, one write and one read
per crossing, so the SRAMs' figure can only fall with fewer accesses. The
trees were built of ``sg13g2_buf_16`` at every level. At the top, the
merge's 1,236 input registers loaded in every cycle with no clock gate
(5.16 mW, and their leaf buffers on top), though the lists change once a
block.

Note that sign-off's SRAM figure is low. Its timer weighs each access
energy of the macro's Liberty by the product of the enable pins'
probabilities, and ``A_MEN`` with ``A_WEN``, and ``B_MEN`` with ``B_REN``,
are one net each, so it counts about 94% of the writes and 31% of the
reads. From the counted accesses and the Liberty's energies (42.3 pJ a
write, 36.0 pJ a read at typical) the four SRAMs take about 11.95 mW, not
7.92 mW. That is an estimate from the typical Liberty, and the goals are
judged on sign-off's figure.

The changes of release 1.4, each at its cause:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Saving expected at the tree stage
   * - partition trees with a ``buf_8`` root and trunk, ``buf_4`` leaves, buffers 200 um apart, ``buf_16`` only at the SRAM clock pins (run J1, H6)
     - trees of ``buf_16`` at every level
     - 1.2 mW a partition against a ``buf_16`` root on release 1.4's placement, 2.1 mW against release 1.3's trees
   * - top trees of ``buf_8`` at root, trunk, leaves and delay buffers (run J1, T3)
     - trees of ``buf_16`` at every level
     - 4.6 mW at the top
   * - the merge's input registers load on their partition's ``list_valid``, behind four clock gates
     - 1,236 registers loaded every cycle
     - about 5 mW at the top, with their leaf buffers
   * - the reader's read-data registers load in the cycle after a read
     - 102 registers loaded every cycle
     - about 0.5 mW a partition
   * - the scheduler's sampled counts load when a count moves
     - 56 registers loaded every cycle
     - 0.2 mW at the top
   * - a stream's SRAMs are read only when the burst's mask holds it
     - reads of streams whose data is cleared
     - none in the workload, where every stream is in every mask

On release 1.3's RTL the top's trees kept their ``buf_16`` cells, since
smaller trunk and leaf buffers spread the top's registers' clock arrivals
0.07 ns wider (run J1, T1 and T2) and the top's registers set most of the
block's 0.8 ns of ``clk_core`` skew. On release 1.4's RTL, with the
merge's input registers behind their own gates, ``buf_8`` throughout spread
them 0.636 ns against 0.672 ns with ``buf_16`` (run J1, T3), so the top's
trees are ``buf_8`` in this release. The tree builder takes its root
buffer for every delay buffer and for the first buffer below each clock
gate, whatever its buffer list holds, so the root's size sets most of the
tree's power.

Results. In run K2, the first release build with ``buf_8`` trees at both
levels, sign-off gave 14.052 mW for ``stream_partition`` and 63.746 mW for
the block. The top's ``buf_8`` trees missed the block's ``clk_core`` skew
and the ``clk_link`` insertion once routed, so release 1.4 keeps release
1.3's ``buf_16`` trees at the top. In run N1, the release run,
``stream_partition`` takes 14.081 mW against the goal of 16.0 mW, and
the block 65.379 mW against 80.0 mW (run L2, release 1.4's first release
run: 14.081 and 65.352 mW; run K3: 14.086 and 65.849 mW). The
SRAM figure stays sign-off's, which counts their accesses low as noted
above. By kind of cell, from the same files as run I1's table
(``runs/l2_power_breakdown_*.txt``, written by
``scripts/power_breakdown.py``):

.. list-table:: Power of release 1.4 by kind of cell (run L2), against release 1.3 (run I1)
   :header-rows: 1

   * - Kind
     - ``stream_partition`` (mW)
     - ``concentrator``, own cells (mW)
   * - SRAMs
     - 7.83 (7.92)
     -
   * - clock trees and clock gates
     - 2.10 (4.70)
     - 5.95 (12.76)
   * - flip-flops and latches
     - 2.93 (3.23)
     - 1.85 (6.85)
   * - logic
     - 0.53 (0.53)
     - 0.57 (0.59)
   * - repair, port and hold buffers
     - 0.69 (0.68)
     - 0.66 (0.66)
   * - total
     - 14.08 (17.06)
     - 9.03 (20.86), and 56.33 (68.22) for the four partitions

The partition's trees fell by 2.6 mW and its flip-flops by 0.3 mW. At
the top the trees fell by 6.8 mW: the leaf buffers from 4.65 to 0.79 mW
and the other ``clkbuf`` cells from 5.25 to 2.05 mW, since the merge's
input registers and the branches below their gates now stop between
lists; the top's flip-flops fell by 5.0 mW. 4,581 of the top's 4,654
registers and 1,228 of the partition's 1,417 sit behind a clock gate. The
SRAMs' figure moved by 0.1 mW, since every access was already one that
the function uses.

Power grid and IR drop
----------------------

Partitions route on Metal1 to Metal5. Their grid is Metal1 rails, Metal5
straps, which also cross the SRAM supply pins on Metal4, and TopMetal1
straps, which are the partition's supply pins. The top routes signals on
Metal1 to TopMetal1. Chip power arrives on TopMetal2 straps, which drop
onto the partitions' TopMetal1 pins and onto the grid of the west column
and the east strip.

The static drop of 3% per rail is shared between the levels because their
drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 1.20 V (typical corner)
   * - ``stream_partition``, from its TopMetal1 pins
     - 2.0%
     - 24 mV
   * - ``concentrator``, from its TopMetal2 straps to the partition pins
     - 1.0%
     - 12 mV

The top's share is the smaller one because its path is short and runs on
the two thick top metals. The partition's share covers the Metal1 rails
and the SRAM supply pins, where the current is drawn.

Spare cells
-----------

From release 1.2 both levels carry groups of spare cells, so that a later
functional fix can be made in metal only, on the base layers of release
1.2. A fix is sized at about ten gates and two flip-flops, and it must find
them within 200 um of any standard cell of either level.

Every group at both levels holds the same cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area each (um²)
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 63.50
     - the design's register type, a scan flip-flop with active-low reset
   * - ``sg13g2_nand2_1``
     - 2
     - 7.26
     - the basic gate of a small fix
   * - ``sg13g2_nor2_1``
     - 2
     - 7.26
     - the basic gate of a small fix
   * - ``sg13g2_a21oi_1``
     - 1
     - 9.07
     - an AND into an OR in one stage, such as a new term in an enable
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.07
     - an OR into an AND in one stage
   * - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - a compare or parity bit in one cell instead of four
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - a select, or a register that holds its value
   * - ``sg13g2_inv_1``
     - 2
     - 5.44
     - a polarity change
   * - ``sg13g2_buf_2``
     - 1
     - 9.07
     - a longer wire or a larger load
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - 7.26
     - the group's own tie-off
   * - group
     - 15
     - 241.3 in all
     - 11 gates, 2 flip-flops, 2 tie cells

The instances are named ``spare_<group>_<role>`` (for example
``spare_12_flop_0``, ``spare_12_nand_1``, ``spare_12_tie_lo``), and the tie
nets ``spare_<group>_lo`` and ``spare_<group>_hi``. Every input of a group
is on its ``tielo`` net, except the flip-flops' ``RESET_B``, which is on its
``tiehi`` net so that the reset stays inactive. ``D``, ``SCD``, ``SCE`` and
``CLK`` of the flip-flops are therefore held low. Outputs are left open,
each under a routing obstruction that keeps its access free (see Access
below).
The spare flip-flops are in no scan chain and on no clock tree. The scan
stitcher and the chain check in the floorplan check skip every instance
named ``spare_*``, and the chain check prints how many spare flip-flops it
left out. OpenSTA's ``check_setup`` in the flow lists the two ``CLK``
pins of every group as unclocked register pins (44 in the partition, 124
in the top), which is expected. Sign-off takes the tie cells' outputs as
constants, so its structure and constrained checks need no entry for the
spares. A spare flip-flop whose ``CLK`` is left open fails both (run D1's
first partition, where the flow left ``CLK`` unconnected: 44 undriven pins
and 44 register clock pins without a clock).

One kind of group is used everywhere, so the 200 um reach can be checked
against group centres alone. Smaller groups of different kinds would need
more of them within reach, and how far a fix has to go would then depend
on which cells it needs.

Pattern. The groups are put down in the placement stage, after the tie
cells are split and before global placement. The flow finds the
standard-cell areas from the rows (rows with the same x extent form one
area): the partition's logic band between its SRAM rows, and the top's
east strip and west column. In each area it lays the groups on a regular
lattice, in rows of groups, with odd rows offset by half a pitch where that
needs fewer groups. It takes the lattice with the fewest groups that brings
every row position within 180 um (Manhattan) of a group centre. The other
20 um of the 200 um are left for moving each group to the nearest free
sites. A group takes two adjacent rows, at most 36 um wide, with the
flip-flops and one NAND gate on one row and the other cells on the next. In
the top's west column, which is narrower than a group, it takes four rows.
The groups are FIRM, so the placer never moves them. Repair is kept off
them by ``dont_touch`` on the gates, the tie cells and the spare nets. The
flip-flops are left without ``dont_touch``, because the tree builder stops
on a flip-flop marked so (ODB-0370). Their supplies are connected with the
rest of the level.

Access. From release 1.4 every spare output keeps a Metal2 access that the
router leaves free. In release 1.2 the outputs were open and the router ran
Metal2 over most of them in busy logic, so release 1.3's change had to
route held nets again where another net's Metal2 covered a spare output
that it took (run E2). The placement stage therefore puts a
routing obstruction (``dbObstruction``) on Metal2 over each output of a
gate or flip-flop, 13 in a group, as it creates the group. The tie cells'
outputs drive the group's tie nets and get none. An obstruction was chosen
because it adds no cell area and no site, and a fix can remove it exactly
where it takes an output.

The obstruction lies on the Metal2 track that crosses the tallest Metal1
shape of the output. It is 0.20 um wide, the Metal2 wire width and the
width of the ``Via1_XY`` pad, and as long as that shape, but at least
0.72 um, the length at which a wire of that width meets the Metal2
minimum area of 0.144 um². It stays inside the cell's outline. A via from
the pin and a short Metal2 wire therefore fit on every output, and on a
tall output shape the wire crosses several Metal3 tracks. Metal3 is
left open, because the outputs that release 1.3 could not reach were
covered on Metal2 (run E2), and an obstruction on Metal3 would cut a
horizontal track through every spare. The global router takes the obstructions out of the Metal2
capacity of their gcells, and the detailed router keeps every wire a
Metal2 spacing (0.21 um) away from them. A narrow obstruction also leaves
the pins beside it reachable: the detailed router's pin-access step, run on
release 1.2.1's placed partition with the obstructions added, found an
access point on each of the 1,071 connected pins of the spares and of the
cells within 1 um of them.

The spares are FIRM and are neither moved nor mirrored after placement, so
the obstructions made in the placement stage stay over their pins through
routing and the ECO stages. A metal fix must remove the obstruction over
each output that it takes before it routes, and leave the others in place
for the next fix.

Targets. Every standard cell of a level, that is every core cell but fill,
decap and tap cells, must lie within 200 um (Manhattan, cell centre to
group centre) of a group. The channels between the partitions and the
partition's channel between its SRAMs hold no rows and no cells (the
layout report counts 0 cells in each in runs C4 and C5), so every standard
cell stands in one of the areas that the lattice covers. The spares must be
1% to 4% of the level's standard-cell area, the spares included in that
area. Every spare output of a gate or flip-flop must have a free access:
an obstruction on Metal2 over one of its Metal1 shapes, at least a wire
wide and of the minimum area, with no Metal2 wire, via pad, patch or
special wire of another net within 0.21 um of it. That is 286 outputs in
the partition (22 groups) and 806 in the top (62 groups).

The partition's outline does not change. Its core is still sized from the
synthesized area by the formula in Floorplan, which leaves the spares out,
so the outline is that of release 1.1 and the spares are counted in the
utilization on it.

A trial of both levels gave the figures below. They are placement-stage
figures, and the release figures are in the release run's record. The
distance is the flow's own, from sampled row positions to the nearest
group centre.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Lattice
     - Spare area (um²)
     - Farthest row position from a group centre (um)
   * - ``stream_partition``
     - 22
     - 5 x 4, staggered
     - 5,309
     - 172.8
   * - ``concentrator``
     - 62
     - 14 in the west column (four rows per group) and 48 in the east strip, staggered
     - 14,962
     - 185.8

In the partition the trial's 5,309 um² add 0.34 points of utilization on
the 1,411.20 x 1,118.88 um core. With run C5's 51.99% without spares and
0.07 points for the 190 ``sg13g2_antennanp`` in front of the SRAM inputs,
the final partition's budget is 51.99 + 0.34 + 0.07 = 52.39% before any
change in hold buffering, which leaves about 1,700 um² below 52.5%.

The shares are taken against each level's final standard-cell area of run
C4 (release 1.1), not against the floorplan estimate. The spares are
5,309 / (218,329 + 5,309) = 2.4% of the partition and 14,962 / (668,634 +
14,962) = 2.2% of the top. Measured over every standard cell, as the
layout report measures it, the spare script on run C5's top database put
the farthest standard cell 188.0 um from a group centre.

Layers. A metal-only change may use only the routing layers of its level
and their vias. Activ, GatPoly, the implants and Cont are base layers and
never change.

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
     - TopMetal2, the chip grid

A later fix therefore repairs antennas by layer changes and jumpers only,
never with a diode, since ``sg13g2_antennanp`` is drawn in Activ and the
implants. Its sign-off compares the base layers with the database of
release 1.2 in sign-off's frozen check (``keep = ["base_layers"]``).

Fixes. One group covers a fix that needs no more of each kind of cell than
the table lists, for example a new enable term with a compare bit and a
select. A fix that needs more of one function takes a second group. A fix
of ten gates with three XOR or three multiplexer functions is one, and so
is a fix with two new flip-flops with an enable, because each needs a
multiplexer to hold its value and the group has no clock gate. The second
group can be about 330 um away in the partition and about 510 um at the
ends of the west column. Drive a leg that long through the group's
``sg13g2_buf_2``, because a spare gate of size 1 is slow into the load of
such a wire.

A spare flip-flop that a fix takes into use is connected like its
neighbours:

- ``CLK`` to a leaf net of the clock tree that clocks its neighbours, after
  the same clock gate.
- ``RESET_B`` to the domain's synchronized reset, so that it is not unknown
  after reset.
- ``SCE`` to ``scan_en``, and ``SCD`` into the nearest link of a chain on
  its own tree. In a partition fix that chain gains one flip-flop in every
  copy of the partition, and the scan shift simulation must follow.

The group has no delay cell. Its ``sg13g2_buf_2`` and both inverters give
about 0.2 ns at fast, so a hold shortfall above about 0.2 ns at fast on a
new flip-flop cannot be closed with the group's own cells.

Metal-only change of release 1.3
--------------------------------

Release 1.3 sends the idle code on the link (see Link in the interface)
with the same masks as release 1.2.1 below Metal1 and for TopMetal2. The
change is made on the top's spare cells. The partition is not changed.

Base. The change starts from release 1.2.1, whose final databases and GDS
are those of release 1.2 byte for byte, and which two builds from empty
folders repeated byte for byte in every stage output. In release 1.3,
``make signoff`` built the base from its commit (``git archive`` into
``build/base``, that commit's own Makefile, four threads for the partition
and twelve for the top) and stopped unless the four sha256 of the final
databases and GDS equalled those in the release notes. The partition's
files were then copied from the base. From release 1.4 the tree holds this
change in its RTL and ``make signoff`` builds both levels from it; the
metal-only path stays for the next metal fix as ``make signoff
REVISION=metal BASE_COMMIT=... BASE_RELEASE=...``, and ``make release-1.3``
rebuilds release 1.3's own layout from commit 1a4e961 with that commit's
Makefile and checks its final databases and GDS against the sha256 of run
H1 in the release notes.

Logic. The serializer's next word is word 0 of the copied frame in the
cycle after the copy, the word that ``word_index`` selects while a frame is
sent, and otherwise the idle code, where it was 0 before. For the ten bits
that are 1 in the code (19, 17, 14, 12, 11, 9, 6, 4, 3 and 1), the next
state of ``link_word`` is therefore the old next state OR ``idle``, with
``idle`` = NOT (``frame_loaded`` OR ``sending``). This holds in every state,
so sign-off's equivalence check can prove it register by register. The
output registers and their reset are not touched: while the reset of
``clk_link`` is asserted the pins are 0, and at the first edge after it
``frame_loaded`` and ``sending`` are 0, so the registers load the code.

Gates. One spare NOR2 makes ``idle`` from the outputs of ``frame_loaded``
and ``sending``, and the same group's ``sg13g2_buf_2`` drives it to the
other groups used. Each of the ten bits takes a spare ``sg13g2_mux2_1``
(select ``idle``, ``A1`` on the group's tie-high net, ``A0`` the old next
state) or a NOR2 and an inverter. An ``a21oi``, ``o21ai``, ``nand2`` or
``xor2`` serves as NOR or inverter with its spare input on the group's own
tie net. No cell is added, removed, resized, moved or turned, and the fill
is unchanged. The stage takes spares by query of the base, nearest to each
register first.

Routing. The changed nets are routed by an incremental global route, then
a detailed route in which every other net is held as special wiring, since
the detailed router otherwise moves neighbours of the change (ten nets,
three of them clock nets, in a trial without that hold). After the route,
every net's wiring is compared with the base, and the stage stops on any
other net that changed. Three cases let the stage route a few held signal
nets again with the change, and it reports each one:

- A spare output in a group within 200 um of a link register is covered by
  another net's Metal2, so that no via can reach it. The spare outputs were
  left open in release 1.2, and the router ran wires over them. The
  stage takes such an output when at most two signal nets cover it, and
  routes those nets again.
- A changed net cannot be routed clean beside a held wire (one Metal2
  spacing marker at a flip-flop's ``D`` pin in a trial).
- A changed net breaks the antenna rule. It is given the inputs of two
  free spare gates in the group nearest the gate concerned, since a diode
  would change the base layers, and the detailed router can run only once
  in a session (DRT-0053).

The last two are found in probe runs of the stage, each a session of its
own, before the run that writes the layout. A clock net is never routed
again: a marker against one leaves the spares on the changed net beside it
out of the next probe's choice. After the route, the stage times the base
and the result in ``func`` and ``shift`` at slow and fast and stops on a
negative slack or on more slew, capacitance or fanout violators than the
base has.

Sign-off. The top's frozen check starts from the base's database and keeps
the base layers, the clock tree, pins, pin order, outline and ports, and
the layers ``TopVia2`` and ``TopMetal2``. Sign-off reads ``layers`` as the
layers that must not change, so the Metal1 to TopMetal1 layers that the
change may use are left out of that list. The partition has no frozen
check: its files are copies of the base's, whose sha256 the build checks,
and sign-off stops a frozen check whose start is the final layout itself.
The
equivalence check compares the final netlist with the netlist synthesized
from the changed RTL, and the RTL check compares it with the changed RTL.

Timing budgets
--------------

These budgets shaped the design. Figures are at the slow corner (1.08 V,
125 °C) with 5% derate unless a fast figure is given, and the cell figures
are read from the PDK's Liberty files at moderate slews.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Design answer
   * - SRAM ``B_CLK`` to ``B_DOUT`` to register
     - 6.62 x 1.05 = 6.95 ns access, + 0.33 ns setup + 0.25 ns uncertainty = 7.53 ns of 8.332 ns, leaving 0.80 ns for the ``B_DOUT`` wire and the local clock offset
     - no logic after ``B_DOUT``, capture register at the SRAM pins
   * - running-merge loop
     - 8.332 - 0.25 - 0.42 clock-to-Q - 0.33 setup = 7.33 ns, or 6.98 ns of logic before derate
     - one-level rank merge on 4-bit keys, ``LIST_DEPTH`` sized
   * - ``clk_core`` to ``clk_link``
     - 4.166 ns less 2.79 ns of derated tree offset and 0.375 ns uncertainty = 1.0 ns, 0.25 ns after clock-to-Q and setup
     - only ``frame_ready`` single-cycle, frame bits on a two-cycle path with an assertion
   * - SRAM input hold
     - about 1.0 ns at slow and 0.4 ns at fast on ``A_DIN`` and ``A_ADDR``
     - SRAM clock pins tapped up to 0.3 ns early, one delay cell at each SRAM input
   * - west inputs
     - 24.996 - 11.0 - 0.75 = 13.25 ns for setup, 1.0 - 0.05 = 0.95 ns for hold, from the mean register arrival
     - input register at the partition's west edge with the ``clk_fe`` pin beside it, port buffers and diodes in the west column
   * - east outputs
     - 12.498 - 6.0 - 0.375 = 6.12 ns for setup, 0.5 + 0.05 = 0.55 ns minimum delay for hold, from the mean register arrival
     - output register beside the east pins, delay cells on the 21 outputs

SRAM read path. The access time depends on the clock slew and the load, from
6.56 to 6.69 ns over the usual range. The 0.80 ns left must cover the wire
from ``B_DOUT`` to the register and the difference between the ``B_CLK``
and register clock arrivals, so the capture register is placed at the pins
and no gate is added.

Running merge. The merge of a sorted batch into the list closes on itself
every core cycle and cannot be pipelined, because each crossing's batch
merges into the previous result. Ties keep the older entry, and every list
entry comes from an earlier crossing than the batch, so only the absolute
bend (0 to 8, four bits) is compared. Each list entry and each new stub
computes its output position from these comparisons, and each output slot
is a one-hot select. If the loop does not close at 16 entries,
``LIST_DEPTH`` is reduced, down to 10 at the least.

SRAM input hold. The hold requirement of ``A_DIN`` is 0.88 to 1.09 ns at
slow and 0.31 to 0.42 ns at fast, against a clock-to-Q of about 0.4 and
0.17 ns. A delay cell (``sg13g2_dlygate4sd3_1``, about 0.6 ns at slow and
0.27 ns at fast) at each SRAM input closes both corners once the SRAM clock
is tapped early. A partition has about 190 such pins (146 on the A ports,
44 on the B ports), which take about 3,100 um², a tenth of its hold-buffer
budget (10% of about 310,000 um² of cells). The SRAM pins and the shift
paths are designed for hold and are not left to repair.

East outputs. At fast a register and an output buffer give about 0.25 ns,
so each output gets one or two delay cells to reach 0.55 ns. At slow the
added 1.2 ns still leaves more than 4 ns of the setup budget.

Latency and throughput
----------------------

The latency of every block, counted as in Latency on the *Interface* page,
is 31.5 core cycles against the limit of 40. The 8.5 cycles left (70.8 ns)
are kept for repeater stages on the long wires between the partitions and
the east strip, which the layout may still need.

Throughput is set by the link. A frame is 320 bits, or 16 words, and one
word leaves per ``clk_link`` cycle, so a frame takes 16 x 1.5 = 24 core
cycles. A block is 8 crossings of 3 core cycles, also 24 core cycles. The
link is therefore exactly full, and no burst may start early or late, which
is why bursts are issued only on the slot grid. At the input, 8 streams of
3 stubs give 24 stubs per crossing.

The frame holds a 16-bit header and 16 records of 18 bits (2S, 304 bits)
or 14 records of 21 bits (PS, 310 bits).

Sizing parameter
----------------

``LIST_DEPTH`` is the depth of each partition's running list, a constant of
``concentrator_pkg`` between 10 and 16, 16 in both designs. It is never
overridden at an instance. Throughput and latency do not depend on it. A
smaller depth shortens the merge loop but raises the truncation loss when
the stubs of a block bunch in one partition, since one partition can then
drop stubs that the frame had room for. The loss of a limited selection
grows with occupancy (*A front-end chip development for the sLHC CMS
Silicon Strip Tracker*, section 3.2), which is why the run ``bunched``
checks the flags and frames at the chosen depth.

Verification
------------

The self-checking testbench ``concentrator_tb`` drives the eight streams and
the fast-command byte at the periods above, compares every frame bit for bit
with the reference model, and checks in every run that every frame sent whole
has a latency of 31.5 core cycles and that the core frame register is stable
from the ``frame_ready`` edge to the copy edge. Every word outside a frame is
checked too. Both pins must be 0 while the link's reset is asserted, and
from the first ``clk_link`` edge after that reset ends every word outside a
frame must be the idle code with ``link_strobe`` low. Each run prints its
progress and ends with BENCH PASS or BENCH FAIL. The workload run prints the
lines ``FIGURE frame_cycles``, ``FIGURE stubs_per_crossing``, ``FIGURE
latency_cycles`` and ``FIGURE latency_spread_cycles`` with their values,
which sign-off holds to 24, at least 24, at most 40 and 0.

Testbench runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Shows
   * - ``workload``
     - sustained traffic over more than 1,024 crossings, random stream skews up to 7 crossings, no errors
     - one frame per 24 core cycles, 24 stubs per crossing in, constant latency, no block flagged across two epoch periods. Gives the activity for power
   * - ``resync_phase``
     - resyncs at every phase of a block, with the new tag 0 sent at each crossing from *r* + 1 to *r* + 8
     - latency spread 0, frames before the resync sent whole, the idle code until the first new frame
   * - ``resync_burst``
     - resyncs at random core cycles inside a burst and along the pipeline
     - no part of a cut block reaches a frame, and the frames match the model
   * - ``resync_wrap``
     - resync at the tag wrap, so the new tag 0 continues the old sequence
     - every stream locks by crossing *r* + 8, block 0 crossings before the first tag are empty and flagged
   * - ``reset_fe``
     - ``rst_fe_n`` alone in mid-traffic, a word and a command in the first crossing after release, then a resync; ``rst_fe_n`` alone while the link is idle after a resync
     - frames with every enabled stream missing while the receivers are idle, nothing accepted in reset, normal frames after the resync, the idle code until a resync sets a new grid
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-traffic, including between ``frame_ready`` and the copy, and a block completing in the first crossing after release
     - the link finishes or skips whole frames only and sends the idle code in their place, the grid is set again with the normal latency
   * - ``reset_link``
     - ``rst_link_n`` alone in mid-traffic, and alone while the link is idle before the first frame
     - a frame cut, ``link_word`` and ``link_strobe`` 0 in reset, the idle code from the first ``clk_link`` edge after it, the next frame starts on ``frame_ready`` with the normal latency
   * - ``errors``
     - parity errors on the first tag-0 word after a resync, old-sequence words in flight across it, reserved bits set, wrong tags, eight bad words in a row
     - tag lock on the next good word, error words in place, no skipped slot written, the error flag in the header, a lost stream until the next resync
   * - ``dead_stream``
     - one stream dead from power-up and one that stops in mid-traffic
     - no phantom stub, the missing bit in the header, the timeout drops the dead stream
   * - ``config``
     - configuration packets in traffic, a bend window changed and a late stream disabled, packets cut by a resync, PS module type
     - a setting takes effect at the next resync and applies to whole blocks, latency spread 0, no frame cut
   * - ``skew_timeout``
     - one stream later than ``skew_timeout`` after a resync
     - the stream is dropped until the next resync, the grid is set at the next completion with the normal latency
   * - ``bunched``
     - more than ``LIST_DEPTH`` passing stubs of one block in one partition
     - overflow and truncation flags, frames equal to the model
   * - ``reset_core_lap_late`` (extra run of the same bench)
     - one stream locked a lap late by bad words in block 0, skew 0; then ``rst_core_n`` alone for four core cycles
     - frames again one per 24 core cycles after the skew timeout, with the normal latency, the late stream out of the mask and marked missing
   * - ``reset_core_long_lap_late`` (extra run of the same bench)
     - streams 0 and 1 locked a lap late, with skew; ``rst_core_n`` held low across their lock
     - the candidates out of step with the lowest-numbered one are kept at the skew timeout, being more, frames as in ``reset_core_lap_late``
   * - ``timeout_kept_lost`` (extra run of the same bench)
     - skew 0, timeout 8: stream 6 never locks, stream 5 sends bad words from five crossings after block 0, is kept at the timeout and goes lost before block 2; then timeout 2 below a skew of four, with stream 1 kept and lost before the next completion
     - frames from the next completion of the streams that still report blocks (block 2, and block 1 after the second resync), one per 24 core cycles with the normal latency, the lost and dropped streams out of the mask and marked missing
   * - ``reset_core_lap_late_lost`` (extra run of the same bench)
     - stream 7 locked a lap late, timeout 4, skew 0; ``rst_core_n`` alone, then stream 3, kept at the timeout after the release, goes lost before the others' next completion
     - frames from that completion, one per 24 core cycles with the normal latency, streams 3 and 7 out of the mask and marked missing

Timing and layout runs
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Shows
   * - sign-off timing of each level, ``func`` and ``shift``, slow, typical and fast
     - the budgets above, the ``clk_core`` to ``clk_link`` pair at slow, the ``fe_`` and ``link_`` ports at every corner, the reset nets as synchronous paths
   * - flat timing over both levels
     - the same paths through the partition pins, with each level's parasitics
   * - hold report
     - worst hold slack at each corner by clock pair, SRAM pin group and scan link, and hold-buffer area per level within 10% of cell area
   * - clock report
     - insertion and skew by domain, SRAM clock pins included
   * - floorplan check in CI
     - utilization, channel widths of at most 45 um, SRAM orientation, pin sides, routing layers and scan chains
   * - top global route
     - no overflow in the east strip, with its congestion map kept in the run record
   * - scan shift simulation
     - every chain shifts a pattern through, in ``shift`` with ``clk_scan``
   * - four-state reset simulation (Icarus)
     - no control output is unknown after reset
   * - gate simulation from random starts
     - no never-written SRAM word reaches a frame

Spare cells are checked in three places. The placement stage stops with an
error when, after the groups are placed, a row position lies more than
200 um from the nearest group centre. The layout report has a spare
section for each level. It counts the groups and their cells, and fails
when a level has none, when a group does not hold its 15 cells, when a
standard cell lies more than 200 um from its nearest group centre, or when
the spares are outside 1% to 4% of the standard-cell area. It prints
``spare outputs with a free access N of M`` and fails unless every spare
output has one, and when it finds no spare output at all. The case
``tests/cases/spare_access_bad_input.sh`` removes one obstruction from a
routed partition and passes only if the report then fails. Sign-off checks the spare cells as it checks every
other cell, in DRC, LVS and the placement and power-grid checks.

Antennas are judged twice: by sign-off's antenna check, and by
``make strict-antenna``, which runs a stricter copy of the kit's antenna
deck on each level's GDS (the top's with the partitions merged) and fails
on any net whose cumulative ratio exceeds 200. The stricter deck adds
Metal1 and every layer below the one that joins a driver, which the
router's checker does not, so the flow protects gates near a limit before
sign-off:

- The route stage puts a diode beside each partition input pin, beside
  each gate that a partition output drives and in front of each SRAM input
  that logic drives, since the partition's abstract and the SRAM's LEF give
  the checker no gate area.
- Each ECO pass repairs the nets over the checker's limit, and the
  partition's first pass also those within 30% of it.
- After its route, each ECO pass reads the checker's cumulative ratio at
  every routed gate and puts a diode beside each gate at 85% or more of a
  cumulative limit, except on a net that already has 8 loads (Liberty's
  fanout limit). The partition leaves out its input port nets: the top's
  diode beside each partition input pin covers them, and a diode inside
  would change the pin's capacitance in the views that the top is built
  from. In runs K2, K3 and L2, without this step in the partition, a hold
  cell's input there read 200.80 in the stricter deck (Metal1 3.9, Metal2
  196.9) where the checker read 196.93 at Metal2.

Derivative with 256-entry SRAMs
-------------------------------

Release 1.5 adds a derivative for a smaller die. Its levels are
``stream_partition_256`` (placed four times) and ``concentrator_256``. They
are the same RTL as ``stream_partition`` and ``concentrator``, port for port
and cycle for cycle, with the sixteen alignment SRAMs
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um) in place of
``RM_IHPSG13_2P_512x32_c2_bm_bist``. Every port, register, reset, frame,
latency (31.5 core cycles, spread 0) and target of this page holds for the
derivative unless this section says otherwise.

Choosing the depth
~~~~~~~~~~~~~~~~~~

The depth is set by each design's file list and never at an instance. The
package ``alignment_pkg`` comes in two files, one a depth, and gives
``ADDRESS_BITS`` (9 or 8). The SRAM wrapper ``alignment_sram`` also comes in
two files, ``sram_2p_512x32.sv`` and ``sram_2p_256x32.sv``, with the same
ports but the address width.

.. list-table::
   :header-rows: 1

   * - Design
     - Package file
     - Wrapper file
     - Address bits
   * - ``stream_partition``, ``concentrator``
     - ``alignment_pkg_512.sv``
     - ``sram_2p_512x32.sv``
     - 9
   * - ``stream_partition_256``, ``concentrator_256``
     - ``alignment_pkg_256.sv``
     - ``sram_2p_256x32.sv``
     - 8

Release 1.4's RTL with ``alignment_pkg_512.sv`` synthesizes to the same
netlist as before, byte for byte, at both levels.

Shared addresses
~~~~~~~~~~~~~~~~

The receivers still count 9-bit tags, the epoch and the seven-bit block
numbers exactly as on the *Interface* page. The SRAM address is tag bits 7
to 0, so a tag and the tag 256 later share an address, and so do blocks *b*
and *b* + 32. Bit 17 of the ``hi`` word, which holds the epoch in release
1.4, holds the tag's bit 8 in the derivative, and the epoch moves to bit 18
and the parity to bit 19, so that the XOR of ``hi`` bits 19 to 0 and all of
``lo`` is 0 over 52 stored bits (51 in release 1.4). Together the epoch and
the tag's bit 8 are the word's *age*. A burst of seven-bit block *b* reads addresses
{*b*\ [4:0], crossing} and judges a word damaged when its parity fails or
its age differs from *b*\ [6:5].

.. list-table::
   :header-rows: 1

   * - ``hi`` bits
     - Release 1.4
     - Derivative
   * - 31 to 20
     - 0
     - 0
   * - 19
     - 0
     - parity
   * - 18
     - parity
     - epoch
   * - 17
     - epoch
     - tag bit 8
   * - 16 to 0
     - error, stub 2
     - error, stub 2

The ports show exactly what release 1.4's show as long as every word that a
burst reads and uses was written in the same lap of 256 tags as its block.
This holds for every input at the pins. It does not hold for an upset inside
an SRAM that flips ``hi`` bit 19, which release 1.4 neither writes nor
checks: alone it clears the word and sets the check flag in the derivative,
and with one stub bit it passes the derivative's parity where release 1.4
flags the word.
The rules that read a stored word or its age behave as follows.

.. list-table::
   :header-rows: 1

   * - Rule
     - What the derivative does
     - Why the ports cannot tell
   * - Block read
     - A slot's burst reads its block when every stream in the mask has
       completed it or the next one. The earliest stream is at most 7
       crossings ahead of the latest, and the burst ends within 12 crossings
       of the block's last crossing.
     - A receiver comes back to the block's addresses only 249 crossings
       after the block's last crossing (tag 8\ *k* + 7 to 8\ *k* + 256), so
       every word read is the block's own.
   * - Stored age check
     - Parity and age are checked on every word of a stream in the mask.
     - In any input that the interface allows a word read is the block's
       own, so the check fires only on a word damaged in the SRAM. A write
       that never happened leaves the previous lap's word, 256 tags older
       (release 1.4: 512), whose age differs in either design.
   * - Crossings before the first tag
     - The rule names block 0 of epoch 0 in the first burst after the lock,
       as before. Block 32, which shares addresses 0 to 7, is written in
       full (tags 256 to 263) before it is read, since the stream locked
       before tag 8. ``first_pass`` still ends at the tag wrap from 511.
     - The same crossings are flagged, and block 32 reads all eight, as
       block 32 does in release 1.4.
   * - Lost stream
     - A lost stream writes nothing and reports no block, so it is in no
       mask until the next resync.
     - Its stale words are never read.
   * - Skew timeout
     - Dropped streams go on writing and are in no mask until the next
       resync. The grid's first block is the block that every remaining
       candidate has just completed, so the blocks overwritten during a long
       search (up to 255 crossings, 32 blocks) are never read.
     - The first burst reads a block completed within the last 8 crossings.
   * - Resync during a burst
     - ``burst_clear`` ends the burst a few core cycles after the resync. A
       receiver may meanwhile accept a tag of block 0 and write addresses 0
       to 7, which block 32 (and 64 and 96) also use.
     - The cleared burst's data is discarded in both designs. The wrapper's
       ``read_write_apart`` assertion holds in every run.
   * - ``clk_fe`` or ``clk_core`` reset during a burst
     - A ``clk_fe`` reset stops the writes until the next resync, and a
       ``clk_core`` reset ends the burst and restarts the scheduler, whose
       first grid reads a just-completed block.
     - No write reaches a block that is still to be read.

The argument rests on the skew bound, so the RTL checks it. In the
derivative each partition keeps, for simulation only, the block of the last
write to every address of each stream, and the assertions
``shared_address_a`` and ``shared_address_b`` fail when a burst uses a word
that a different block wrote. The crossings before the first tag in block 0
are left out, since the reader flags them whatever they hold. The
assertions run in every run of every testbench, and synthesis removes them
with their shadow logic.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

A 256x32 SRAM is wider and lower than a 512x32 one. Two side by side take
1,405.66 um, which with the lower height makes a partition about 1,450 um
wide and 830 um high, and a block under two to one. The derivative's
partition is therefore about square, with its four SRAMs stacked in one
column.

::

   +-------------------------------------+------------+
   | [a.lo  R0, pins down]               |            |
   |  band a: receive a, capture a       |            |
   | [a.hi  MX, pins up]                 |   read,    |
   | [b.lo  R0, pins down]               |   window,  |
   |  band b: receive b, capture b       |   sort,    |
   | [b.hi  MX, pins up]                 |   merge    |
   +-------------------------------------+------------+
     west: clk_fe, fe_word_a (band a),    east: list_, burst_, done_,
     fe_word_b (band b)                   cfg_, rst_fe_n, clk_core

Each stream's two SRAMs face one band, so the receiver's write data and the
reader's capture registers of that stream sit between them. ``a.hi`` and
``b.lo`` stand back to back at mid-height, 2.1 um apart: the SRAM's NWell
reaches its outline on the edge without pins and its Metal2 comes within
0.03 um of it, so an abutted pair breaks the kit's rules NW.b and M2.b
along the whole edge, and 2.1 um (five Metal3 tracks) clears NW.b1's
1.8 um between NWells of different nets as well.
The SRAMs stand against the west core edge and the sort and merge logic
takes the strip east of them. A second arrangement, the SRAM column centred
between a west and an east logic strip, was placed in run U1 with the same
netlist.

.. list-table:: Partition arrangements at placement (run U1)
   :header-rows: 1

   * - Arrangement
     - Global route overflow
     - Wire length (um)
     - Worst setup slack, clk_core (ns)
     - Cell area (um²)
   * - SRAMs against the west edge
     - 0
     - 1,185,163
     - +0.896
     - 195,852
   * - SRAMs centred
     - 3,508
     - 1,427,803
     - +0.676
     - 197,978

The centred column splits the sort logic between two strips and carries
every list bit across the SRAMs, so it is kept only as the record.

The core height follows from the synthesized area as for release 1.4:
(385,067 + 1.175 x (161,982 + 22,397)) / (0.52 x 1,050.24) gives a core of
1,050.24 x 1,103.76 um and a die of 1,070.40 x 1,126.44 um (1,205,700 um²,
against the limit of 1,300,000 um²), with the synthesized area of runs U2
to U4. The width was chosen for the block's height: four partitions of
1,126.44 um with three 22.68 um channels and the margins make the block
4,596.48 um high, and the west column (24.96 um), a partition and the east
strip (389.76 um) make it 1,505.76 um wide, 3.05 times as high as wide and
6,921,200 um² (limit 7,400,000 um²), as the top's floorplan on run U2's
partition gave. The routed partitions of runs U2 to U4 measured 51.70% to
51.88%.

The west column and the east strip keep release 1.4's widths. The column's
width is set by its widest cell, not its area, and at the new height it
still holds the 512 port pairs and the spare groups. The strip's width was
set by the vertical tracks of its busiest cut, and the nets that cross a
cut (the lists, the scheduler and configuration nets, the clock trunk) are
the same in the derivative. The strip loses 1% of its area with the height.

Derivative pins and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's ports and their budgets are release 1.4's. Every west pin
lies level with a band, since the SRAMs stand against the west edge.
``clk_fe`` enters band a 10 um above its south end, nearest band b, and
``fe_word_a`` enters band a above it and ``fe_word_b`` band b. ``clk_core``
enters the east edge at mid-height. On the east edge the list lies within
150 um of ``clk_core``, ``done_``, ``cfg_`` and ``rst_fe_n`` north of it,
and ``burst_``, ``rst_core_n`` and the scan pins south of it. The trees are
built with release 1.4's buffers, cluster size and fanout limit, with
three changes that the derivative's floorplan needs, since a tree net that
joins band a and band b on placement wires crosses the middle SRAMs and is
routed round them (runs U2 to U4):

- The SRAM clock pins are taken off the trees while they are built. Each
  is then driven by a ``buf_16`` beside it from the register tree of its
  clock, moved up the tree until it arrives within 0.1 ns of the
  registers' mean.
- A clock gate whose registers lie in both bands gets a copy for the south
  band.
- ``clk_fe`` is delayed at its pin until its registers lie 0.15 ns ahead
  of the ``clk_core`` registers' mean, since routing brings the
  ``clk_core`` registers about 0.3 ns later than the tree stage
  estimates.
- The ECO resizes the leaf driver of a clock pin over 0.18 ns of slew at
  slow, where release 1.4's puts a buffer in front of the pin. In run U4
  such buffers brought five registers 0.23 ns after the next latest.

At the top, three things that release 1.4 left to the layout report are
held by the flow:

- The partitions' registers are taken 0.10 ns later than their pin's
  arrival and the view's insertion, in both clock balances of the first ECO
  pass. Sign-off's flat arrivals came that much later in release 1.4's
  runs M2 and M4, against a margin of 0.07 ns in the skew window.
- Every ECO pass reads ``clk_fe`` against ``clk_core`` at each partition's
  registers and stops when one lies more than 0.5 ns apart, 0.1 ns inside
  the 0.6 ns limit.
- The later passes split every net with more than 8 loads, a diode
  counted, at both levels. Antenna repair puts its diode on a net whatever
  its load count, and in release 1.4 a scan-enable net of 8 flip-flops
  took a ninth load so.

References
----------

- *First results from the CIC data aggregation ASIC for the Phase 2 CMS
  Outer Tracker*, B. Nodari et al., TWEPP 2019.
- *MPA-SSA, design and test of a 65 nm ASIC-based system for particle
  tracking at HL-LHC featuring on-chip particle discrimination*, D. Ceresa
  et al., CMS conference report, 2019.
- *A front-end chip development for the sLHC CMS Silicon Strip Tracker*,
  H. Chanal et al., JINST 7 C02065, 2012.
