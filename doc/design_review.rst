Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. Every accepted finding
was fixed in the plan, and each row names the test or run that shows the
fix holds. Row R12 changes the floorplan after the first placement of the
top (run T1) found the plan's east strip too narrow. Rows S1 to S5 come from
a second reading of the plan and are settled on the *Interface* page. The
spare-cell plan of release 1.2 had a review of its own, by a reviewer given
only the requirements, the specification and the spare plan, and its
findings are rows SP1 to SP8. Rows D1 onwards come from a review of
the 256-entry derivative's plan by a reviewer given only the requirements,
the specification and the plan.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Link frame start not tied to a ready block
     - The serializer counted 16 words from the release of ``rst_link_n``. A block completing at core cycle 21 of the link's count waited for the next frame start, so latency reached 52.5 cycles, and a resync or a link reset moved it for every later frame.
     - high
     - The packer raises ``frame_ready`` with each frame, and the serializer starts a frame only on it and sends idle words otherwise.
     - runs ``resync_phase`` and ``reset_link``, latency spread 0
   * - R2. No room in the stored word for error and epoch bits
     - Stubs, tag, reserved bits and parity fill the 64-bit word. Putting the epoch into a reserved bit broke the original parity, so every word of every second 512-crossing period failed its check on read.
     - low
     - The stored word is the 48 stub bits, an error bit, an epoch bit and a parity bit computed at the write. The tag is the address and is not stored.
     - run ``workload`` over more than 1,024 crossings with no block flagged
   * - R3. Tag lock after a resync failed on one bit error
     - Waiting for the first tag-0 word lost 512 crossings when that word had bad parity, and every other stream waited too. Trusting a corrupted tag locked the stream a few crossings off for good.
     - high
     - After a resync a stream locks on the first good word whose tag lies in block 0 and does not continue the old sequence.
     - run ``errors``, with a parity error on the first tag-0 word and old-sequence words in flight
   * - R4. A one-bit epoch let stale and unwritten slots into frames
     - A stream dead from power-up has random SRAM words, and one in eight passes the parity, error and epoch checks, so about one phantom word reached every block. A stream that died later replayed its old data every second epoch period.
     - high
     - Each burst carries the mask of streams that completed the block since the resync, and the reader clears every other stream. The epoch stays as a cross-check.
     - run ``dead_stream``, and gate simulation from random starts
   * - R5. An early burst overran the exactly full link
     - Disabling a late stream by a packet released the next block five cycles early while the current frame still had three words to send. A timed-out block followed by an on-time one did the same.
     - medium
     - Bursts are issued only on a 24-cycle slot grid that is set after each resync and never moves. A stream that misses its slot is marked missing. Enable changes take effect at the next resync.
     - runs ``config`` and ``skew_timeout``, latency spread 0 and no frame cut
   * - R6. A resync in mid-burst sent half a block as a frame
     - The resync cleared the scheduler and the merge list but not the reader and sort stages. Cleared at cycle 15 of a block, crossings 4 to 7 merged into an empty list and left as an ordinary frame.
     - medium
     - A valid bit travels with every burst through every stage, and the resync clears it everywhere.
     - run ``resync_burst`` against the model
   * - R7. No rows for the ``fe_word`` port cells, and the wrong hold reference
     - With the partitions against the west edge, the 512 port buffers and antenna diodes had nowhere to go. With ``clk_fe`` entering from the east, the hold budget at the partition pin would have included 1.4 to 1.9 ns of internal tree against 1.0 ns.
     - medium
     - A column of top rows about 25 um wide on the west edge holds the port cells, the ``fe_command`` register and the ``clk_fe`` trunk. Partitions take ``clk_fe`` on their west edge, and the budget counts from the mean register arrival.
     - top sign-off timing of the ``fe_`` ports at every corner, flat timing
   * - R8. Utilization, outline and die shape did not agree
     - Counting cells over the free core, 52% gave partitions about 820 um high and a die of about 2.1 to 1. The planned 1,440 by 1,000 um outline read 61% by the sign-off measure.
     - high
     - Utilization is cells plus SRAMs over the partition core, on the final routed partition. The outline comes from the first synthesis plus 15 to 20%.
     - floorplan check in CI and on the final database, die-area goal at RTL freeze
   * - R9. Mid channel wider than 45 um
     - A wider channel between P1 and P2 for about a dozen nets and a few cells broke the 45 um limit on plain channels.
     - low
     - Every channel between partitions is plain and at most 45 um. The cells moved to the west column.
     - floorplan check in CI, channel widths
   * - R10. Too few vertical tracks in the east strip
     - In a 200 um strip with the first merge at the P0 and P1 boundary, one cut carried P1's list up, the merged list down and P0's control, about 730 nets against about 600 usable tracks.
     - medium
     - The first merges sit beside the inner partitions and the last merge at mid-height, so no stretch carries a list both ways, and the strip is about 300 um wide.
     - top global route with no overflow, congestion map in the run record
   * - R11. ``clk_core`` to ``clk_link`` margin overstated
     - The tight pair is half a core cycle (4.166 ns), not 1.5 cycles. After both derates and uncertainty about 1.0 ns is left, and about 0.25 ns after clock-to-Q and setup, so a load multiplexer in front of the link register failed.
     - low
     - Only ``frame_ready`` is single-cycle, register to register. The frame bits are a two-cycle path backed by an assertion in the RTL that every testbench run checks. The ``clk_link`` tree is built long.
     - sign-off setup at slow on ``clk_core`` to ``clk_link``, the assertion in every run
   * - R12. The top's own logic did not fit the 300 um east strip
     - The first synthesis gave the top 29,500 cells of its own against the 14,000 planned, most of them in the three merges. Placed in a 300 um strip, global routing overflowed by about 3,000 and clk_core missed by 2.1 ns (run T1).
     - high
     - The merge was reworked (key formed once, compare levels spread over cycles 23 to 28, no capture registers), which cut the top to 25,000 cells. The strip was widened to 389.76 um, the narrowest width with no overflow, which leaves the die 2.5 times as high as wide.
     - run T2 and the floorplan check
   * - Not accepted. West input hold of -4.5 ns
     - The budget was counted from ``clk_fe`` at the pin, so the 5.1 ns tree appeared as a hold violation of the 1.0 ns input hold.
     - not accepted
     - No change. The port budgets count from the mean clock arrival at the registers, which is how sign-off times a block's ports, and the chip top aligns ``clk_fe`` to the published insertion delay. The integration notes state this.
     - top sign-off timing of the ``fe_`` ports and flat timing, as for R7
   * - S1. A resync at the tag wrap never locks
     - When the resync restarts the tags at the wrap, the new tag 0 continues the old sequence, so the rule of R3 never accepts it and every stream stays unlocked.
     - high
     - A block-0 word sampled at crossing *r* + 8 or later is accepted even if it continues the sequence. Front ends send their new tag 0 between *r* + 1 and *r* + 8. Block 0's crossings before the first tag are delivered empty and flagged.
     - run ``resync_wrap``
   * - S2. Skipped slots cannot be written
     - Writing the skipped slots as error words needs a second write per crossing on port A, which does not exist, so old stubs with good parity and the right epoch could reach a frame.
     - high
     - Skipped slots are never written. Each stream keeps its first tag, and the reader clears and flags the earlier crossings of the first block.
     - run ``errors``
   * - S3. A timed-out grid breaks the latency
     - A grid set when the skew timeout expires lies at least the timeout after the first completion, which moves every later block by that much and past 40 cycles.
     - high
     - On expiry the absent streams are dropped until the next resync, and the grid is set at the next block completion of the remaining streams, with the normal latency.
     - runs ``skew_timeout`` and ``dead_stream``
   * - S4. A core reset between ``frame_ready`` and the copy
     - An asynchronous core reset clears the core frame register while the link is about to copy it, so the link sends zeros as a frame or captures a mixture.
     - medium
     - Resets are asserted and released synchronously through the two-stage synchronizers, and the core frame register has no reset.
     - run ``reset_core``, and timing of the reset nets as synchronous paths
   * - S5. A bend window changed in traffic
     - The plan did not say when a new window takes effect, so one block could be filtered with two settings.
     - medium
     - Every configuration register has a written and a working copy, and the working copies are loaded at the resync.
     - run ``config``
   * - SP1. Channel repeaters lie outside every spare area
     - The ``clk_fe`` branch to the east strip crosses the 22.68 um channel between partitions 1 and 2 at mid-height, and two ``sg13g2_buf_16`` repeaters split its 1.5 mm wire about 500 and 1,000 um east of the west edge. The lattice covers only areas found from rows. In a model of the west column's 14 groups (pitch 331 um), mid-height lies 165.4 um from the groups above and below, so a channel cell is within 200 um of a column group only in the first 22 um of the channel, and east strip groups reach only its last 30 to 180 um. The repeaters are about 680 um and 450 to 600 um from the nearest group centre. The placement stage samples only rows and passes, but the layout report measures every standard cell and fails the top. Any buffer that repair adds on the dozen 1.4 mm mid-height channel nets does the same.
     - high
     - The target covers every standard cell of a level. The channels between the partitions, and the partition's channel between its SRAMs, hold no rows and no cells (the layout report's channel lines count 0 cells in each in runs C4 and C5), so the case does not occur. A trial of the spare script on run C5's top database gives 188.0 um for the farthest standard cell. The specification says which cells the target covers and that the channels hold none.
     - layout report, spare section, run D1
   * - SP2. Partition utilization keeps 0.11 point of margin, and the tolerance is not written
     - The 1,411.20 x 1,118.88 um core (1,578,963 um²) at 51.99% holds 218,303 um² of cells beside 602,600 um² of SRAM. The 22 groups add 5,309 um² (+0.336 point, 52.33%) and the 190 ``sg13g2_antennanp`` at the SRAM inputs 1,034 um² (+0.065 point, 52.39%). That leaves 0.11 point below 52.5%, or 1,710 um², which is 105 ``sg13g2_dlygate4sd3_1`` (16.33 um²), 7.6% of the hold-buffer budget (about 22,460 um²), or 7 groups. The count also depends on the band height. A model of the lattice reaches 174.7 um on a 635 um band but 180.1 um on the full 679.34 um between the SRAM rows, where the flow would take 5 x 5 (27 groups, +1,207 um², +0.08 point) and leave 0.03 point. The specification gives only 52%, without the 0.5 point tolerance.
     - medium
     - The specification states the tolerance (52% within 0.5 points, as the layout report judges it) and the budget, 51.99 + 0.34 + 0.07 = 52.39% before hold repair changes. The spares are not counted in the core formula, so the outline stays as in release 1.1.
     - layout report, utilization line, run D1
   * - SP3. One group fits only one mix of ten gates
     - The group has 11 gates for a fix of about 10. Three XORs take the ``xor2``, then ``nor2`` with ``a21oi``, then ``mux2`` with an ``inv`` (5 cells), which leaves 6 cells for the other 7 gates. Three MUXes take the ``mux2``, then ``inv``, ``nand2`` and ``o21ai``, then ``nor2``, ``a21oi`` and two inverters, one of them the second ``nor2`` (8 cells), which leaves 3 for 7 gates. Two new flip-flops with an enable need a hold mux each, because the group has no clock gate, which takes the ``mux2`` and three cells more. Such fixes need a second group, up to 329.5 um away in the band, 328 um on the east strip's west edge beside a partition, and 509 um at the west column's ends, with a leg there and back of 350 to 400 um at the worst point. With the PDK's slow Liberty (0.2 ns input slew) a spare ``nand2_1`` takes 0.61 ns into 70 fF against 0.14 ns into 5 fF, and the single ``buf_2`` (0.33 ns into 70 fF) can drive only one such leg.
     - medium
     - The group is kept as it is. The specification states which mixes one group covers, that a fix needing more of one function takes a second group, and how far that group can be (about 330 um in the partition, about 510 um at the west column's ends), and that a long leg is driven through the group's ``buf_2``.
     - specification, Spare cells
   * - SP4. No connection rule for a spare flip-flop in a fix
     - A spare flip-flop has ``CLK``, ``D``, ``SCD`` and ``SCE`` on ``spare_<group>_lo`` and ``RESET_B`` on ``spare_<group>_hi``. In a fix ``CLK`` must move to a leaf net of the tree and clock gate of its neighbours. ``RESET_B`` must move to the domain's synchronized reset, or the flip-flop stays unknown after reset in the four-state simulation. ``SCE`` must move to ``scan_en`` and ``SCD`` into a chain link, or the fix leaves two flip-flops outside scan. A partition fix lands in all four instances, so each new flip-flop adds one flip-flop to one chain in every partition and changes four of the 25 top-level chains and the scan shift simulation. The group has no delay cell. At fast ``buf_2`` and both ``inv_1`` give about 0.20 ns (0.10 + 2 x 0.05) against 0.33 ns for one ``dlygate4sd3_1`` (PDK fast Liberty, 5 fF), so a hold shortfall above about 0.2 ns on a new flip-flop cannot be closed in metal.
     - medium
     - The specification lists how a spare flip-flop is connected in a fix: ``CLK`` to a leaf net of its neighbours' clock tree, ``RESET_B`` to the domain's synchronized reset, ``SCE`` to ``scan_en``, and ``SCD`` into the nearest link of a chain on its own tree, with one more flip-flop in that chain in every partition copy for a partition fix. It states that a hold shortfall above about 0.2 ns at fast cannot be closed with the group's ``buf_2`` and inverters.
     - specification, Spare cells
   * - SP5. Stitching by location runs after the spares exist
     - The groups are placed before global placement and the chains are stitched by location after it, when the partition already holds 44 spare ``sg13g2_sdfrbpq_1`` beside its 1,417 flip-flops and the top 124. A stitcher that takes every scan flip-flop chains the spares, against "in no scan chain", and has to move ``SCE`` and ``SCD`` off the ``dont_touch`` tie net. If it skips them, a CI chain check that expects every flip-flop on a chain finds 44 and 124 that are not.
     - medium
     - The stitcher (``flow/lib/scan.tcl``) and the chain check (``scripts/check_floorplan.tcl``) skip instances named ``spare_*``, and the chain check prints how many spare flip-flops it left out.
     - ``make stream_partition-check`` in CI, and the chain reports of run D1
   * - SP6. Checks that must accept the spares, and no check of a group's content
     - OpenSTA on one group with the PDK's slow Liberty reports "There are 2 unclocked register/latch pins" in ``check_setup`` (both ``CLK``), which means 44 in the partition and 124 in the top. Equivalence sees the same flip-flops as registers with no RTL counterpart. The layout report fails only when a level has no groups, a cell lies beyond 200 um, or the share is outside 1% to 4%. The flip-flops are the only spare cells without ``dont_touch``, and if every one were lost or resized, 22 x 114.3 = 2,515 um² (1.1%) would remain in the partition and the report would pass.
     - low
     - The layout report checks that every group holds its 15 cells. The specification states that the spare flip-flops are unclocked and how sign-off handles them.
     - layout report, spare section, and sign-off of run D1
   * - SP7. Nothing checks that a fix left the base layers alone
     - The route stage repairs antennas with ``sg13g2_antennanp``, a base-layer cell (Activ and implant). With the PDK's cumulative metal ratio of 200, a spare ``nand2_1`` input (0.2418 um² of gate) takes 48.4 um² of metal not yet joined to a driver, which is 242 um of 0.2 um wire. A leg from a net at the worst point is up to 195 um Manhattan, about 235 um as routed, and reaches ratio 194 if it meets its driver's net only on a higher layer. A fix run through the normal route repair can therefore add a diode, and no check would catch it.
     - medium
     - A later metal-only fix repairs antennas by layer changes and jumpers only, never with a diode, and its sign-off compares the base layers with release 1.2's database in sign-off's frozen check (``keep = ["base_layers"]``).
     - specification, Spare cells, for the next change
   * - SP8. Two figures do not reproduce
     - The 62 groups (14,962 um²) are 3.3% of the top on the Floorplan's 437,000 um² of placed cells, not 2.2%, which needs about 680,000 um². The Floorplan still names the ``sg13g2_buf_16`` (12 um) as the west column's widest cell, but the spare flip-flop (16.8 um) is wider. On a 22 um row it leaves 5.2 um, enough for a port buffer and diode (under 4 um) but not for a ``buf_8`` (6.24 um).
     - low
     - The top's share is taken against its final standard-cell area (668,634 um² in release 1.1, run C4), not the floorplan estimate. The west column paragraph of the Floorplan names the spare flip-flop (16.8 um) as the column's widest cell and states that the ``clk_fe`` stem repeaters share no row with a spare flip-flop, because the groups are placed before global placement and are FIRM, and the placer puts no cell over them.
     - specification
   * - D1. The partition's clk_fe lead leaves the top 0.05 ns
     - The derivative's partition delays ``clk_fe`` at its pin until its registers lie 0.45 ns ahead of its ``clk_core`` registers, and every ECO pass of the top stops when a partition's two arrivals lie more than 0.5 ns apart. Where the ``clk_core`` pins are the later ones, the top brings the ``clk_fe`` pins level with them, and its first ECO pass delays only ``clk_core`` pins, so the partition's lead reaches the top whole and each delay cell adds to it. In release 1.4 routing grew the lead from 0.332 ns at the tree stage to 0.413 ns (run L1). A partition that stops at 0.45 ns therefore reads about 0.53 ns once routed, and the first pass stops at once. Even release 1.4's 0.413 ns, with the 0.163 ns that run M2 put in front of one ``clk_core`` pin, gives 0.576 ns. No step of the plan moves ``clk_fe`` at the top.
     - medium
     - The partition's tree stage brings its ``clk_fe`` registers to 0.1 to 0.25 ns ahead of its ``clk_core`` registers, which routes to about 0.2 to 0.35 ns. After its ``clk_core`` balance, the top's first ECO pass puts delay cells in front of the ``clk_fe`` pin driver of any partition that is more than 0.3 ns ahead, and the 0.5 ns stop stays as a guard. The late side is limited by setup at slow near 0.65 ns (run D1), so this keeps room on both sides.
     - the first ECO pass of ``concentrator_256`` brings each partition within 0.3 ns by a delay cell at the early clock's pin and every pass stops beyond 0.5 ns (``eco_correct_clock_offset``, ``eco_hold_clock_offset``); run U2's offsets per partition, and flat timing of the derivative's release run
   * - D2. Spares and diodes are left out of a smaller partition core
     - The formula gives (385,067 + 217,829) / (0.52 x 1,050.24) = 1,103.95 um, rounded up to 293 rows (1,107.54 um), so the 1,163,183 um² core holds 51.83% before spares and diodes. Release 1.4's 22 spare groups (5,309 um²) weigh 0.46 point on this core and the 184 diodes at the SRAM inputs (1,001 um²) 0.09 point, which gives 52.37% against release 1.4's 52.39%. Release 1.1's final cells came 0.5% above the 1.175 estimate (218,329 against 217,258 um²), which here adds 0.09 point and leaves 52.47%, 0.03 point below the limit. Each further group adds 0.021 point, and the derivative's row areas (two bands 279.83 um high and the strip beside the SRAMs, 347.41 um wide) can need more groups than release 1.4's single 679.34 um band. The derivative section gives no budget line.
     - medium
     - The core height comes from the SRAMs, 1.175 x the synthesized cells, the spare groups of the derivative's lattice and the diodes at the SRAM inputs, and the section states the budget line as release 1.4 does. With 22 groups this gives 1,115.51 um, or 295 rows (1,115.10 um) at 52.02%, a partition die of 1,070.40 x 1,137.78 um (1,217,900 um²), and a block of 1,505.3 x 4,641.8 um (6,987,000 um², 3.08 to 1). Every limit still holds.
     - utilization line of the layout report on the final routed ``stream_partition_256``, floorplan check in CI (proposed run: placement of the derivative partition with its spare groups, before the outline is fixed)
   * - D3. No run reaches the cases where 256 and 512 entries differ
     - The locked testbench was written for release 1.4, in which a search, a wrong tag or a wrap never reuses an address. With ``skew_timeout`` at 255 and one candidate that never locks, the others (skew 0) complete block 0 at crossing *x*, write tags 256 to 263 over block 0's addresses at *x* + 250 to *x* + 257, and set the grid on block 32 at *x* + 256. This is the case behind the plan's claim that blocks overwritten during a long search are never read, and the run table gives no timeout above the reset value of 8. A good-parity word whose tag is the address plus 256 must be stored as an error word in both designs. An RTL that compared only the eight address bits would store its stubs, and ``shared_address_a`` and ``shared_address_b`` would not see it, because the word lands at its own address from its own block. Random wrong tags in the ``errors`` run hit bit 8 alone about once in 511. The same holds in seek for a good word with a tag from 256 to 263.
     - medium
     - The derivative's benches add a skew timeout of 250 and of 255 crossings with a stream that never locks, and good-parity words whose tag differs from the address only in bit 8, locked and in seek. Both designs run them with the same seeds against the one reference model.
     - runs ``skew_timeout_long`` and ``errors_tag_bit8`` of ``stream_partition_256_tb`` and ``concentrator_256_tb`` (derivative only, against each bench's own reference)
   * - D4. The clk_link aim puts the latest link register past 2.7 ns
     - The plan lengthens ``clk_link`` until its registers' mean is 2.6 ns at slow on placement estimates. In run T6 that aim routed to a mean of 2.690 ns and a range of 2.653 to 2.752 ns, 0.052 ns over the limit, and no ECO step moves ``clk_link`` afterwards. The derivative keeps the tree and the serializer's place, so it inherits the miss. With a spread of 0.1 ns, the routed mean must lie between 2.55 and 2.65 ns.
     - low
     - The aim is a routed mean of 2.60 ns, about 2.51 ns on placement estimates after T6's growth of 0.09 ns, or the first ECO pass takes delay out of the ``clk_link`` root until the latest register is at most 2.68 ns. ``frame_ready`` then keeps about +0.97 ns at slow with ``clk_core`` at T6's 4.0 ns, and about +0.1 ns with ``clk_core`` at its 5.1 ns limit.
     - clock report of ``concentrator_256``, ``clk_link`` insertion and setup at slow on ``clk_core`` to ``clk_link`` (proposed run: derivative top through routing)
   * - D5. The derivative's parity span is not given, and an SRAM upset differs
     - The Interface page still defines the stored parity as the XOR of ``hi`` bits 18 to 0 and all of ``lo``, and the derivative section moves it to bit 19 without giving its span. Data flow still names a 51-bit stored word, which is 52 bits in the derivative. Take block 32's word at address 5, written by tag 261. A flip of ``hi`` bit 19 alone is ignored by release 1.4, where the bit is 0 and unchecked, so the stubs are sent. The derivative fails the parity, clears the word and sets the check flag. A flip of bit 19 with one stub bit is flagged by release 1.4 and passes the derivative with a wrong stub. Flips of bits 17 and 18 are caught by both. The Stored age check row reads as if the two designs behaved the same.
     - low
     - The derivative's stored word gives the parity as the XOR of ``hi`` bits 19 to 0 and all of ``lo``, equal to 0, over 52 bits. Data flow gives both widths. Shared addresses states that the ports match release 1.4 for every input at the pins but not for an upset inside an SRAM, where bit 19 differs.
     - the specification's Shared addresses gives the 52-bit parity and the upset where the designs differ; runs ``stored_shared`` of ``stream_partition_256_tb`` and ``concentrator_256_fault_tb`` damage stored words of shared addresses, tag bit 8 with the parity among them
   * - D6. rst_fe_n is placed on two edges
     - The derivative's partition drawing puts ``rst_fe_n`` on the west edge, as release 1.4's drawing does, while the pin text places it on the east edge north of ``clk_core``. The Interface page puts every partition port other than the streams and ``clk_fe`` on the east. The floorplan check in CI holds pin sides, so one reading fails it.
     - low
     - ``rst_fe_n`` is on the west edge beside ``clk_fe`` at mid-height, since its synchronizer sits in the west column on the ``clk_fe`` trunk. The pin text and the Interface page's partition ports say so.
     - the drawing is corrected: ``rst_fe_n`` is on the east edge, as the pin text and the Interface page have it; floorplan check in CI
   * - D7. Three derivative figures do not reproduce
     - The east strip loses 1% of its area with the height, not 3% (389.76 um x 4,634.28 um against 4,588.92 um of core height, 17,700 um² less). The partition has 184 SRAM inputs needing a delay cell and a diode, 144 on the A ports and 40 on the B ports with 8 address bits, where the Timing budgets give release 1.4's 190. A receiver returns to a block's addresses 249 crossings after the block's last crossing (tag 8\ *k* + 7 to 8\ *k* + 256), not 248. None of them changes a result.
     - low
     - The derivative section gives 1%, 184 and 249.
     - specification (corrected)

Idle code change of release 1.3
-------------------------------

The change of release 1.3 (idle code on the link, made in metal only on
the top's spare cells) was reviewed from the requirements, the
specification and its change plan alone. The plan then held the first two
development runs of the ECO stage: one that used only spare outputs free of
other wiring (137 to 715 um from the registers) and one that also took
covered outputs of the groups within 200 um. The findings are rows IC1 to
IC9.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IC1. The layout to be built has not been timed
     - The only timed trial used spares up to 715 um away and missed setup at the ``link_word`` D pins by 0.535 ns at slow, with one fanout and one capacitance violation. The rule that takes near groups had no timing, no typical corner was given, and the short path from ``frame_loaded`` through the new gates was not shown at fast.
     - high
     - The stage times the base and the result in ``func`` and ``shift`` at slow and fast, one corner a session, and stops on a negative slack or on more slew, capacitance or fanout violators than the base. It takes covered outputs of groups within 200 um (at most two covering signal nets routed again), so the gates lie 18 to 273 um from their registers. Sign-off times all three corners.
     - stage report and sign-off of the release run (D setup +1.291 ns at slow in the development run, hold unchanged)
   * - IC2. Port nets and crossing nets can be rerouted
     - The first trial routed ``link_word[19]`` again to clear a spacing marker at ``link_word[14]``'s D pin. Its port hold in ``shift`` at fast has 0.210 ns.
     - medium
     - Clock nets are never routed again, and a marker against one leaves out the spares beside it. A port net may be routed again only beside a marker, and the stage reports the port slack before and after in both modes; the stage stops on any negative slack. ``link_word[19]`` is the only port net routed again, and port slacks move by at most 6 ps.
     - stage report, port columns; sign-off port budgets
   * - IC3. The change does not follow the requirements' rule for ECOs
     - The RTL and testbench were edited in place, so the frozen design's tree no longer rebuilt its own layouts from its files, and the ECO had no configuration of its own.
     - high
     - The tree keeps release 1.2.1's RTL, testbenches, model and cases. The change to them is ``eco/link_idle_code.patch``, which ``make eco-tree`` applies to a copy in ``build/eco``. ``signoff/concentrator_eco.toml`` holds the same limits, a ``[frozen]`` table and the targets of no cell added, removed, resized or moved. The partition is unchanged and keeps its own configuration, since sign-off stops a frozen check whose start is the final layout itself. CI runs the copy's model, cases, bench, mutants and coverage. In release 1.4, an all-layer revision, the tree holds the change in ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` (commit a8b0b03), the patch, the copy and ``signoff/concentrator_eco.toml`` are gone, and ``make release-1.3`` rebuilds release 1.3 from its own commit.
     - ``make check``; ``make signoff`` of the release run
   * - IC4. No test starts a frame right after the link reset
     - No case samples ``frame_ready`` at the first ``clk_link`` edge after the reset ends, and none asserts ``rst_link_n`` between the sample and the copy.
     - medium
     - ``reset_link`` has both: a frame sampled at the first edge after release (idle code at that edge and the next, word 0 with the strobe at the third) and a reset between sample and copy (no word of that frame, idle code until the next ``frame_ready``). The interface gives both outcomes under Where requests meet.
     - testbench run ``reset_link`` on the patched RTL
   * - IC5. The link reset is not given at the pins
     - The interface says "asserted in its domain", while the testbench drives the pin.
     - low
     - The interface gives, by ``clk_link`` edge after ``rst_link_n`` falls and rises, when ``link_word`` is 0 and when it carries the code.
     - ``reset_link``
   * - IC6. The base check covers four files
     - Only the final databases and GDS are hashed. The partition's views, which the top is timed against, are copied without a check, and no tool version is recorded.
     - low
     - Left as it is. The partition's views are written from its final database and extraction by the base's own flow, and run G2 showed that one flow gives the same views; a tool update changes the four files too, which stops the build. Recording tool versions is open.
     - run G2 (all 104 files the same)
   * - IC7. The top's frozen check does not keep placement
     - Without ``placement``, a moved cell would be caught only by the base-layer comparison.
     - low
     - ``keep`` includes ``placement``.
     - ``[frozen]`` of the release run
   * - IC8. The specification and the plan disagree in places
     - Clock nets, the antenna repair by spare inputs, the count of changed nets, and D-pin slack in shift were stated differently.
     - low
     - The specification's section on the change states each of them, and the release notes list the spares, the nets routed again and the antenna loads from the stage report.
     - stage report of the release run
   * - IC9. A data word can equal the code
     - A frame word of 0xA5A5A is not an idle word.
     - low
     - The interface states that a word is idle only outside the 16 words that start at a strobe.
     - interface, Link

Power changes of release 1.4
----------------------------

The RTL changes of release 1.4 (load enables on the merge's input
registers, the scheduler's sampled counts and the reader's read-data
registers, and SRAM reads only for the streams in the mask) were planned
from sign-off's power report of release 1.3 and had a review of their own,
by a reviewer given only the requirements, the specification and the
change plan. The reviewer worked each new enable through func and shift,
scan capture, a reset of each domain alone and the first cycle after it,
a resync at every phase of a burst, a stream outside the mask and a dead
stream, and found no port that changes in any cycle. The findings are rows
PR1 to PR4.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1. New timed paths not measured
     - The plan names no timing run. The scheduler's new enable is a ``clk_fe`` to ``clk_core`` path through a compare of the counts, one enable from partition 0's ``list_valid`` would gate the input registers of all four partitions across the block's height, and the read enables of the SRAMs move to two nets.
     - medium
     - Each partition's input registers load on that partition's own ``list_valid``, so each group has a clock gate beside its partition. Sign-off, flat timing and the hold report judge the rest.
     - sign-off timing at both levels, flat timing, hold report and scan shift of the release run
   * - PR2. The masked read has a reason the plan does not give
     - The workload has every stream in every mask, so reading only masked streams saves nothing there. A stream outside the mask because it missed its slot can still write the block that the burst reads, and release 1.3 then read and wrote one address of an SRAM on one edge.
     - low
     - The change stays, with that collision as its reason. The wrapper asserts that a read and a write never meet on one address (``read_write_apart``).
     - the assertion fails on release 1.3's read enables in the ``skew_timeout`` run and passes on release 1.4 in every run
   * - PR3. The plan's reset row was wrong
     - It gave the merge's first-stage registers a reset. They have none; only the valid bits are reset, which is what keeps them unread until a list is captured.
     - low
     - Wording corrected in the plan. No design change.
     - four-state simulation
   * - PR4. Comments and counts left stale
     - The reader's and the merge's comments still said that the registers load every cycle, and the specification still described a read of all four SRAMs.
     - low
     - Comments, the specification's data flow and the interface's reading rule updated; the load enables are tabled in the specification.
     - synthesis counts: partition 13 gates with 1,228 of 1,417 flops gated, top 32 gates
