P3: partition with stitched chains
==================================

``make stream_partition-abstract`` at commit 660c837, with the running merge's
clear moved to the list register inputs and the scan chains stitched by
location after global placement. Four threads, about two minutes from RTL to
the abstract views.

.. image:: images/stream_partition_place_p3.png

From ``build/stream_partition/3_place.rpt`` and ``scan_chains.rpt``::

   die 1431.36 x 1141.56 um, core 1411.20 x 1118.88 um
   standard cells 13307, 190632 um2
   utilization 50.2% (cells and macros over the core)
   clock         endpoints   wns (ns)   tns (ns)
   clk_core           4725      0.631      0.000
   clk_fe              871      1.146      0.000

The chains hold 210 clk_fe flip-flops (chain 0) and 301, 302, 302 and 302
clk_core flip-flops (chains 1 to 4). Stitching removed the 1,417 tie cells
on the scan data pins. The worst clk_core path is the SRAM read into the
reader's data register, with no logic in front of it; the worst logic paths
have more than 1.3 ns of slack. ``make stream_partition-scan-sim`` shifts a
pattern through all five chains of the placed netlist and gets it back at
each chain's reported length. Global routing uses 15% of the resources with
no overflow.
