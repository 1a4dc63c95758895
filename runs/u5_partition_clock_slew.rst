U5: derivative partition with its clock slew fixed at the leaf
==============================================================

Run U4's build folder with the ECO passes run again at commit e55e328:
a clock pin over 0.18 ns of slew at slow now has its leaf driver resized
(``clkbuf_2_1_0_clk_core_regs``, ``sg13g2_buf_8`` to ``sg13g2_buf_16``,
for the reader's crossing counters) instead of a buffer put in front of
the pin. Synthesis, floorplan, placement, clock tree and routing are U4's
(stamps unchanged).

.. image:: images/stream_partition_256_routed_u5.png

.. list-table::
   :header-rows: 1

   * - Layout report, slow
     - Run U4
     - Run U5
   * - clk_core, registers and SRAM pins
     - 1.342 to 2.053 ns, skew 0.711 ns
     - 1.343 to 1.813 ns, skew 0.470 ns
   * - clk_fe
     - 1.203 to 1.543 ns
     - 1.202 to 1.542 ns
   * - clk_fe against clk_core
     - -0.168 ns
     - -0.170 ns
   * - Setup / hold after the second ECO pass (flow)
     - +0.051 / +0.064 ns
     - +0.074 / +0.062 ns
   * - Utilization
     - 51.70%
     - 51.69%
   * - Layout report
     - FAIL (skew)
     - PASS

``signoff run signoff/stream_partition_256.toml -j 8`` on this build
passed 30 checks (setup +0.489 ns, hold +0.077 ns, power 12.359 mW at the
workload, DRC, LVS, IR drop, mutants and the six faults among them) and
failed ``record`` only, for want of a row. The same run with ``--record``
then gave SIGNOFF PASS and wrote the level's rows in ``runs/signoff.csv``.
The top has not been built on this partition.
