U3: derivative partition with its SRAM clock pins on the register tree
======================================================================

Run U2's flow with the SRAM clock pins taken off the trees while the
builder runs, then each hung on the register tree of its own clock and
moved up it, one net a round, until it arrives within 0.1 ns of the
registers' mean on placement wires; the ``clk_fe`` delay aimed at 0.15 ns;
the ECO's clock-slew step. ``make stream_partition_256-views THREADS=4``
in a build folder of its own (commit 3f9b58a's clock and ECO files, less
the clock gate copies, which came after).

.. list-table::
   :header-rows: 1

   * - Layout report, slow
     - Run U2
     - Run U3
   * - SRAM ``B_CLK`` pins
     - 1.946 to 2.465 ns
     - 1.527 to 1.577 ns
   * - SRAM ``A_CLK`` pins
     - 1.387 to 1.494 ns
     - 1.294 to 1.429 ns
   * - clk_core registers and SRAM pins
     - 1.689 to 2.465 ns, skew 0.776 ns
     - 1.284 to 2.157 ns, skew 0.873 ns
   * - clk_fe against clk_core
     - -0.750 ns
     - -0.088 ns
   * - Utilization
     - 51.88%
     - 51.73%
   * - Setup at slow after the second ECO pass (flow's extraction)
     - +0.146 ns
     - -0.764 ns

The SRAM pins and the offset are closed. The latest clk_core registers are
now the reader's capture registers (``u_reader``, up to 2.157 ns): one
clock gate (``read_valid``) drives the capture registers of both streams,
in band a and band b, and its subtree joins them across the middle SRAMs.

The second ECO pass lost 1.1 ns of setup at slow (+0.366 to -0.764 ns on
the flow's extraction), with three ``sg13g2_dlygate4sd3_1`` from hold
repair and five split buffers; a worst path read afterwards ends at
``scan_out[2]`` (-0.154 ns) behind an earlier ``dlygate4sd3_1``. The
endpoint of -0.764 ns was not traced.
