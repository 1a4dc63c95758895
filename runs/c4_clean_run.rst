C4: a clean build of both levels
================================

``make -j2 signoff THREADS_concentrator=12 SIGNOFF_JOBS=12`` in a fresh
clone of commit 09146a0 with an empty build folder, started at 10:46 and
ended at 13:12 (2 h 26 min): the partition on four threads, the top on
twelve. It is the build of run C3 with the ECO of commit 09146a0. The
clone had no lock folder beside it, so ``lock`` was not applicable in this
run; the ``--record`` run below compared it.

.. image:: images/concentrator_routed_c4.png

Results
-------

Every sign-off check passed at both levels except ``record`` at the top::

   SIGNOFF PASS stream_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL concentrator (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
   FAIL  record       13 of 20 items passed, 0 s
           fail cell_area_um2: 6.6863e+05, recorded as 5.6093e+05 (within 1.12e+04)
           fail excepted_endpoints: 1376, recorded as 1380 (within 0.02)
           fail power_mw: 88.826, recorded as 77.461 (within 1.55)
           fail setup_slack_ns: 0.28184, recorded as 0.10185 (within 0.167)
           fail synth_cells: 28075, recorded as 26367 (within 527)
           fail timed_endpoints: 20779, recorded as 15836 (within 317)
           fail wire_length_um: 3.5082e+06, recorded as 3.3743e+06 (within 6.75e+04)
   four_state: PASS (stream_partition concentrator)
   scan_shift: PASS (both levels, 5 and 25 chains)
   layout_report: PASS stream_partition
   layout_report: PASS concentrator
   flat_timing: PASS concentrator
   hold_report: PASS concentrator

``record`` holds a run's figures to those of the last ``--record`` run in
``runs/signoff.csv``, which were run C2's. The register at the merge inputs
(commit e158b4c) adds 1,236 flip-flops and 4,943 timed endpoints, and the
top's setup slack, cell area, wire length and power moved with it, so the
top's figures were recorded again from this run's layout (below). The
partition's figures equal C2's, and its ``record`` check passed.

``signoff run signoff/concentrator.toml --record`` on this layout, in a
clone of commit cffb026 (which adds only run C3's record to 09146a0) with
the lock folder beside it, then passed every check and wrote the top's
figures to ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS concentrator: 30 passed; not applicable: frozen, rebuilt, faults, record

A first attempt at that run stopped in ``lvs`` ("nothing shows that this
macro is clean"), since it looked for the partition's sign-off under its
own build folder, where there was none. With that folder linked to C4's,
``lvs`` found the partition's passing run. ``make hold-report``, ``make
check-views`` and ``make handoff`` ran on C4's build afterwards: the hold
report page was written again, the view check passes at every corner
(clock-to-output at slow -1.2 ps, against 27.5 ps in run C2), and the
hand-off holds its 20 files.

The partition's netlist and GDS are byte for byte those of runs C2 and C3.
The top's route stage is C3's (setup -0.665 ns at slow).

Flow against sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Flow (``5_3_eco.rpt``)
     - Sign-off
     - Flat timing
   * - Setup, func, slow
     - +0.282
     - +0.282 (0.281839)
     - +0.282
   * - Setup, func, fast
     - +1.972
     - +1.972 (1.971872)
     - +1.972
   * - Hold, func, slow
     - +0.124
     - +0.124 (0.124047)
     - +0.124
   * - Hold, func, fast
     - +0.052
     - +0.052 (0.052259)
     - +0.026
   * - Hold, shift, slow
     - not timed
     - +0.044 (0.044394)
     - +0.044
   * - Hold, shift, fast
     - not timed
     - +0.069 (0.068794)
     - +0.026

The flow and sign-off agree within 1 ps on the top's own paths. Flat
timing's +0.026 ns at fast is a path inside partition 3
(``u_receiver_b.word[20]`` to ``u_sram_b_lo`` ``A_DIN[20]``), which the
partition's own sign-off gives +0.023 ns and the top's sign-off does not
time. The shift hold path that flat timing and sign-off judged apart in
run T6 (``u_packer.frame_data`` to ``u_serializer.link_frame``) now reads
+0.044 ns in both.

ECO passes (the flow's reports, on its extraction of each corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Slew, capacitance misses
     - Cells added, resized; nets routed again
   * - route
     - -0.665 (40 endpoints)
     - -0.088
     - 7, 11
     -
   * - pass 1
     - -0.280 (6)
     - +0.001
     - 4, 10
     - 65, 74; 357
   * - pass 2
     - +0.260
     - +0.052
     - 0, 0
     - 54, 26; 162
   * - pass 3
     - +0.282
     - +0.052
     - 0, 0
     - 2, 2; 9

In pass 1 the partitions' clock pins were balanced to 4.013 ns (the latest
partition), with one ``sg13g2_buf_2`` ahead of partition 0's pin driver
and one ``sg13g2_dlygate4sd1_1`` ahead of partition 2's. In pass 3
``repair_design`` stopped with RSZ-0074 and was left out, as in run C2::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15366/X' and net 'net15365' at grid (1602000, 1306800): found route to 1 pins, expected 3
   eco: repair_design stopped with RSZ-0074 and is left out of this pass

The pass's own extraction and sign-off then found no slew, capacitance or
fanout miss.

Clock trees
-----------

From the flat layout report (``c4_layout_report.txt``), at slow::

   clk_core  concentrator register                4129   3.580   3.859   4.208   0.629
   clk_core  u_partition_0 register+sram          1211   3.952   4.076   4.204   0.252  skew 0.6 met
   clk_core  u_partition_3 register+sram          1211   3.902   4.027   4.154   0.252  skew 0.6 met
   clk_core  whole block register+sram            8973   3.580   3.961   4.208   0.629  skew 0.8 met, insertion 5.1 met
   clk_link  concentrator register                 341   2.570   2.596   2.650   0.080  insertion 2.5 to 2.7 met

The ``clk_core`` skew over the block is 0.629 ns against 0.8 (run C2:
1.347 ns). With the merge's inputs registered, the partitions' clock pins
are balanced to the top's registers instead of early, and their registers
arrive at 3.90 to 4.20 ns, inside the top's 3.58 to 4.21 ns.

``clk_fe`` arrives 0.511 ns before ``clk_core`` at the partitions'
registers (mean against mean). The plan asks for 0.3 ns. The layout report
prints it and does not judge it, and every ``clk_fe`` to ``clk_core`` path
meets hold (+0.041 ns at fast) and setup.

Hold
----

The hold report (``c4_hold_report.txt``) passes every clock pair, SRAM pin
group and scan link. Hold buffers are 3.41% of the partition's standard-cell
area and 2.23% of the top's (914 cells, 14,925 um2), against 10%.

Not run
-------

The stricter antenna deck of the kit (the copy described in the sign-off
command's closing notes, ``signoff help closing``) was run by hand with
KLayout on the partition's GDS and on the top's GDS, outside ``make``. It
marks one gate inside ``u_sram_a_lo`` of the partition, beside the macro's
``A_ADDR[2]`` pin, at a cumulative ratio of 240 against 200 (Metal2 83,
Metal4 152), and in the top one gate of the scan flip-flop
``u_merge.u_merge_upper.middle_q[1][29]`` at 200.5 against 200. The kit's
own deck and sign-off pass both. Neither was fixed.
