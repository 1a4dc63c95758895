J1: clock trees sized for power
===============================

Run I1 found the clock trees built of ``sg13g2_buf_16`` at every level,
4.67 mW of the partition's 17.06 mW and 12.71 mW of the top's own 20.86 mW.
This run rebuilt only the clock-tree stage, on release 1.2.1's placed
databases (run G2a's ``3_place.odb`` of both levels, commit a8b0b03's flow
with the tree settings changed), and judged each tree by the stage's own
report and by a power estimate. The estimate reads the stage database at
typical with placement parasitics, sets run H1's workload activity on every
pin that keeps its name, and gives each new tree cell the highest activity
among the clock pins below it. On release 1.2.1's own tree stage it gave
17.11 mW for the partition, against sign-off's 17.06 mW on the routed
layout, and 20.43 mW for the top's own cells, against 20.86 mW.

Partition
---------

.. list-table:: Partition tree stage, slow corner for arrivals, typical for slew and power
   :header-rows: 1

   * - Variant
     - Root, trunk, leaf
     - Tree (mW)
     - Partition (mW)
     - clk_core skew (ns)
     - clk_core mean (ns)
     - SRAM clock slew (ps)
     - Hold buffers
   * - release 1.2.1
     - buf_16, buf_16, buf_16
     - 4.74
     - 17.11
     - 0.287
     - 1.503
     - 106
     - 3.41%
   * - A (taken)
     - buf_16, buf_8, buf_4
     - 3.27
     - 15.62
     - 0.326
     - 1.594
     - 112
     - 3.39%
   * - B
     - buf_8, buf_4, buf_2
     - 2.15
     - 14.49
     - 0.553
     - 1.799
     -
     - 3.43%
   * - C
     - buf_16, buf_4, buf_4
     - 2.78
     - 15.13
     - 0.529
     - 1.891
     -
     - 3.54%
   * - D
     - buf_8, buf_8, buf_2
     - 2.72
     - 15.06
     - 0.406
     - 1.539
     - 148
     - 3.45%
   * - E
     - buf_8, buf_8, buf_4
     - 2.76
     - 15.12
     - 0.404
     - 1.506
     - 146
     - 3.78%

Setup and hold were met at both corners in every variant. A buf_4 trunk
(B, C) saved nothing against a buf_8 trunk and spread the arrivals to 0.53
to 0.55 ns, near the partition's 0.6 ns. The leaf size hardly counts (D
against E): the 292 trunk buffers carry most of the power, not the 94
leaves. A buf_8 root (D, E) saved another 0.5 mW but brought skew to
0.40 ns. The block's clk_core skew of 0.8 ns spans the partitions' and the
top's registers together, and in run D2 it was 0.703 ns with the partitions'
registers inside the top's spread, so 0.4 ns inside each partition would
leave the block too little. Variant A is taken. Where the SRAM clock pins
were driven by ``buf_8`` delay buffers (D, E) their slew at typical reached
146 to 148 ps against sign-off's 150 ps, so the stage resizes any buffer
that drives an SRAM clock pin to ``buf_16`` (with E's settings: 111 ps).

On release 1.4's RTL
--------------------

With release 1.4's load enables the partition was synthesized and placed
again (the full build of run K1), and variant A was tried on that placement.
The reader's read-data registers now sit behind a gate of their own, so the
ungated registers of ``clk_core`` fell from 127 to 25, and the builder
balanced them and the SRAM pins against the gated branches with 59 delay
buffers, where 31 had served. It builds every delay buffer, and the first
buffer below each clock gate (the ``__f_`` buffers), from its root buffer, so
with a ``buf_16`` root the tree kept 137 ``buf_16`` trunk buffers and 59
``buf_16`` delay buffers whatever the buffer list held. The estimate here
still uses release 1.3's activity, in which the read-data registers load
every cycle, so it is high by their share.

.. list-table:: Partition tree stage on release 1.4's placement
   :header-rows: 1

   * - Variant
     - Root, trunk, leaf, spacing
     - Tree (mW)
     - Partition (mW)
     - clk_core registers (ns)
     - with SRAM pins (ns)
   * - A
     - buf_16, buf_8, buf_4, 100 um
     - 3.78
     - 16.06
     - 1.935 to 2.233
     - 0.312
   * - H2
     - buf_16, buf_8, buf_4, 200 um
     - 3.74
     - 16.03
     - 1.695 to 1.982
     - 0.320
   * - H7
     - buf_8, buf_8, buf_4, 100 um
     - 2.86
     - 15.13
     - 1.745 to 2.173
     - 0.428
   * - H6 (taken)
     - buf_8, buf_8, buf_4, 200 um
     - 2.62
     - 14.89
     - 1.620 to 1.926
     - 0.419

A ``buf_16`` missing from the buffer list (H4) or half the delay buffers
(``-delay_buffer_derate 0.5``, H5) changed nothing, since the root buffer
decides both. H6 is taken: 1.2 mW less than A, clk_core 0.3 ns earlier,
setup and hold met at both corners, hold buffers 3.75%, the slowest clock
pin 112 ps at typical and the SRAM clock pins 102 ps. Its SRAM pins arrive
up to 0.11 ns after the latest register, which leaves 0.18 ns of the
partition's 0.6 ns.

Top
---

.. list-table:: Top tree stage
   :header-rows: 1

   * - Variant
     - Root, trunk, leaf
     - Tree (mW)
     - Top's own cells (mW)
     - clk_core spread of the top's registers (ns)
     - Setup WNS at slow (ns)
   * - release 1.2.1
     - buf_16, buf_16, buf_16
     - 12.03
     - 20.43
     - 0.734
     - +0.049
   * - T1
     - buf_16, buf_8, buf_4
     - 8.11
     - 16.41
     - 0.961
     - +0.047
   * - T2
     - buf_16, buf_8, buf_8
     - 8.78
     - 17.12
     - 0.805
     - +0.005

   * - release 1.4's RTL, ``buf_16`` (run K1's placement)
     - buf_16, buf_16, buf_16
     - 12.45
     - 21.00
     - 0.672
     - +0.062
   * - T3 (taken), release 1.4's RTL
     - buf_8, buf_8, buf_8
     - 7.81
     - 16.15
     - 0.636
     - +0.048

In T1 the stage's own repair of slow clock pins (a pin over 0.12 ns at slow
gets its driver resized to ``buf_16``) resized some 70 ``buf_4`` leaves and
left 214 pins over the limit, since the larger leaves loaded the trunk, and
the top's registers spread to 0.961 ns. T2 kept ``buf_8`` leaves, which the
repair left alone (5 drivers, as in release 1.2.1), but still spread the
top's registers 0.07 ns wider and left 5 ps of setup slack at the stage.
Neither was taken on release 1.3's RTL, where the top's registers alone set
the block's 0.703 ns of clk_core skew in run D2.

With release 1.4's load enables the merge's 1,236 input registers sit
behind four clock gates, and on that placement (run K1's) the ``buf_16``
tree spread the top's clk_core registers over 0.672 ns. T3 builds every
tree buffer as a ``buf_8``, the root and so the delay buffers included: the
tree took 7.81 mW against 12.45 mW, the registers spread over 0.636 ns, and
setup and hold were met at both corners with 0.69% of hold buffers. The
stage's repair of slow clock pins resized 12 drivers to ``buf_16`` and left
48 pins over its 0.12 ns at slow, none near sign-off's 150 ps at typical.
T3 is taken. The top's estimates here use release 1.3's activity, in which
the merge's input registers and their leaf buffers run every cycle, so
both rows on release 1.4's RTL are high by that share.

Not checked
-----------

The trials were not routed, and the estimate leaves out the change of the
partition's insertion on the top's balance. Sign-off's figures of the full
build are the measure.
