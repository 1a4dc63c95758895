K2: first release build of release 1.4
======================================

Two fresh clones of commit ddb2f7e, each with an empty build folder, ran
``make signoff THREADS=4 THREADS_concentrator=6 SIGNOFF_JOBS=6`` side by
side on one 15-core machine (K2a and K2b). Both gave the same sign-off
figures, the same failures and the same stricter antenna markers to the
last digit. The partition took 17 minutes to its views, the top 72 minutes
from floorplan to views, and sign-off 8 and 20 minutes. The excerpts are
``k2_signoff.txt`` (sign-off's summary of both levels) and
``k2_layout_report.txt`` (the layout reports' clock tables and the
stricter antenna deck's markers).

Both power goals were met: 14.052 mW for ``stream_partition`` (goal 16.0,
release 1.3 17.055) and 63.746 mW for ``concentrator`` (goal 80.0, release
1.3 89.067). The trees were run J1's: partition ``buf_8`` root and trunk,
``buf_4`` leaves, top ``buf_8`` throughout. Sign-off failed at both levels
all the same, and so did three of the project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause found
     - Change (commit 4bb025b)
   * - partition ``electrical``, fanout
     - ``clkbuf_0__07490_`` drives 32 loads, ``clkbuf_1_0_0_clk_fe_regs`` and ``clkbuf_1_1_0_clk_fe_regs`` 16 each, against 8
     - the tree builder, with buffers 200 um apart, put no level between a gate's root buffer and 32 buffers close together; the 138 registers below it were the latest of ``clk_core`` (2.01 to 2.06 ns)
     - each tree buffer over 8 loads is cloned on its own input net, so no level is added
   * - top ``clocks``, port register window
     - ``u_merge.list_entries_q[525]`` at 4.628 ns against a mean of 3.932 ns (0.5 ns allowed)
     - partition 1's list capture gate sat behind eleven delay buffers on the slower half of the trunk: its 304 registers at 4.49 to 4.65 ns, partitions 2 and 3 at 3.72 to 3.86 ns. The tree stage had it 0.32 ns after the top's mean already, and routing doubled that
     - a list capture gate more than 0.1 ns after the top's mean at the tree stage moves ahead of the buffer that feeds it, one at a time
   * - layout report, block ``clk_core`` skew
     - 1.057 ns against 0.8 ns
     - the same branch (4.652 ns), against the earliest top registers at 3.595 ns
     - as above, and the top's trees back to release 1.3's ``buf_16`` root and buffer list, with which run H1 routed to 0.703 ns
   * - layout report, ``clk_link`` insertion
     - 2.592 to 2.713 ns against 2.5 to 2.7 ns
     - the root delay was set to 2.542 ns on placement wires, as in release 1.3, but the ``buf_8`` tree read 0.13 ns more once routed, where release 1.3's ``buf_16`` tree read about 0.02 ns more
     - the ``buf_16`` trees as above
   * - top ``electrical``, capacitance
     - ``wire19684/X`` (a ``buf_1`` that the first ECO pass added) at 300.9 fF against 300 fF, at slow
     - the ECO's own extraction read it under the limit
     - the top's ECO repairs capacitance with a 20% margin in place of 10%
   * - stricter antenna deck
     - 200.80 at a partition net (Metal2) and 202.24 at a top net (Metal4), against 200
     - the router's checker flagged neither, and the flow's repair takes nets from 80% of its limit
     - repair takes nets from 70% (margin 30)
   * - layout report, partition alone, ``clk_fe`` against ``clk_core``
     - ``clk_fe`` mean 0.703 ns before ``clk_core`` at the partition's own registers with ideal clock pins, against 0.6 ns either way
     - the ``buf_8`` root and the delay buffers put ``clk_core`` at 1.888 ns in the partition and ``clk_fe`` at 1.185 ns. In the block the top brings each partition's ``clk_fe`` pin later than its ``clk_core`` pin, and the flat figure was 0.380 ns early, within the bound
     - none: see below
   * - ``record`` at both levels
     - power, cell area and setup slack moved beyond the tolerance of ``runs/signoff.csv``, which holds run H1's figures
     - the changes of release 1.4
     - the release run records its own figures with ``--record``

The partition alone was not changed for its ``clk_fe`` offset. The bound
in the specification (Clock relations) comes from the slack of the paths
between the two clocks in the block, which run from the top's ``clk_fe``
registers into the partitions' ``clk_core`` registers, and the layout
report of the top judges it on flat timing. Bringing ``clk_fe`` later inside
the partition would move its capture of the ``fe_word`` inputs later against
the top's port budgets, a change that this build did not try. The partition
level's line of the layout report stays as it is and fails; it is an open
item of the release.

The rest passed on both builds: the other sign-off checks at both levels
(bench, coverage 100/100 and 100/99.5, mutants 93.3%/100% and 90.0%/100%,
equivalence, LVS, DRC, IR drop, slack at every corner and mode: partition
setup +0.303 ns and hold +0.016 ns, top setup +0.153 ns and hold
+0.049 ns), flat timing (PASS, both modes, three corners), the hold report
(worst +0.016 ns at fast), four-state, the scan shift simulation at both
levels, the partition's utilization (51.81%), spare reach and share, and
286 of 286 and 806 of 806 spare outputs with a free access.
