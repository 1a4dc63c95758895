M4: development build of commit 7e2f84d's ECO passes
=====================================================

Run M4 takes run M2a's build (commit 3407a23) through the top's route
stage and runs the top's three ECO passes, its final stage and views with
the flow files of commit 7e2f84d: the split buffer halfway between driver
and far loads, with load names found by the timer (commit e7bdee0), and
the partitions' ``clk_core`` balance by the delay of their own delay cells
(commit 7e2f84d). ``make concentrator-views THREADS=4
THREADS_concentrator=10`` in a frozen copy of the working tree under
``/var/cache``, from 05:23 to 06:53 UTC.

What was carried over, and why it stands for a build of commit 7e2f84d:
the commits after 3407a23 change only ``flow/lib/eco.tcl`` and
``flow/concentrator/eco.tcl``. The partition runs neither the split nor the
balance, so its two ECO stages' stamps were written again by hand for the
new file contents, and its final database, GDS, views and sign-off are run
M2's (partition SIGNOFF PASS, 30 checks). The top's stages through the
route read neither file. The top's three ECO passes, final stage and
views ran in full.

First ECO pass
--------------

.. code-block:: text

   eco: u_partition_1/clk_core registers at 3.468 ns as timed, 0.000 ns in its delay cells, 0.119 ns early
   eco: u_partition_3/clk_core registers at 3.424 ns as timed, 0.000 ns in its delay cells, 0.163 ns early
   ...
   eco: u_partition_1/clk_core registers at 3.496 ns as timed, 0.174 ns in its delay cells, -0.054 ns early
   eco: u_partition_2/clk_core registers at 3.624 ns as timed, 0.124 ns in its delay cells, -0.022 ns early
   eco: u_partition_3/clk_core registers at 3.411 ns as timed, 0.195 ns in its delay cells, -0.032 ns early

One ``buf_2`` a partition for partitions 1 to 3 (run M2: two, one and
three). Partition 3 reads 0.013 ns earlier after its ``buf_2`` though the
cell itself adds 0.195 ns: the wire into its driver that the timer drops
once the net is changed. On the pass's own extraction the partitions'
mean registers lie at 3.545 to 3.643 ns (run M2's third pass: 3.568 to
3.777 ns); sign-off's flat arrivals came 0.097 to 0.103 ns later than
that estimate at every partition, in both runs, from the view's insertion
against the partition's own extracted tree.

Second pass: the nets over a capacitance limit split, the register of run
M2 among them (``sg13g2_buf_4 for 1 of 2 loads of
u_config.written_window[37]``); no capacitance miss is left.

Results
-------

Layout report of the top on sign-off's netlists and parasitics (flat, slow,
``func``): PASS.

.. code-block:: text

   clk_core  concentrator register                4129   3.237   3.461   3.933   0.696
   clk_core  u_partition_0 register+sram          1211   3.328   3.648   3.826   0.498  skew 0.6 met
   clk_core  u_partition_1 register+sram          1211   3.347   3.667   3.845   0.498  skew 0.6 met
   clk_core  u_partition_2 register+sram          1211   3.426   3.746   3.924   0.498  skew 0.6 met
   clk_core  u_partition_3 register+sram          1211   3.326   3.647   3.824   0.498  skew 0.6 met
   clk_core  whole block register+sram            8973   3.237   3.578   3.933   0.696  skew 0.8 met, insertion 5.1 met
   clk_fe    whole block register+sram            1040   3.815   4.069   4.273   0.459  insertion 5.1 met
   clk_link  concentrator register                 341   2.574   2.596   2.648   0.074  insertion 2.5 to 2.7 met
   clk_fe mean minus clk_core mean at the partitions' registers: +0.402 ns  within -0.6 to +0.6 ns met
   spare outputs with a free access 806 of 806  every output met

The block's ``clk_core`` skew is 0.696 ns (run M2: 0.817, run L2: 0.718);
the top's own registers now set both ends of it.

Scan shift through the top's 25 chains on the final netlist: PASS.

Flat timing on sign-off's netlists and parasitics: PASS, worst setup
+0.039 ns (``func`` at slow, ``u_merge.u_merge_lower.middle_q[0][131]``),
worst hold +0.024 ns (fast). Hold report: PASS, hold buffers 0.78% of the
top's cell area. Stricter antenna deck on the top's GDS with the
partitions: PASS, worst 176.06 inside a partition copy.

Top sign-off (``signoff run signoff/concentrator.toml``, ``-j 8``, 06:54
to 09:05; DRC alone took 7,265 s at this job count): SIGNOFF FAIL, 27
checks passed (``drc``, ``electrical`` with no capacitance, slew or fanout
miss, ``slack``, ``power``, ``ir``, ``clocks``, ``goals`` among them), three
failed:

.. code-block:: text

   ERROR lvs          10 of 11 items passed
         error inside/stream_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed
         fail stream_partition: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 20 items passed
         fail power_mw: 9.0534, recorded as 65.352 (within 1.31)
         fail setup_slack_ns: 0.039313, recorded as 0.23583 (within 0.167)

``lvs`` and ``levels`` fail because the partition's sign-off folder in this
build was copied from run M2a's, which judged the same GDS byte for byte
in another folder; sign-off does not tie that run to this folder's file.
Without the tie the top's power figure counts its own cells only
(9.053 mW; with four partitions at 14.081 mW, 65.38 mW). The partition's
sign-off was not run again here for lack of time. The setup slack lies
0.197 ns from run L2's recorded +0.236 ns, beyond 2% of the period, and
``runs/signoff.csv`` is to be renewed from a build of this flow before the
release run. Sign-off's endpoint slacks give hold +0.014 ns in ``shift``
at slow (``func``: +0.055 ns at fast).

Partition sign-off and record, in the same folder
--------------------------------------------------

On 2026-12-23 the partition's sign-off ran again in run M4's folder
(``signoff run signoff/stream_partition.toml -D build=build --out
build/signoff/stream_partition -j 4``, 09:14 to 09:23 UTC): SIGNOFF PASS,
29 checks passed (``lock`` not applicable outside the checkout's
folder), the same figures as run M2 (14.081 mW, setup +0.325 ns, hold
+0.024 ns). The top's run with ``--only
bench,size,placement,routing,power,slack,exceptions,levels,lvs --record``
(09:24 to 09:38) passed all nine checks, ``lvs`` and ``levels`` among
them, and wrote 17 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  power        5 of 5 items passed, 213 s
           note: each stream_partition counts with the 14.08 mW of its own run
   PASS  lvs          10 of 10 items passed, 383 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6.716e+05 wire_length_um=3.5196e+06 power_mw=65.379
            period_ns=8.332 setup_slack_ns=0.039313 hold_slack_ns=0.013844 ...

So the ``lvs`` and ``levels`` failures of the top's full run above were
the copied folder's, and the block's power with four partitions at their
own figure is 65.379 mW. ``timed_endpoints`` is not among the renewed
figures (none of the nine checks gave it) and keeps run L2's 20802.

The fanout count of the third pass
----------------------------------

The third pass's report read ``fanout19843/X`` at 9 loads against 8,
where sign-off's ``max_fanout`` reports read at most 8
(``_20852_/Y``) in both modes at all three corners. On the final database
the net of ``fanout19843/X`` drives eight scan-enable pins (``SCE`` of
seven scan flops and one clock gate) and the diode ``ANTENNA_474``. The
flow's timing constraints release the case analysis on ``scan_en``
(``constraints/concentrator.flow.sdc``), so that the flow builds and
repairs the scan-enable tree; both of sign-off's modes hold ``scan_en``
at a constant (``func`` 0, ``shift`` 1), and a net at a constant is not
among the reported fanout pins. The net is the scan-enable tree, which
does switch between shift and capture; its slew and capacitance met
their limits in the flow's own report, which times it. It stays listed
as a weakness: nine pins against a fanout limit of 8, the ninth a diode.
