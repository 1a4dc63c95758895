Runs
====

Every run that decided something, with the figures of its reports. WNS and
TNS are clk_core at the slow corner (1.08 V, 125 C) with 5% derate and the
setup uncertainty, before the clock tree (ideal clocks) unless the stage says
otherwise. Hold, routing and DRC figures appear once a run reaches those
stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - both
     - 9693cd5
     - synthesis
     -
     -
     -
     -
     -
     - 157,500 / 491,000
     - s1_first_synthesis.rst
   * - P1
     - partition
     - d3ec56a
     - global placement
     - +0.831
     - 0
     - not run
     - 0
     - not run
     - 192,384
     - p2_partition_placed.rst
   * - T1
     - top
     - d3ec56a
     - global placement
     - -2.120
     - -167.4
     - not run
     - 2,999
     - not run
     - 605,630
     - t1_top_first_placement.rst
   * - P2
     - partition
     - 63d1d95
     - global placement
     - +0.818
     - 0
     - not run
     - 0
     - not run
     - 194,489
     - p2_partition_placed.rst
   * - P3
     - partition
     - 660c837
     - global placement, chains stitched
     - +0.631
     - 0
     - not run
     - 0
     - not run
     - 190,632
     - p3_partition_with_chains.rst
   * - T2
     - top
     - 660c837
     - global placement, chains stitched
     - +0.621
     - 0
     - not run
     - 0
     - not run
     - 437,274
     - t2_top_placed.rst
   * - R1
     - partition
     - 20e0928
     - routed, GDS, full sign-off (OPEN)
     - +0.563 (extracted)
     - 0
     - -0.236 (shift, fast)
     - 0
     - 2 (M3.b)
     - 218,730
     - r1_partition_routed.rst
   * - E1
     - partition
     - 99fbd84
     - ECO on a copy of the routed partition
     - +0.564 (extracted)
     - 0
     - +0.040 (fast)
     - 0
     - not run
     - 218,730 plus 45 cells
     - e1_partition_eco.rst
   * - R2
     - partition
     - 81191b2
     - routed, ECO, GDS, full sign-off (PASS)
     - +0.588 (extracted)
     - 0
     - +0.026 (fast)
     - 0
     - 0
     - 218,584
     - r2_partition_signed_off.rst
   * - T3
     - top
     - 87c259f
     - clock trees
     - -0.083 (estimated)
     - -1.5
     - +0.095 (fast)
     - 0
     - not run
     - 505,524
     - t3_top_clock_tree.rst
   * - T4
     - top
     - 08ca94d
     - routed, GDS, full sign-off before the ECO stage (FAIL)
     - -1.095 (extracted)
     - -181.4
     - -0.471 (shift, fast)
     - 0
     - 0
     - 523,705
     - t4_top_routed.rst
   * - T5
     - top
     - 69f2b06
     - routed, ECO, GDS, full sign-off (FAIL)
     - -0.880 (extracted)
     - -99.8
     - -0.471 (shift, fast)
     - 0
     - 0
     - 526,285
     - t5_top_eco.rst
   * - C1
     - both
     - 946de05
     - make signoff from a clean checkout: partition PASS, top OPEN
     - -0.880 (top, extracted)
     - -99.8
     - -0.471 (top, shift, fast)
     - 0
     - 0
     - 526,285 (top)
     - c1_clean_checkout_signoff.rst
   * - T6
     - top
     - 80ee563
     - from synthesis: routed, ECO, GDS, full sign-off (FAIL)
     - -0.259 (extracted)
     - -2.68
     - -0.076 (shift, fast)
     - 0
     - 0
     - 560,641
     - t6_top_closure.rst
   * - R3
     - partition
     - f9e61df
     - rebuilt with sign-off's Liberty and extraction per corner, two ECO passes, full sign-off (PASS)
     - +0.439 (extracted)
     - 0
     - +0.023 (fast)
     - 0
     - 0
     - 218,329
     - r3_partition_signoff_timing.rst
   * - T7
     - top
     - f9e61df to 7c8baab
     - routed with sign-off's Liberty and extraction, two ECO passes, GDS, full sign-off (FAIL)
     - +0.216 (extracted)
     - 0
     - +0.053 (shift, fast)
     - 0
     - 0
     - 560,847
     - t7_top_signoff_timing.rst
   * - T8
     - top
     - fc6eb07 (ECO), cfc8ecd (pending)
     - third ECO pass on T7's second pass, GDS, full sign-off (PASS)
     - +0.229 (extracted)
     - 0
     - +0.053 (shift, fast)
     - 0
     - 0
     - 560,910
     - t8_top_third_eco_pass.rst
   * - C2
     - both
     - cfc8ecd, then ec64281; release 8720e1f
     - make signoff, --record and --release at both levels (PASS)
     - +0.102 (top), +0.439 (partition)
     - 0
     - +0.051 (shift, fast)
     - 0
     - 0
     - 560,931 / 218,329
     - c2_release_run.rst
   * - C3
     - both
     - 0ac6011
     - make signoff from an empty folder: partition signed off (PASS), top through three ECO passes; top sign-off cut off
     - +0.270 (top, flow, extracted)
     - 0
     - +0.056 (top, slow)
     - 0
     - 0
     -
     - c3_top_capacitance.rst
   * - C4
     - both
     - 09146a0; figures recorded at cffb026
     - make signoff from an empty folder: partition PASS, top every check but record; --record at the top (PASS); flat timing, hold, layout, four-state and scan shift pass
     - +0.282 (top), +0.439 (partition)
     - 0
     - +0.044 (top, shift, slow)
     - 0
     - 0
     - 668,634 / 218,329
     - c4_clean_run.rst
   * - C5
     - both
     - 721fe6b (release 1.1)
     - make signoff from an empty folder: SIGNOFF PASS at both levels (30 and 31 checks); flat timing, hold, layout, four-state and scan shift pass; layouts byte for byte C4's; --release at both levels on C4's build (PASS)
     - +0.282 (top), +0.439 (partition)
     - 0
     - +0.044 (top, shift, slow)
     - 0
     - 0
     - 668,634 / 218,329
     - c5_signoff_run.rst
   * - D1
     - both
     - 4e0ea03 (release 1.2)
     - spare cells at both levels; both levels built and signed off with --record (PASS, 29 and 30 checks); flat timing, hold, layout, four-state, scan shift and stricter antenna scripts pass; the first partition, with the spare flip-flops' clock pins open, failed structure and constrained
     - +0.138 (top), +0.586 (partition)
     - 0
     - +0.046 (partition, fast)
     - 0
     - 0
     - 675,100 / 225,632
     - d1_spare_base.rst
   * - D2
     - both
     - 4e0ea03 (release 1.2)
     - make signoff from an empty folder: SIGNOFF PASS at both levels (30 and 31 checks); flat timing, hold, layout, four-state, scan shift and stricter antenna scripts pass; --release at both levels on this build (PASS); top byte for byte D1's, partition differs by optimize_mirroring
     - +0.138 (top), +0.585 (partition)
     - 0
     - +0.045 (partition, fast)
     - 0
     - 0
     - 675,100 / 225,632
     - d2_release_run.rst
   * - G1
     - partition
     - 4e0ea03 flow
     - optimize_mirroring on one database in eleven fresh sessions (1 and 4 threads, address randomization on and off): the same database each time; it varied only at the end of the placement session
     -
     -
     -
     -
     -
     -
     - g1_mirroring.rst
   * - G2
     - both
     - a474f54, c4e212f (release 1.2.1)
     - two builds from empty folders side by side: all 104 stage outputs and hand-off views identical, final databases and GDS release 1.2's; make signoff of c4e212f on G2b's build: SIGNOFF PASS at both levels (30 and 31 checks), every script passes; G2a at a474f54 failed record on ten project rows of signoff.csv, since removed; --release at both levels on G2b's build (PASS)
     - +0.138 (top), +0.585 (partition)
     - 0
     - +0.045 (partition, fast)
     - 0
     - 0
     - 675,100 / 225,632
     - g2_repeatable_base.rst
   * - E2
     - top
     - release 1.3 branch, 7bc7b6c to d1f4921
     - metal-only ECO stage brought up on release 1.2's top: plain route moved ten other nets (three clock nets); held route with far spares clean but D setup -0.535 ns at slow; held route with near spares and probe runs clean, 45 nets rerouted, D setup +1.291 ns; frozen, equiv, rtl and structure pass on it
     - +0.138 (top)
     - 0
     - +0.054 (top, fast)
     - 0
     - 0
     - 675,100 (top, unchanged)
     - e2_metal_eco_development.rst
   * - H1
     - both
     - 1a4e961 (release 1.3)
     - make signoff from a clean clone: base rebuilt from c4e212f and matched the release notes' sha256 (third build of release 1.2.1), metal-only ECO on 19 spares (0 cells added, removed, resized or moved; 45 nets rerouted), SIGNOFF PASS at both levels (30 and 32 checks), every script passes; --release at both levels (PASS)
     - +0.138 (top), +0.585 (partition)
     - 0
     - +0.045 (partition, fast)
     - 0
     - 0
     - 675,100 / 225,632
     - h1_release_1_3.rst
   * - I1
     - both
     - 6f67009 (run H1's files)
     - power breakdown of release 1.3 from sign-off's power and activity files: partition 17.055 mW (SRAMs 7.92, clock tree 4.67 of buf_16, flip-flops 3.23), top's own cells 20.86 mW (clock tree 12.71, 1,216 ungated list capture registers of the merge 5.16); every SRAM access one the function uses; sign-off counts the SRAMs' shared enable pins as independent (about 11.95 mW by the Liberty against 7.92)
     -
     -
     -
     -
     -
     -
     - i1_power_breakdown.rst
   * - J1
     - both
     - a8b0b03 to df930a6
     - clock-tree stage trials for power on release 1.2.1's placement and on run K1's (release 1.4's RTL built through placement): partition buf_8 root and trunk, buf_4 leaves, buffers 200 um apart, buf_16 only at the SRAM clock pins (trees 2.62 against 3.78 mW); top buf_8 throughout (trees 7.81 against 12.45 mW, top's clk_core registers 0.636 ns apart against 0.672)
     - +0.048 (top, tree stage)
     -
     - met at both corners
     -
     -
     -
     - j1_clock_tree_trials.rst
   * - K2
     - both
     - ddb2f7e
     - first release build of release 1.4, two fresh clones side by side with the same figures: power 14.052 mW (partition) and 63.746 mW (block), both goals met; SIGNOFF FAIL at both levels (partition fanout of three tree buffers, top's port register window and one capacitance), block clk_core skew 1.057 ns, clk_link 2.592 to 2.713 ns, stricter antenna 200.8 and 202.2; causes and changes in the record
     - +0.153 (top), +0.303 (partition)
     - 0
     - +0.016 (partition, fast)
     - 0
     - 0
     - 645,910 / 215,442
     - k2_first_release_build.rst
   * - K3
     - both
     - 4bb025b, continued at 5fb7b20
     - release run of release 1.4: partition SIGNOFF PASS (14.086 mW), top SIGNOFF FAIL on one capacitance pin (300.1 fF against 300), power 65.849 mW, both goals met; block clk_core skew 1.033 ns missed; flat timing, hold report and the top's antenna deck not finished
     - +0.253 (top), +0.337 (partition)
     - 0
     - +0.022 (partition)
     - 0
     - 0
     - 672,980 / 216,389
     - k3_release_run.rst
   * - L1
     - both
     - b294221 to 0535216
     - development build in the working folder for run K3's open items: a buffer at the partition's clk_fe pin (clk_fe 0.413 ns before clk_core with ideal pins, partition SIGNOFF PASS at 14.081 mW), the top's ECO window for its clk_core registers, splits within 3% of a capacitance limit and a diode beside each gate at 85% of a cumulative antenna limit; on the near-limit diodes the partition's stricter antenna deck fell from 200.80 to 169.34 in a trial copy, not taken into the release
     - +0.236 (top), +0.325 (partition)
     - 0
     - +0.002 (top, shift at slow)
     - 0
     - 0
     - 671,716 / 215,591
     - l1_development_build.rst
   * - L2
     - both
     - 5dd633c, with 0535216 and 5b14307 before the top's ECO and sign-off
     - release run of release 1.4: SIGNOFF PASS at both levels in ``make signoff`` and with ``--release``; a second build (L2b) side by side gave the same 84 stage outputs byte for byte; power 14.081 mW (partition) and 65.352 mW (block); layout reports PASS (block clk_core skew 0.718 ns, clk_fe offset +0.343 ns); open: one partition net at 200.80 in the stricter antenna deck
     - +0.236 (top), +0.325 (partition)
     - 0
     - +0.002 (top, shift at slow)
     - 0
     - 0
     - 671,716 / 215,591
     - l2_release_run.rst
   * - M1
     - partition
     - 61cda81 with the partition's near-limit diodes (3407a23)
     - development build from run L2's routed partition: a diode beside each gate at 85% of a cumulative antenna limit, input port nets left out; stricter antenna deck 191.78 (L2: 200.80), partition SIGNOFF PASS at 14.081 mW; the views changed, so the top is built again
     - +0.325 (partition)
     - 0
     - +0.024 (partition, fast)
     - 0
     - 0
     - 215,640
     - m1_development_build.rst
   * - M2
     - both
     - 3407a23
     - release attempt, two fresh clones: partition SIGNOFF PASS (same files as M1); top SIGNOFF FAIL on one capacitance pin (308.3 fF, a split buffer that was never added) and on the record's setup slack (+0.005 against +0.236), layout report FAIL on the block's clk_core skew (0.817 ns); stricter antenna PASS at both levels (177.58 on the top's GDS), flat timing and hold report PASS
     - +0.005 (top), +0.325 (partition)
     - 0
     - +0.002 (top, shift at slow)
     - 0
     - 0
     - 671,591 / 215,640
     - m2_release_attempt.rst
   * - M3
     - both
     - e7bdee0
     - two fresh clones with the split fix, started 04:58, stopped at about 05:20 in the partition's stages once run M2 showed the skew miss, which their first ECO pass would have repeated; nothing recorded
     -
     -
     -
     -
     -
     -
     - m2_release_attempt.rst
   * - M4
     - top
     - 7e2f84d (flow files), on run M2's build through the top's route
     - development build of the top's three ECO passes with the split and balance fixes: block clk_core skew 0.696 ns (M2: 0.817), clk_fe offset +0.402 ns, no capacitance miss, layout report, flat timing, hold report, scan shift and stricter antenna deck (176.06) PASS; top SIGNOFF FAIL: 27 checks passed (DRC among them), lvs and levels failed since the partition sign-off folder was copied from M2a, record failed (setup slack); on 2026-12-23 the partition's sign-off ran again in its folder (PASS) and the top's lvs, levels, power and the rest of a --record run passed, which renewed runs/signoff.csv (power 65.379 mW)
     - +0.039 (top)
     - 0
     - +0.014 (top, shift at slow)
     - 0
     - 0
     - 671,602
     - m4_development_build.rst
   * - M5
     - both
     - 7e2f84d
     - two fresh clones for the release run, started 05:31 at lower priority beside run M4, stopped at 06:54 in the top's route stage, when the flow's report of run M4's third ECO pass showed a net at 9 loads that the same passes would have left in them; sign-off then passed that net in run M4 (it reads at most 8); nothing recorded
     -
     -
     -
     -
     -
     -
     - m4_development_build.rst
   * - N1
     - both
     - 0c648d2 built; cdd2df5 (no stage input changed) signed off
     - release run of release 1.4: two fresh clones, views built side by side, then make signoff SIGNOFF_FLAGS=--release in N1a with every stage skipped: SIGNOFF PASS at both levels with the release bars (30 and 31 checks, record among them), four-state, scan shift, layout reports, flat timing, hold report and stricter antenna deck (191.78, 176.06) PASS; N1b gave the same 84 stage outputs byte for byte; power 14.081 mW (partition) and 65.379 mW (block); block clk_core skew 0.696 ns, clk_fe offset +0.402 ns; final GDS byte for byte run M4's
     - +0.039 (top), +0.325 (partition)
     - 0
     - +0.014 (top, shift at slow)
     - 0
     - 0
     - 671,602 / 215,640
     - n1_release_run.rst
   * - U1
     - stream_partition_256
     - 86f3acc
     - placement of two SRAM arrangements of the derivative partition: the column against the west edge (no overflow, 1,185,163 um of wire) against the centred column (overflow 3,508, 1,427,803 um); the west arrangement kept
     - +0.896 (west), +0.676 (centre)
     - 0
     -
     - 0 (west), 3,508 (centre)
     -
     - 195,852 / 197,978
     - u1_partition_arrangements.rst
   * - U2
     - stream_partition_256
     - a62bfff
     - derivative partition through GDS and sign-off: 29 checks passed (DRC, LVS, IR drop, power 12.641 mW, mutants, 6 faults); clocks failed on clock slew at typical (225.65 ps), record without a row; layout report: clk_core skew 0.776 ns and clk_fe offset -0.750 ns missed, both traced to the tree
     - +0.646 (sign-off)
     - 0
     - +0.022
     - 0
     - 0
     - 216,282
     - u2_derivative_partition.rst
   * - U3
     - stream_partition_256
     - 3f9b58a (without the clock gate copies)
     - SRAM clock pins hung on the register tree: SRAM pins within 0.05 ns, clk_fe offset -0.088 ns, clk_core skew 0.873 ns from the reader's shared capture clock gate; second ECO pass lost 1.1 ns of setup
     - -0.764 (flow, after the second pass)
     - 1.172
     - +0.019
     - 0
     - 0
     - 214,624
     - u3_partition_sram_clocks.rst
   * - U4
     - stream_partition_256
     - 3f9b58a
     - clock gates with registers in both bands copied for the south band: clk_core skew 0.711 ns (the five latest registers behind the ECO's clock-slew buffers), clk_fe offset -0.168 ns; sign-off 30 checks passed, power 12.407 mW, record without a row
     - +0.481 (sign-off)
     - 0
     - +0.070
     - 0
     - 0
     - 214,282
     - u4_partition_gate_copies.rst
   * - U5
     - stream_partition_256
     - e55e328
     - U4's build with the ECO's clock-slew fix at the leaf driver: layout report PASS (clk_core skew 0.470 ns, clk_fe offset -0.170 ns, utilization 51.69%); sign-off 30 checks passed, power 12.359 mW, record without a row; then signoff --record on the same build: SIGNOFF PASS (30 checks), rows written to runs/signoff.csv
     - +0.489 (sign-off)
     - 0
     - +0.077
     - 0
     - 0
     - 214,177
     - u5_partition_clock_slew.rst
   * - V1
     - concentrator (release 1.4's top)
     - b588142, ECO passes 98217f9
     - the mended scheduler: placement -7.856 with the one-cycle drop (760d65b, stopped), +0.516 with the pipelined one; first attempt stopped in the third ECO pass (RSZ-0074); second attempt through views and sign-off; its partition is release 1.4's byte for byte (SIGNOFF PASS with --release, 30 checks)
     - see record
     -
     - see record
     -
     -
     -
     - v1_base_top.rst
   * - V2
     - stream_partition_256, concentrator_256
     - b588142
     - release attempt, two clean clones: both stopped identically in the top's third ECO pass (RSZ-0074); partition builds the same (38 of 38 files); setup -0.921 before the third pass, from fanout buffers sized on wireless nets
     - -0.921 (flow, before the third pass)
     -
     - +0.065 (fast, before the third pass)
     - 0
     - 0
     -
     - v2_release_attempt.rst
   * - V3
     - concentrator_256
     - b588142 with 60d7c9a's ECO setting, by hand
     - third ECO pass without buffer moves on V2a's database, final, views, sign-off: setup +0.124, hold +0.064, power 59.362 mW, 28 checks passed, gatesim (random-start assertion, fixed in 0744e44), levels and record failed; partition SIGNOFF PASS with --release
     - +0.124 (sign-off)
     - 0
     - +0.064
     - 0
     - 0
     - 684,000
     - v3_derivative_top_third_pass.rst
   * - W1
     - concentrator
     - d2473d1 to 74d394d
     - release 1.4's top with the lost-candidate drop, from the routed partition of release 1.4 to views and sign-off: the second ECO pass lost setup (-0.172), the third repaired by sizing; SIGNOFF PASS at both levels (31 checks at the top, record renewed); layout report PASS (block clk_core skew 0.753, clk_fe offset -0.375)
     - +0.267 (sign-off)
     - 0
     - +0.029
     - 0
     - 0
     - 679,970
     - w1_base_top.rst
   * - W2
     - stream_partition_256, concentrator_256
     - 74d394d (release run at 304f623)
     - release run in two fresh clones, the same 84 stage outputs; partition electrical misses mended in the ECO split (2b53a1d, 74d394d), top spare reach (6c8995c); SIGNOFF PASS with --release at both levels; layout report fails partition clk_core skew 0.809, block 0.918, clk_link 2.537 to 2.760; flat hold -0.011 (scan_in[20]); stricter antenna 474.90 at the top
     - +0.163 (sign-off)
     - 0
     - +0.022
     - 0
     - 0
     - 691,381
     - w2_release_1_5.rst
   * - X1
     - stream_partition_256, concentrator_256
     - 54482a6 to b0a3796
     - W2's partition rebuilt byte for byte and found to break NW.b and M2.b at its abutted SRAM pair, which sign-off's drc takes as black boxes; the pair 2.1 um apart, a diode at every macro input after each ECO pass, no ECO split on clock nets, the top's clk_fe port registers fixed west (FLW-0048), repair past RSZ-3009, a fourth ECO pass at the top (one capacitance pin); SIGNOFF PASS at both levels (31 checks each), and with --release (31 and 32); strict antenna 189.57 (W2 474.90); SRAM gap decks clean at both levels; layout report misses the block clk_core skew (0.835); flat hold -0.037 (scan_in[20])
     - +0.133 (sign-off)
     - 0
     - +0.051
     - 0
     - 0
     - 682,790
     - x1_pair_gap_and_diodes.rst
