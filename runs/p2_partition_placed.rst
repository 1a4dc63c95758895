P2: partition placed on the designed floorplan
==============================================

``make stream_partition-place`` at commit 63d1d95: synthesis, floorplan,
power grid and timing-driven global placement with the flow SDC, which
leaves ``scan_en`` free so that placement buffers its fanout. Four threads.

.. image:: images/stream_partition_place_p2.png

The SRAMs sit in two rows along the north and south core edges, north R0 and
south MX, with their pins facing the logic band and a 40.2 um channel in each
row. The stream pins are on the west edge of the band and the list, burst and
done pins on the east edge. Placement pulls the merge and the list registers
toward the east pins, as intended.

From ``build/stream_partition/3_place.rpt``::

   die 1431.36 x 1134.00 um, core 1411.20 x 1111.32 um
   standard cells 13671, 194489 um2
   macros 602601 um2
   utilization 50.8% (cells and macros over the core)
   clock         endpoints   wns (ns)   tns (ns)
   clk_core           3514      0.818      0.000
   clk_fe              660      1.263      0.000

The global-route estimate uses 13.9% of the routing resources with no
overflow. ``check_placement``, the macro check, ``check_power_grid`` on VDD
and VSS, ``check_setup`` and ``scripts/check_floorplan.tcl`` are clean. The
floorplan check leaves the scan chains unchecked, since they are not stitched
in this run.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow SDC
     - clk_core WNS (ns)
     - clk_fe WNS (ns)
     - Cells
     - Utilization
   * - P1
     - functional, ``scan_en`` held at 0
     - +0.831
     - +12.056
     - 13,430
     - 50.7%
   * - P2
     - ``scan_en`` free, 4.0 ns budget
     - +0.818
     - +1.263
     - 13,671
     - 50.8%

With ``scan_en`` held at 0 (P1) repair never buffered it, which left a net of
1,428 loads with a 16 ns slew. The clk_fe figure in P2 now includes the
scan-enable paths. The 3,090 tie cells that placement adds (one per tied
pin, 1,415 of them on scan data) are counted in the area; they go once the
chains are stitched.

Not checked in this run: clock tree, hold, routing, IR drop. The outline is
sized for 52% after the tree and repair from the synthesized area plus 17.5%,
and is fixed only at RTL freeze.
