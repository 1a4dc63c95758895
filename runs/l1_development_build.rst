L1: development build for the open items of run K3
==================================================

Run K3 left four items open: the top's one capacitance pin in sign-off,
the block's ``clk_core`` skew in the top's layout report, the partition's
``clk_fe`` offset with ideal clock pins in its own layout report, and one
partition net at 200.80 in the stricter antenna deck. Run L1 is the build
in the working folder in which each was traced and a change tried, from
commit b294221 onwards; each change then went into commits 1931884 and
0535216, from which the release run L2 was built. The partition ran at
4 threads as in every release build, the top at 10.

The partition of commit b294221, rebuilt on a new machine, gave run K3's
final database and GDS byte for byte (sha256 ``9c13a886...`` and
``8d6777a4...``).

Partition ``clk_fe`` offset
---------------------------

With both clock pins ideal, the partition's ``clk_fe`` registers reached
their clocks 0.740 ns before its ``clk_core`` registers at the tree stage
(0.785 ns once routed in run K3), where release 1.3's partition gave 0.34
to 0.40 ns. Release 1.4's clock gates put most of the ``clk_core``
registers a gate and a buffer level deeper, and ``clk_fe`` has no gate.
The tree stage now puts delay between the ``clk_fe`` pin and its tree
until the offset is 0.45 ns or less, with the cells beside the pin's
loads:

.. list-table::
   :header-rows: 1

   * - Trial at the tree stage
     - Offset after
   * - ``sg13g2_dlygate4sd1_1`` beside the pin, driving the wire to the root buffer
     - -0.003 ns
   * - ``sg13g2_dlygate4sd1_1`` beside the root buffer and the delay buffer that the pin drives
     - +0.074 ns
   * - ``sg13g2_buf_2`` there (kept)
     - -0.332 ns

One ``dlygate4sd1_1`` took 0.81 ns at slow, so buffers take the steps
under 0.9 ns. Routed, the partition's layout report reads -0.413 ns
(within 0.6 ns either way), ``clk_core`` 1.577 to 2.078 ns with the SRAM
clock pins (skew 0.502 ns against 0.6; run K3 0.566 ns), ``clk_fe``
1.383 to 1.531 ns, utilization 51.82%, 286 of 286 spare outputs free.
Sign-off of that partition: SIGNOFF PASS, power 14.081 mW, setup
+0.325 ns at slow, hold +0.024 ns at fast. Its release build (run L2)
gave the same final database, sha256 ``e0254129...``.

The partition's ``clk_fe`` insertion is 0.41 ns longer in its views, and
the top takes it into the balance of the ``clk_fe`` pins. On this build's
top the tree stage put the top's own ``clk_fe`` registers at 4.07 to
4.51 ns at slow (mean 4.32 ns): the builder balanced the east branch's 13
clock gates, which lie from y = 865 to 4,068 um along the east strip,
with 78 delay buffers, and the west column is delayed to the east
branch. The partitions' ``clk_fe`` pins follow the top's ``clk_fe``
registers (no more than 0.2 ns ahead of their mean, for the ``fe_word``
port windows), so at the route stage the partitions' ``clk_fe`` registers
lay at 4.027 ns against 3.521 ns for their ``clk_core`` registers, 0.506 ns
late in the block, inside 0.6 ns but with less room than run K3's
0.252 ns early. The top's ``clk_fe`` tree arrival is not held by the
flow; it is the builder's balance of the east branch.

Stricter antenna deck, partition
--------------------------------

The net at 200.80 is the input of a hold cell on a receiver word
register's output, ``u_receiver_a.word[41]`` into ``hold8352/A`` (a
``sg13g2_dlygate4sd3_1``), with 196.9 of the ratio on Metal2. The router's
checker reads 196.93 at Metal2 against a cumulative limit of 200 and
reports no violation; the stricter deck adds the 3.9 of Metal1. A
``repair_antennas -ratio_margin 30`` on the routed partition found no
violation on the net either: the margin does not reach it. An added
repair at that margin after the ECO's route, which placed 8 diodes on the
first pass, left the net as it was (200.80).

A diode beside each gate whose cumulative ratio reaches 85% of a limit of
at most 400 in the checker's verbose report did close it in a trial on a
copy of the partition: 14 gates on the first ECO pass, none on the
second, and the stricter deck's worst ratio fell to 169.34 (PASS). Five
of the 14 gates are input buffers behind ``fe_word_b`` pins, so the
partition's pin loads and views change with it, and the top is built
again from those views. It was not taken into the release's partition:
on this build a change of the partition's views moved the top's tree
stage as above, and there was no time for a third top build before the
release run. The top takes the diodes in each of its ECO passes. The
trial also showed that a diode can be a net's ninth load (a ``buf_1``
that already drove 8, repaired in the next pass), so a net with 8 loads
gets none (commit 0535216).

Top ECO
-------

The top's first ECO pass now places its own ``clk_core`` registers in the
window that the partitions' registers leave: from the partitions'
``clk_core`` pin arrivals on the route stage's extraction and their views'
earliest and latest clock tree paths (1.370 and 1.871 ns at slow), a top
register may lie from the partitions' latest register less 0.8 ns to their
earliest register plus 0.8 ns, each bound 0.07 ns inside. An early group
gets a delay cell in front of the highest tree cell above it whose
registers can all take it, a late group moves ahead of the buffer that
feeds it. On this build the window was 3.160 to 4.060 ns and the top's
registers lay at 3.319 to 3.780 ns, so the pass changed nothing; in run
K3 they lay at 3.103 to 4.136 ns.

Later ECO passes also split each net within 3% of a capacitance limit on
the ECO's extraction (run K3's pin read 300.1 fF against 300 in sign-off
where the ECO read it under the limit), and every pass puts a diode beside
each top gate at 85% or more of a cumulative antenna limit: 103 gates on
the first pass of this build.

The first ECO pass of this build stopped after it had written its
database and extraction, with STA-0341 (incomplete command at the end of
the file): ``flow/lib/eco.tcl`` was edited in the working folder while the
pass read it line by line. The later passes were run from a copy of the
commit, on the first pass's files.
