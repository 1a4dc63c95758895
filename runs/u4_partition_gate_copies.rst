U4: derivative partition with clock gate copies for the south band
==================================================================

Run U3's flow with each clock gate whose registers lie in both bands
given a copy for the south band before the tree is built (three gates:
``_14981_``, ``_14982_`` and ``_14983_``, with 9, 30 and 52 south-band
registers), at commit 3f9b58a's flow files. ``make
stream_partition_256-views THREADS=4`` in a build folder of its own, then
the layout report from the flow's extraction.

.. image:: images/stream_partition_256_routed_u4.png

.. list-table::
   :header-rows: 1

   * - Layout report, slow
     - Run U2
     - Run U3
     - Run U4
   * - clk_core, registers and SRAM pins
     - 1.689 to 2.465 ns (0.776)
     - 1.284 to 2.157 ns (0.873)
     - 1.342 to 2.053 ns (0.711)
   * - SRAM ``B_CLK`` pins
     - 1.946 to 2.465 ns
     - 1.527 to 1.577 ns
     - 1.474 to 1.493 ns
   * - clk_fe against clk_core
     - -0.750 ns
     - -0.088 ns
     - -0.168 ns
   * - Setup / hold after the second ECO pass (flow)
     - +0.146 / +0.020 ns
     - -0.764 / +0.019 ns
     - +0.051 / +0.064 ns
   * - Slew violations after the second pass
     - 0
     - 0
     - 0
   * - Utilization
     - 51.88%
     - 51.73%
     - 51.70%

The capture registers of both bands now arrive with the rest (stream a's
earliest at 1.342 ns). The five latest clk_core registers (2.050 to
2.053 ns) are the reader's crossing counters (``u_reader.crossing``,
``data_crossing``, ``read_crossing``), which the first ECO pass's
clock-slew step gave a ``sg13g2_buf_8`` each in front of the clock pin
for a slew of 0.250 to 0.270 ns at slow. Without them the latest register
would be the sort's and merge's at 1.822 ns and the skew about 0.48 ns.
The next step is to resize the leaf driver of such a pin, or split its
leaf net at the leaf, instead of adding a stage in front of the pin.
