S1: first synthesis and the list depth
======================================

Both levels were synthesized at full size with ``flow/synth.tcl`` (Yosys, ABC
mapping for delay at the slow corner, clock gates inferred onto
``sg13g2_slgcp_1``, every flip-flop mapped to ``sg13g2_sdfrbpq_1``) at commit
9693cd5, with ``LIST_DEPTH`` = 16.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells (no buffers, ties or macros)
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - ``stream_partition``
     - 8,702
     - 8,368
     - 1,417
     - 12
     - 157,500 plus 4 SRAMs
   * - ``concentrator``, own logic
     - 29,683
     - 29,652
     - 4,554
     - 32
     - 491,000

The partition was also synthesized alone at both ends of the allowed depth
range (Yosys ``synth -flatten`` and ABC with the slow Liberty, before scan
mapping, package copied under build/ and edited there):

.. list-table::
   :header-rows: 1

   * - ``LIST_DEPTH``
     - Cells without buffers and SRAMs
     - Flip-flops
   * - 10
     - 6,656
     - 1,162
   * - 16
     - 8,820
     - 1,415

Decision. The requirements estimate 16,000 cells per partition and ask for
the depth within 10 to 16 that comes nearest. Every depth in the range stays
well below the estimate, so the depth that comes nearest is 16, the planned
one, and ``LIST_DEPTH`` stays 16. No logic was added to reach a size.

The top's own logic is about twice its estimate of 14,000 cells, and the
four-way merge is 27,300 of it (three 16-entry merges with registers between
their stages). This is within the specification's size limit (28,000 planned,
1.5 times that allowed for the synthesized netlist), but it sets the width of
the east strip, which run T1 found too narrow.
