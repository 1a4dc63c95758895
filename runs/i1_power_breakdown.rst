I1: power breakdown of release 1.3
==================================

Release 1.3 (commit 1a4e961) was broken down from the files that sign-off
left in run H1's build folder, before any change is made for the power
goals. Nothing was run again. ``scripts/power_breakdown.py`` read each
level's ``report.json``, ``power/instances.tsv`` (the power of every
instance), ``power/power.tcl`` (to find the Liberty files that sign-off
used), ``activity/activity.tcl`` (the workload's activity on the final
netlist) and ``layout/final.v``, and for the cells added after synthesis
the level's ``1_synth.v``. Its output is kept beside this record::

  scripts/power_breakdown.py build/signoff/stream_partition \
      --synth build/base/build/stream_partition/1_synth.v
  scripts/power_breakdown.py build/signoff/concentrator \
      --synth build/concentrator/1_synth.v

The two excerpts are ``i1_power_breakdown_stream_partition.txt`` and
``i1_power_breakdown_concentrator.txt``. All figures are sign-off's typical
corner (1.20 V, 25 C, typical SPEF) over the workload case of the bench,
which runs 3,600 crossings in 90,485 ns.

The activity annotation gives two numbers per pin and port: transitions per
second and the share of the run in which the signal is high (the static
probability). The share of time that each clock gate's enable is high and
the SRAM access counts below come from that second number.

Where the power is
------------------

A cell's kind is set by what it drives. A tree cell is any buffer,
inverter or multiplexer whose output is a clock net, traced from the clock
ports through buffers, clock gates and the root multiplexers. Sign-off's
clock class equals the tree plus the clock gates at both levels (4.701 and
12.763 mW).

.. list-table:: Power by kind of cell, run H1
   :header-rows: 1

   * - kind
     - partition cells
     - partition mW
     - top cells
     - top mW
   * - partitions (report.json)
     -
     -
     - 4
     - 68.222
   * - SRAM macros
     - 4
     - 7.921
     -
     -
   * - clock tree
     - 488
     - 4.673
     - 1,375
     - 12.710
   * - clock gates
     - 12
     - 0.028
     - 28
     - 0.053
   * - flip-flops and latches
     - 1,417
     - 3.228
     - 4,654
     - 6.845
   * - repair buffers
     - 1,960
     - 0.564
     - 3,965
     - 0.259
   * - port buffers
     - 493
     - 0.044
     - 1,937
     - 0.329
   * - hold and delay cells
     - 487
     - 0.067
     - 343
     - 0.073
   * - logic
     - 7,831
     - 0.531
     - 23,369
     - 0.586
   * - ties, diodes, spares
     - 2,208
     - 0.000
     - 7,734
     - 0.010
   * - total (power_mw)
     -
     - 17.055
     -
     - 89.086

Note that ``instances.tsv`` at the top gives the four partition instances
0 W. Sign-off's ``macro_power_mw`` of 68.222 mW is four times the
partition's own 17.055 mW, and the script adds it to that row.

Nearly every tree cell is ``sg13g2_buf_16``. In the partition, 290
``clkbuf`` cells take 3.612 mW, 94 leaf buffers 0.474 mW and 28
``delaybuf`` cells 0.505 mW. At the top, 453 ``clkbuf`` cells take
5.253 mW, 569 leaf buffers 4.650 mW and 151 ``delaybuf`` cells 2.196 mW.
The tree cells that drive only other tree cells take 2.254 mW in the
partition (148 cells) and 7.104 mW at the top (579 cells).

By unit, with each tree cell's power shared out over the registers and SRAM
clock pins below it:

.. list-table:: Largest units with their share of the clock tree
   :header-rows: 1

   * - level
     - unit
     - own mW
     - tree mW
     - together mW
   * - partition
     - each SRAM wrapper
     - 2.01 to 2.09
     - 0.09
     - 2.10 to 2.18
   * - partition
     - ``u_reader``
     - 0.758
     - 1.906
     - 2.664
   * - partition
     - ``u_merge``
     - 1.665
     - 0.821
     - 2.486
   * - partition
     - ``u_sort``
     - 0.957
     - 0.689
     - 1.647
   * - top
     - ``u_merge``
     - 6.737
     - 8.791
     - 15.529
   * - top
     - ``u_scheduler``
     - 0.543
     - 1.576
     - 2.118

A cell without a unit in its name is given the unit of the nearest register
that its output reaches, else of the nearest register that reaches it. In
the partition 14 of 14,900 cells reach no register either way (13 of them
antenna diodes), and at the top 578 of 43,409 (575 antenna diodes). None
of them draws power.

Clock gating
------------

.. list-table:: Registers behind a clock gate
   :header-rows: 1

   * - level
     - gated
     - ungated
     - ungated mW
     - largest ungated groups
   * - partition
     - 1,126 of 1,417
     - 291
     - 1.173
     - ``u_reader.data_*`` (102, 0.608 mW), ``u_receiver_*.word`` (128, 0.352 mW)
   * - top
     - 3,346 of 4,654
     - 1,308
     - 5.586
     - ``u_merge.list_entries_q`` (1,216, 5.163 mW)

The merge and sort gates are open about a third of the time
(``u_merge.list_enable`` 34.9%, ``crossing_valid`` and
``u_sort.middle_valid`` 31%), as the eight-in-24 burst implies. The
partition's list output gate (``u_merge.publish``) and the top's merge,
packer and frame gates are open 3.8 to 5.7% of the time. The top's list
capture registers, which hold the four partitions' lists, are not gated
although their lists change only when ``publish`` is high, so they and
their leaf buffers run every core cycle.

SRAM accesses
-------------

The macro's Verilog model makes ``A_MEN``, ``A_WEN`` and ``A_REN`` (and
the B set) active high, and an access happens at a clock edge with the
enable and a write or read enable high. In the netlist ``A_MEN`` and
``A_WEN`` share one net, and so do ``B_MEN`` and ``B_REN``. ``A_REN`` and
``B_WEN`` are held low over the whole run. The counts are therefore exact,
and no cycle has a port enabled for an access that the function does not
use (no read enable on the write port, no enable without a read or write).

.. list-table:: Accesses per SRAM in the workload
   :header-rows: 1

   * - port
     - clock
     - enabled share of cycles
     - accesses
     - per crossing
   * - A (write)
     - 40.006 MHz
     - 0.9425 to 0.9467
     - 3,412 to 3,427
     - 0.94
   * - B (read)
     - 120.019 MHz
     - 0.3120
     - 3,388
     - 0.94

Each SRAM is thus written once and read once for every crossing in which
it takes a word, which is what the function needs. The writes cover 94% of
the run's 3,620 ``clk_fe`` cycles. The cycles without a write were not
traced to their cause in the stimulus.

The typical Liberty of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` puts the access
energy on the clock pin as ``rise_power`` with a ``fall_power`` of zero:
42.3165 pJ when ``A_MEN & A_WEN & !A_REN``, 36.0099 pJ when
``A_MEN & !A_WEN & A_REN``, and the same on ``B_CLK``. Sign-off's STA
averages rise and fall over a clock with two transitions a cycle, which
gives the full energy once per cycle, so rise and fall cause no error.

The error is in the ``when`` condition. STA takes each pin as independent
and multiplies their probabilities. On the write port that gives
0.9425 x 0.9425 = 0.888 in place of 0.9425, and on the read port
0.312 x 0.312 = 0.097 in place of 0.312, because the two pins are one net.
Reads are thus counted at less than a third of their number.

.. list-table:: Macro power of the partition
   :header-rows: 1

   * - basis
     - per SRAM, write + read (mW)
     - four SRAMs (mW)
   * - one write and one read every crossing at 40 MHz
     - 1.693 + 1.440 = 3.13
     - 12.53
   * - counted accesses, clock pins only
     - 1.596 + 1.348 = 2.94
     - 11.79
   * - STA weighting, clock pins only (reproduced)
     - 1.504 + 0.421 = 1.93
     - 7.76
   * - sign-off's ``macro_power_mw``
     -
     - 7.92

The STA weighting reproduces sign-off's figure to within the 0.159 mW of
the other macro pins and leakage, which the script did not recompute. With
that remainder, the counted accesses give 11.95 mW for the four SRAMs, so
sign-off understates the partition by about 4.0 mW (21.1 mW rather than
17.06 mW) and the top by about 16 mW. These corrected figures are estimates
from the typical Liberty and were not produced by a power run.

Cells added at the top after synthesis
--------------------------------------

``1_synth.v`` of the top holds 28,079 cells: 28,048 logic cells, 27 buffers
and ties, and the four partitions. The final netlist has 43,405 placed
cells and the partitions. 15,352 cells are new and 22 synthesized cells are
gone.

.. list-table:: Cells added after synthesis at the top
   :header-rows: 1

   * - kind
     - cells
     - mW
     - where
   * - clock tree
     - 1,372
     - 12.677
     - clock nets
   * - port buffers
     - 1,937
     - 0.329
     - 1,237 on the partitions' ``list_`` nets to ``u_merge`` (0.149 mW), 512 on the ``fe_word`` nets (0.137 mW), 37 before ``link_word`` and ``link_strobe``
   * - repair buffers
     - 3,965
     - 0.259
     - 2,440 inside ``u_merge`` (0.195 mW), 775 on ``scan_en``, 442 inside ``u_packer``
   * - hold and delay cells
     - 343
     - 0.073
     - 45 before ``link_word`` and ``link_strobe`` (0.062 mW), 125 in ``u_merge``, 104 in ``u_config``
   * - tie cells
     - 4,304
     - 0.000
     - one ``tiehi`` on the reset pin of every register without a reset
   * - antenna diodes
     - 2,500
     - 0.000
     - 1,397 on ``list_`` nets, 512 on ``fe_word`` nets
   * - spare cells
     - 930
     - 0.010
     -
   * - lockup latch
     - 1
     - 0.000
     - ``u_scan_lockup``

No buffer sits between ``u_packer`` and ``u_serializer``. Apart from the
clock tree, the added cells take 0.67 mW.

What this means
---------------

In the partition the power is, in order: the SRAMs (7.92 mW, really about
11.9 mW), the clock tree (4.67 mW), the registers (3.23 mW) and the logic
with its repair buffers (1.1 mW). The SRAM figure follows from the access
energy at one write and one read per crossing, and no access is wasted, so
it can only fall with fewer accesses per word. The tree is built of
``buf_16`` cells throughout, the 148 cells that only drive other tree
cells take 2.25 mW, and its ungated branches run every core cycle. The largest of these feed the
reader's read-data registers and the receivers' word registers. Most of the
register power is in the merge list and the sort registers, which are gated
at the expected duty.

At the top the partitions take 68.2 mW (77%). Of the top's own 20.9 mW, the
clock tree takes 12.7 mW and the registers 6.8 mW, and ``u_merge`` accounts
for 15.5 mW of these two with its tree share. Its cause is the 1,216
ungated list capture registers (5.16 mW), together with the full-rate leaf
buffers that drive them. The cells added after synthesis other than the
tree take 0.67 mW.

Not checked
-----------

The other macro pins and the macro leakage (0.159 mW) were taken as
sign-off gives them. The partition's tree power was not split into the
insertion delay toward the SRAM clock taps and the trunk. No power run was
made with corrected SRAM activity. ``tests/cases/power_breakdown_bad_input.sh``
was run on H1's partition folder and passes: the script fails on a
truncated ``instances.tsv`` and on a ``report.json`` without ``power_mw``.
