M2: release attempt from commit 3407a23
=======================================

Two fresh clones of commit 3407a23 (M2a and M2b), each with an empty build
folder under ``/var/cache``, started ``make signoff THREADS=4
THREADS_concentrator=10 SIGNOFF_JOBS=12`` side by side at 02:15 UTC, M2b at
a lower scheduling priority. No commit was pulled into them. Run M1's top
ran beside them until 03:24.

M2b was stopped in the top's third ECO pass once M2a's sign-off had failed.
M2a's ``make signoff`` was stopped at about 05:20 by the command that stopped
run M3's two clones (its command line was the same), after sign-off and the
layout reports and while flat timing ran; the sub-make of the reports ran
on to the end of flat timing and the hold report, both PASS.

Partition
---------

The partition's final database and GDS are run M1's, byte for byte, in
both clones. SIGNOFF PASS, 30 checks (``lock`` among them): power
14.081 mW, setup +0.325 ns at slow, hold +0.024 ns at fast, utilization
51.82%, IR drop 0.032%. Stricter antenna deck: PASS, worst 191.78. Layout
report: PASS.

Top
---

SIGNOFF FAIL on two checks, ``electrical`` and ``record``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config.written_window[37]$_DFF_PN1_/Q 308.3 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_config.written_window[37]$_DFF_PN1_/Q 308.3 fF (at most 300)

   FAIL  record       19 of 20 items passed
         fail setup_slack_ns: 0.004515, recorded as 0.23583 (within 0.167)

The top's setup slack at slow, +0.005 ns, lies further from run L2's
recorded +0.236 ns than the record check allows (2% of the period); the
third ECO pass's route took it from +0.064 to +0.004 ns in the flow's own
extraction, on ``u_merge.u_merge_lower.middle_q[0][131]``. Every other
check passed, ``goals`` and ``lock`` among them: power 65.393 mW, hold
+0.002 ns (``shift`` at slow), IR drop 0.071%. Flat timing PASS; stricter antenna deck PASS, worst
177.58 on the top's GDS with the partitions in it (run L2: 200.80 from the
partition). The layout report FAILS on one line:

.. code-block:: text

   clk_core  u_partition_0 register+sram          1211   3.345   3.666   3.843   0.498  skew 0.6 met
   clk_core  u_partition_1 register+sram          1211   3.423   3.744   3.921   0.498  skew 0.6 met
   clk_core  u_partition_2 register+sram          1211   3.424   3.744   3.922   0.498  skew 0.6 met
   clk_core  u_partition_3 register+sram          1211   3.553   3.874   4.051   0.498  skew 0.6 met
   clk_core  whole block register+sram            8973   3.234   3.624   4.051   0.817  skew 0.8 MISSED, insertion 5.1 met
   clk_fe mean minus clk_core mean at the partitions' registers: +0.322 ns  within -0.6 to +0.6 ns met

Causes
------

Capacitance. The register's output drives its neighbour's ``D`` and, as a
scan link, the ``SCD`` of ``u_config.written_window[27]`` 1 mm away. The
second and third ECO passes both listed the net over its limit and wrote
``sg13g2_buf_4 for 1 of 2 loads``, but no buffer was added: the load's
database name holds escaped brackets, the flow escaped them a second time,
the timer found no pin, and ``insert_buffer`` with an empty load list did
nothing and reported no error. The buffer would also have gone beside the
far load, which leaves the driver's 1 mm of wire as it was.

Skew. The first ECO pass read the partitions' ``clk_core`` registers at
3.587 to 3.624 ns once balanced, and they came 3.666 to 3.874 ns in
sign-off. Partition 0, which took no delay cell, moved 0.083 ns; partition
3 moved 0.276 ns. The balance put its cells in front of each pin's driver
and timed the result again, but repair times a changed net with no wire,
and the changed net is the tree's wire into the driver: after its first
``buf_2`` partition 3 read 0.013 ns earlier, not later, and it got three
for a need of 0.163 ns. Partition 3's latest register (4.051 ns) then lay
0.817 ns after the top's earliest (3.234 ns), which the pass had read as
inside its window.

Both are fixed in the flow (commit e7bdee0 for the split; the balance in
the commit after it) and were tried in run M4.
