Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. Every accepted finding
was fixed in the plan, and each row names the test or run that shows the
fix holds. Row R12 changes the floorplan after the first placement of the
top (run T1) found the plan's east strip too narrow. Rows S1 to S5 come from
a second reading of the plan and are settled on the *Interface* page.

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
