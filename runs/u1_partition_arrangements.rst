U1: derivative partition arrangements at placement
===================================================

``SRAM_ARRANGEMENT=west`` and ``SRAM_ARRANGEMENT=centre``, each with
``make stream_partition_256-place THREADS=4`` in a build folder of its own,
on commit 86f3acc's RTL and flow (the arrangement setting then read the
variable). Both have the same netlist (162,989 um² of synthesized cells),
outline (core 1,050.24 x 1,107.54 um) and pins. The four 256x32 SRAMs stand
in one column in back-to-back pairs, against the west core edge or centred
between two logic strips.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Cell area (um²)
     - Utilization at placement
     - clk_core WNS (ns)
     - clk_fe WNS (ns)
     - Wire length (um)
     - Global route overflow
   * - **west**
     - **195,852**
     - **49.9%**
     - **+0.896**
     - **+1.028**
     - **1,185,163**
     - **0**
   * - centre
     - 197,978
     - 50.1%
     - +0.676
     - +0.916
     - 1,427,803
     - 3,508 (Metal4 2,560, Metal2 929)

.. image:: images/stream_partition_256_place_u1_west.png

.. image:: images/stream_partition_256_place_u1_centre.png

The placer puts the sort and merge logic, most of the cells, beside the
east pins in both. Centred, that logic has only the 170 um strip east of
the SRAMs and spills into the west strip and the bands, so the lists and
the read data cross the SRAM column, which raised the wire length by a
fifth and overflowed Metal4 across the SRAMs. Against the west edge the
whole east strip (330 um) and the two bands' east ends take the logic, and
the receivers and capture registers stay in their bands. The west
arrangement is kept.

Not checked here: clock trees, routing and timing after the tree, which the
derivative's build then took for the west arrangement only.
