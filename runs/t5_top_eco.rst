T5: top after its ECO stage, full sign-off
==========================================

``make concentrator-final`` at commit 69f2b06, four threads: the ECO stage
on the routed database of run T4, then the final stage (started by hand with
make's own command line, since make would first have rebuilt the unchanged
partition after an edit of the routing script). Then ``signoff run
signoff/concentrator.toml`` in full, eight threads, and the project's hold
report on the final netlists with their extraction. The verdict is SIGNOFF
FAIL, with every miss written into ``signoff/pending`` afterwards. A second
run of the four failing checks alone (``--only slack,clocks,electrical,record``)
reads each of them OPEN with that file; the full run has not been repeated.
The scan shift simulation of the final netlists passes its pattern through
all 25 chains.

.. image:: images/concentrator_routed_t5.png

The ECO settings first rename the five nets that shared an instance's name
(the ``clk_fe`` inverter pair's and three ``partition_output`` nets), which
had stopped every netlist reader of sign-off in run T4. The ECO stage then
repaired on the route stage's extraction:

.. list-table::
   :header-rows: 1

   * - ECO stage (``5_1_eco.rpt``)
     - Before (ns)
     - After (ns)
   * - setup, slow
     - -0.928, 737 endpoints
     - -0.537, 487 endpoints
   * - hold, slow
     - -0.154
     - +0.155
   * - hold, fast
     - -0.000
     - +0.057

It resized 366 cells, added 36 (diodes among them), rerouted 1,120 nets and
left no router marker or antenna violation.

From sign-off's run (``build/signoff/concentrator``)::

   PASS lock design size bench structure crossings antenna placement
        parasitics grid corners equiv macros coverage constrained
        exceptions sdc gatesim power routing ir rtl mutants lvs
   FAIL slack      setup func slow -0.880 ns (478 endpoints)
                   output hold shift -0.048 / -0.351 / -0.471 ns at link_word
   FAIL clocks     clk_fe port skew 3.09 ns (limit 0.75), clock slew 332 ps
                   at typical on one leaf net (limit 150)
   FAIL electrical slew 2.84 ns at one clock gate's SCE (limit 2.51),
                   capacitance 365 fF (limit 300), clk_scan without a port
                   buffer

The project's hold report (``runs/t5_hold_report.txt``, flat across both
levels) finds func hold met at the top's own pairs, but ``clk_fe`` to
``clk_core`` inside partition 3 at -0.069 ns (fast), an SRAM data pin in
partition 0 at -0.003 ns (fast), and shift hold at ``link_word``
(-0.417 ns) and ``scan_out[23]`` (-0.012 ns). Hold buffers are
1.47% of the top's standard-cell area and 3.92% of the partition's.

Causes and planned fixes, none of them tried yet:

- First merge stage setup: the upper and lower merges read the partitions'
  lists through the ranking and three compare levels. A later clock on that
  stage (a larger delay cell ahead of its gate) trades against the middle
  stage; otherwise one compare level moves behind the register, which is an
  RTL change with its reason in this record.
- ``clk_fe`` port skew: remove only the delay buffers whose fanout is the
  channel inverter alone, so that the west-column registers stay on the
  balanced branch.
- ``link_word`` hold in shift: give it the shift budget in the flow SDC, as
  the partition's ``scan_out`` has.
- Partition 3's ``clk_fe`` to ``clk_core`` hold: in place, partition 3's
  ``clk_fe`` registers are clocked 1.0 ns before its ``clk_core`` registers
  (layout report), while the partition was closed with both pins at one
  time, which left them 0.33 ns apart. Align the pins per partition on flat
  arrivals, not on the mean of the views.
- Slew, capacitance and the ``clk_scan`` buffer: an ECO repair round with
  design rules after the hold cells, and a buffer inserted at ``clk_scan``
  in the floorplan.

The project's layout report (``runs/t5_layout_report.txt``, flat at slow
with the extraction of both levels) measures what the tree stage could
only estimate from the partition views. ``clk_core`` reaches the registers
of the whole block between 3.10 and 4.32 ns, a skew of 1.22 ns against the
0.8 ns target: partition 2's registers are the earliest (3.10 to 3.40 ns)
and the top's own the latest. ``clk_fe`` reaches the partitions' registers
0.58 ns before ``clk_core``, against the plan's 0.3 ns. Each partition's own
skew stays at 0.30 ns (``clk_core``) and 0.14 ns (``clk_fe``). The tree
stage's balance used the views' mean insertion (1.44 and 1.18 ns), which
the flat figures show to be about 0.4 ns longer than the partitions deliver
in place, and it balanced the four partition pins only in the mean. Both
are to be balanced per partition pin on flat arrivals in the next run.

The three tables (``runs/t5_hold_report.txt``, ``runs/t5_layout_report.txt``
and ``runs/t5_flat_timing.txt``) were written again at commit 946de05 by
``make reports REPORT_SOURCE=signoff``, that is with the corrected scripts
on sign-off's own netlists and parasitics of this layout. The figures quoted
above come from them. The first versions, written from the flow's files
before the scripts were corrected, read 0.03 ns apart at most: for example
``clk_core`` skew across the block 1.247 ns there and 1.218 ns here, and
shift hold at ``link_word`` -0.438 ns there and -0.417 ns here. Flat timing
on sign-off's files also finds, inside partition 0, hold at an SRAM data
pin (``A_DIN[3]``, ``clk_fe``) at -0.003 ns at fast, which the partition's
own sign-off passes.
