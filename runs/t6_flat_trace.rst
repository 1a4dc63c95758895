T6 flat trace: flat timing against sign-off on the top's own paths
==================================================================

On run T6's sign-off files the flat timing missed hold on two paths whose
ends both lie in the top, where the partition views play no part, and
sign-off passed them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Path
     - Flat (ns)
     - Sign-off (ns)
   * - func, fast
     - ``u_config.stream_enable[3]`` to ``u_scheduler.first_seen``
       (``clk_fe`` to ``clk_core``)
     - -0.058
     - +0.035
   * - shift, slow
     - ``u_packer.frame_data[101]`` to ``u_serializer.link_frame[101]``
     - -0.070 (108 endpoints)
     - +0.017

Sign-off's own timing script of each mode and corner (``sta.tcl`` beside
its log in ``build/signoff/concentrator/timing``) was run again in a
scratch folder, unchanged apart from its output folder, with
``report_checks -format full_clock_expanded -fields {slew cap input_pins
fanout}`` on the path in place of its reports. The flat session was run on
the same files with the same report. Each session was then run once more
with the other one's standard-cell Liberty.

Both timers read the same constraints file with the same case analysis,
5% early and late derates on cells and nets, propagated clocks and 50 ps of
hold uncertainty, and both run on-chip variation with reconvergence
pessimism removed. Both read the same top SPEF at each corner, with the
capacitance scaled in its header (``*C_UNIT 0.88 PF`` at fast, 1.12 at
slow). The annotation report gives one partially annotated driver in each,
and the same split net (``net14108``, driven by ``place14109``). Every
stage of both paths nevertheless differs a little, and always the same
way. The launch clock and the data see lighter loads in the flat session
and the capture clock heavier ones:

.. list-table:: func, fast, hold (times in ns)
   :header-rows: 1

   * - Point
     - Sign-off
     - Flat
   * - ``u_clock_mux_fe.u_mux/X`` (launch), load and arrival
     - 69.9 fF, 0.1271
     - 57.0 fF, 0.1163
   * - ``u_config.stream_enable[3]$_DFF_PN1_/CLK``
     - 1.4607
     - 1.4172
   * - ``u_scheduler.first_seen$_DFFE_PN0P_/D``
     - 2.1328
     - 2.0676
   * - ``clkbuf_3_1_2_core_clock_regs/X`` (capture), load and arrival
     - 301.2 fF, 1.7923
     - 307.5 fF, 1.8111
   * - ``u_scheduler.first_seen$_DFFE_PN0P_/CLK``
     - 2.1520
     - 2.1793
   * - uncertainty, pessimism removed, library hold
     - 0.050, 0, -0.1039
     - 0.050, 0, -0.1034
   * - slack
     - +0.0347
     - -0.0583

.. list-table:: shift, slow, hold (times in ns)
   :header-rows: 1

   * - Point
     - Sign-off
     - Flat
   * - ``u_clock_mux_core.u_mux/X`` (launch), load and arrival
     - 206.1 fF, 0.7585
     - 203.5 fF, 0.7507
   * - ``u_packer.frame_data[101]$_DFF_P_/CLK``
     - 3.7418
     - 3.6937
   * - ``u_serializer.link_frame[101]$_DFF_P_/D``
     - 4.0634
     - 4.0123
   * - ``clk_link_root_delay17306/X`` (capture), load and arrival
     - 82.9 fF, 2.6491
     - 85.0 fF, 2.6669
   * - ``u_serializer.link_frame[101]$_DFF_P_/CLK``
     - 4.2551
     - 4.2957
   * - uncertainty, pessimism removed, library hold
     - 0.050, -0.0159, -0.2433
     - 0.050, -0.0208, -0.2421
   * - slack
     - +0.0175
     - -0.0704

Cause
-----

The two sessions read different revisions of the standard-cell Liberty.
Sign-off reads the platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3 of June 2025),
and the flat session read the kit's copy under ``$PDK_ROOT`` (revision
0.1.4 of November 2025), as the flow's stages did at T6. Nominal pin
capacitances are equal. In 0.1.4, however, 392 of the 412 rise and fall
capacitance ranges of each library have a spread (21 to 25% of nominal on
average, by corner), while in 0.1.3 every range is a single value. The
timer takes the low end on early paths and the high end on late ones, so a
hold check sees an earlier launch and data and a later capture. The delay
and constraint tables of ten cells differ as well (``a21oi``, ``a22oi``,
``nand4``, ``nor4``, ``o21ai`` and the ``dfrbpq`` and ``sdfrbp``
flip-flops), none of them on these paths.

Swapping the cells' Liberty swaps the results exactly. Sign-off's session
with 0.1.4 reads -0.0583 and -0.0704 ns (108 failing endpoints at shift
slow, the same set as the flat), and the flat session with 0.1.3 reads
+0.0347 and +0.0175 ns. In each pair the path reports agree to 0.1 ps at
every stage. Along these paths the flat session and sign-off time the top
identically, so neither the partitions' pin loads nor their clock networks
enter them.

Fix
---

The flat session (``scripts/flat_session.tcl``, shared with the hold and
layout reports) now reads the cells from the platform's Liberty, which
sign-off reads, and the SRAM from the kit as before. It logs each library
with its revision and date, and the flat timing table lists them, so that
a comparison with sign-off shows the libraries first. The flat path report
now shows input pins, with four digits. A missing Liberty stops the
session (``tests/cases/flat_timing_missing_library.sh FOLDER``).

``scripts/flat_timing.sh --level concentrator --source signoff --out
/var/cache/stannite-stc/flat_trace`` on T6's sign-off files (six sessions,
5 min 51 s on four threads):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Sign-off
     - Flat before
     - Flat after
   * - func fast hold, ``u_scheduler.first_seen``
     - +0.035
     - -0.058
     - +0.035
   * - func fast hold, whole block
     - +0.035
     - -0.058 (2 endpoints)
     - +0.027 (``u_partition_3`` SRAM ``A_DIN[3]``)
   * - func typical hold
     - +0.132
     - +0.065
     - +0.092
   * - shift slow hold, ``u_serializer.link_frame[101]``
     - +0.017
     - -0.070 (108 endpoints)
     - +0.017
   * - shift typical hold
     - +0.058
     - -0.009 (2 endpoints)
     - +0.058
   * - shift fast hold (output hold at ``scan_out[20]``)
     - -0.076 (6 endpoints)
     - -0.031 (2 endpoints)
     - -0.031 (2 endpoints)
   * - func slow setup
     - -0.259 (50 endpoints)
     - -0.318 (150 endpoints)
     - -0.110 (11 endpoints)

What the later revision would cost
----------------------------------

Against revision 0.1.4, sign-off's figures are optimistic. The flow built
T6, and wrote the partition's views, with the kit's copy, so sign-off
timed the top's cells with another revision than the one its layout was
closed on. Sign-off's own sessions rerun with 0.1.4 read func slow setup
-0.415 ns (300 endpoints) in place of -0.259 (50), func fast hold -0.058 ns
(1 endpoint), shift slow hold -0.070 ns (108), shift typical hold -0.009 ns
(2), and shift fast output hold -0.080 ns (5). Which revision describes the
cells better was not checked. The flow, the partition's views and sign-off
must read one revision. Sign-off takes its kit's copy unless the
configuration names a Liberty for each corner.

What still differs
------------------

With the same Liberty, the flat figures differ from sign-off's only where
the hierarchy enters, by these three causes:

- Paths that start or end in a partition. Sign-off's view is pessimistic in
  setup there. Its worst func slow path, from ``u_partition_3`` to
  ``u_merge.u_merge_lower.front_q[1][92]``, reads -0.259 ns, and -0.049 ns
  flat. The flat worst, -0.110 ns, lies in the top and reads the same in
  sign-off. In hold the view is optimistic by up to 0.23 ns, at slacks
  above 1 ns.
- Loads of partition pins. The partition views give each input pin one
  capacitance at every corner, from the flow's single nominal extraction
  (``cfg_window_a[1]``: 106.8 fF slow, 107.0 fF fast), while the flat
  session reads sign-off's partition SPEF, scaled per corner. At fast the
  net of ``u_config.window[1]`` carries 120.4 fF in sign-off and 107.2 fF
  flat, and its hold slack to ``u_config.window[9]`` reads 0.3886 ns
  against 0.3515. Top paths of this kind differ by up to 0.047 ns, none of
  them near the worst.
- Port budgets. The constraints count them from the mean register arrival.
  Sign-off averages the top's own registers, the flat session every
  register of the block, partition registers and SRAM clock pins included.
  ``clk_scan`` at fast averages 1.830 ns over the top's registers and
  1.783 ns over the block, and ``clk_core`` at slow 4.012 and 3.937 ns.
  The flat output hold at ``scan_out[20]`` therefore reads -0.031 ns where
  sign-off reads -0.076. The integration notes count the budgets from the
  block's port registers but publish sign-off's means, which cover every
  register of the top and none of the partitions'.

The hold report (func, fast) and the layout report were run on the edited
session and give the figures of T6 (hold buffers 1.49% of the top's cell
area, ``clk_core`` skew 1.002 ns across the block). The partition's
own sign-off was not rerun with 0.1.4, and the other modes and corners of
the pin-load and port-budget differences were not traced path by path.
