T1: first placement of the top
==============================

The top was placed once on the designed floorplan with a bring-up SDC (the
committed one stopped the place stage on 23 unconstrained endpoints: the
three reset synchronizers' first stages and the partitions' tied
``scan_out`` pins, which have no timing arcs in the partition view). The
partitions are read as the abstract views of run P1.

.. image:: images/concentrator_place_t1.png

The four partitions are stacked on the west side with 22.7 um channels, the
west column is 25 um wide and every ``fe_word`` pin lies within 1 um of its
partition pin. The top's own logic fills the east strip.

.. list-table::
   :header-rows: 1

   * - Strip width
     - Die (um)
     - clk_core WNS / TNS (ns)
     - clk_fe / clk_link WNS (ns)
     - Global-route overflow
   * - 300 um
     - 1776 x 4627
     - -2.120 / -167.4
     - +1.768 / +2.488
     - 2,999
   * - 449 um (trial)
     - 1926 x 4627
     - -2.440 / -220.7
     - +1.583 / +2.479
     - 0

The placed top has 44,090 cells and 605,630 um2 of cell area. With a 300 um
strip, global routing overflowed on Metal2 and Metal4 (2,999 after five
iterations, 3,653 after fifty), and the worst paths run inside the four-way
merge, from ``u_merge_lower`` into ``u_merge_final``, with about 20 logic
levels in one stage.

Diagnosis. The three merges are sorting networks with three compare-exchange
levels in their first stage and two in the second, each on a 15-bit key
recomputed from the signed bend at every merge, and they are about 27,000
cells. The strip is sized for the planned 14,000 cells of the top, not for
twice that.

Fix that followed. The merge is reworked in the RTL so that the key is
computed once at capture, the compare-exchange levels are spread evenly over
cycles 23 to 27, and registers that only repeat data that is stable for 24
cycles are dropped; the strip stays at the plan's width until that is
measured. The reset pins got an arrival in their own clock, and the chains
are stitched so that the partitions' ``scan_out`` pins have arcs.
