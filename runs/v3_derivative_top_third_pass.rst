V3: the derivative top's third ECO pass without buffer moves, and sign-off
==========================================================================

A development run by hand in run V2a's clone (commit b588142, its build
folder kept), after V2 stopped in the top's third ECO pass. It is no
release run: the third pass and the final stages ran outside make, and the
third pass at 10 threads where the level's other stages ran at 5.

What ran
--------

1. The third ECO pass on V2a's second-pass database, with
   ``flow/concentrator_256/eco.tcl`` given the code that commit 60d7c9a
   commits (``repair_timing -skip_buffering`` in the second and third
   passes): ``LEVEL=concentrator_256 ECO_SOURCE=5_2_eco ECO_STAGE=5_3_eco
   openroad -threads 10 flow/lib/eco.tcl`` (07:43 to 07:58 UTC). It ran
   through: repair from -0.921 ns to +0.287 ns on its estimate (16 cells
   resized, 26 pin swaps), 95 nets rerouted, two diodes left out where a
   net has eight loads.
2. On its database and slow extraction, in a session of its own: setup
   ``clk_core`` +0.124 ns, ``clk_link`` +0.778 ns, no negative slack.
3. ``flow/lib/final.tcl`` and the four views (``flow/lib/abstract.tcl``,
   one session each), by hand.
4. ``signoff run signoff/stream_partition_256.toml --release`` on V2a's
   partition, which make had built in full at commit b588142: SIGNOFF PASS,
   30 checks, ``record`` among them (its figures equal run U5's rows:
   power 12.359 mW, setup +0.489 ns, hold +0.077 ns, 9,456 cells).
5. ``signoff run signoff/concentrator_256.toml`` (no ``--release``): 28
   checks passed, 3 failed.

Top sign-off
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``concentrator_256`` (V3)
     - Specification
   * - setup / hold slack
     - +0.124 / +0.064 ns
     - at least 0
   * - power at the workload, typical
     - 59.362 mW (four partitions at 12.359 mW)
     - at most 80 mW
   * - die
     - 6,921,200 um2 (1,505.76 x 4,596.48 um, 3.05 to 1)
     - at most 7,400,000 um2, about 3 to 1
   * - cells at synthesis
     - 28,472
     - 1.5 x 28,000
   * - DRC, LVS, IR drop, antenna, clocks, electrical, corners, power, goals, faults
     - pass
     -

Failed:

- ``gatesim``: 12 of 24 runs, each from random start 3. The partition is
  simulated as its RTL there, and ``shared_address_a`` (simulation only,
  derivative) fired at time 0 on a random ``data_valid`` and random shadow
  words. Commit 0744e44 limits the check to writes since the last
  ``clk_fe`` reset and to reads after the first ``clk_core`` reset; with
  that RTL, sign-off's ``gatesim`` on V3's top netlist passes 24 of 24. The
  change moves the derivative partition's synthesized netlist, so the
  derivative is to be built again.
- ``levels``: the partition's report no longer matched
  ``rtl/stream_partition.sv``, which had been changed in the clone for the
  ``gatesim`` trial after the partition's sign-off.
- ``record``: ``runs/signoff.csv`` has no row for ``concentrator_256``; no
  run has written one, since V3 is no build that make reproduces.

Layout picture (``flow/lib/image.tcl`` at stage 6_final, scaled down):
``images/concentrator_256_routed_v3.png``.
