T2: top placed within the timing target
=======================================

``make concentrator-place`` with the reworked merge (commit 660c837), the
stitched scan chains, the partition views of run P3 and the flow SDC with
``scan_en`` given most of a core cycle. Four threads. The east strip was
widened from the plan's 300 um, which overflowed in run T1, after a trial of
four widths on otherwise identical inputs.

.. image:: images/concentrator_place_t2.png

.. list-table::
   :header-rows: 1

   * - Strip (um)
     - Die (um)
     - Height / width
     - clk_core WNS (ns)
     - clk_fe / clk_link WNS (ns)
     - Overflow
   * - 379.68
     - 1856 x 4657
     - 2.51
     - +0.692
     - +0.378 / +0.371
     - 199 (Metal3)
   * - **389.76**
     - **1866 x 4657**
     - **2.50**
     - **+0.621**
     - **+0.910 / +0.887**
     - **0**
   * - 419.52
     - 1896 x 4657
     - 2.46
     - +0.411
     - +0.764 / +0.630
     - 0
   * - 449.28
     - 1926 x 4657
     - 2.42
     - +0.533
     - +0.989 / +0.742
     - 199 (Metal3)

The 199 Metal3 overflows at 379.68 and 449.28 um lie on the muxed
``clk_fe`` net where it crosses the channel between ``u_partition_1`` and
``u_partition_2`` from the west column to the strip; the strip itself is
clean at every width from 379.68 um. The committed floorplan uses 389.76 um,
the narrowest width with no overflow at all, which keeps the die 2.50 times
as high as wide.

From ``build/concentrator/3_place.rpt``::

   die 1866.24 x 4656.96 um, core 1846.08 x 4634.28 um
   standard cells 31673, 437274 um2
   clock         endpoints   wns (ns)   tns (ns)
   clk_core           8720      0.621      0.000
   clk_fe             1285      0.910      0.000
   clk_link           1074      0.887      0.000

Global routing uses 37% of Metal2 and 41% of Metal4 (the vertical layers in
the strip) with no overflow. ``check_setup`` is clean now that the
partitions' ``scan_out`` pins have arcs, and ``make concentrator-check``
passes 88 items: the partitions in order with 22.68 um channels and no
cells in them, the 25 um west column, every ``fe_word`` pin level with its
partition pin, the pin sides, supply on TopMetal2, and the 25 chains (top
chains of 184, 784, 785, 784 and 785 flip-flops, the link flops inside chain
23 behind the lockup latch).

.. list-table::
   :header-rows: 1

   * - Top
     - T1
     - T2
   * - own logic cells after synthesis
     - 29,517
     - 25,015
   * - flip-flops
     - 4,546
     - 3,322
   * - placed cells / area (um2)
     - 44,090 / 605,630
     - 31,673 / 437,274
   * - clk_core WNS / TNS (ns)
     - -2.120 / -167.4
     - +0.621 / 0
   * - overflow
     - 2,999
     - 0

Not checked: the clock tree, hold, routing and the fast corner. The
``clk_fe`` crossing of the middle channel is to be watched at routing.
