T3: top clock trees
===================

``make concentrator-cts`` with the views of the partition's clock-tree stage
(``build/stream_partition/views_cts``), four threads, at commit 87c259f.
The first attempts, each stopped at the tree report, showed why the stock
tree builder could not serve the top as it stood:

- The placer had taken the ``clk_fe`` root multiplexer into the east strip,
  beside its east loads, and repair had cloned it for the west ones, so the
  tree began with 3 ns of buffers across the die. The three root
  multiplexers are now fixed beside their pins at the floorplan.
- The ``clk_fe`` sinks in the east strip (decoder, configuration registers,
  13 clock gates) lie across the partitions from the west root. The builder
  reached them around the partitions and then balanced every other sink to
  them with chains of over 100 delay buffers, which put the partitions'
  ``clk_fe`` registers at 5.5 to 6.1 ns. An ``sg13g2_inv_16`` pair through
  the channel between partitions 1 and 2 now carries ``clk_fe`` east, with
  its own tree behind it.
- The flow SDC's negative ideal latency at the partitions' clock pins, meant
  for placement only, kept those pins ideal after the tree. It is unset once
  the trees are built.
- The reset pins' 4.0 ns bound counted from the mean register arrival, so
  the 4 ns tree used it up. Their arrival now counts from the clock edge.
- The upper and lower merges' first register stage missed setup by 0.8 ns,
  behind three compare levels fed by the partitions' small port buffers. An
  ``sg13g2_buf_8`` now sits beside every partition output, and the stage's
  clock gate has an ``sg13g2_dlygate4sd2_1`` in front.

Arrival at the clock pins at slow on estimated wires (``4_cts.rpt``), each
midway between early and late. Partition pins are the top's arrival; their
registers follow by the view's insertion (1.44 ns ``clk_core``, 1.18 ns
``clk_fe`` at slow).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Min / mean / max (ns)
   * - ``clk_core``
     - 2,798 top flip-flops
     - 3.577 / 3.813 / 4.245
   * - ``clk_core``
     - 4 partition pins
     - 2.197 / 2.382 / 2.572
   * - ``clk_fe``
     - 174 top flip-flops in the east strip
     - up to 4.340 (mean 3.984 over all 184)
   * - ``clk_fe``
     - 10 top flip-flops in the west column
     - 0.651 to 0.705
   * - ``clk_fe``
     - 4 partition pins
     - 2.637 / 2.857 / 3.078
   * - ``clk_link``
     - 341 serializer flip-flops
     - 2.502 / 2.556 / 2.637

The partitions' registers see ``clk_core`` and ``clk_fe`` within 0.1 ns of
each other after the root delays. The ten west-column ``clk_fe`` flip-flops
(``fe_command`` capture and the ``clk_fe`` reset synchronizer) lost the
delay that the builder had put ahead of them together with the channel
inverter, so they are clocked about 3.3 ns before the rest. Paths from them
met hold through repair, but this branch is not balanced, which is a
weakness of this run.

.. list-table::
   :header-rows: 1

   * - After the tree, estimated wires
     - Slow
     - Fast
   * - setup WNS / failing endpoints
     - -0.083 ns / 61
     - +1.985 ns
   * - hold WNS
     - +0.092 ns
     - +0.095 ns

Hold buffers after the tree are 368 cells and 6,009 um2, 1.2% of the top's
standard-cell area.
