Interface
=========

This page specifies what you see at the ports of the concentrator and of its
stream partition: the words, frames and commands, the configuration
registers, the timing of every transfer in clock edges, and the outcome of
every pair of requests that can meet. It is the reference for the testbench
and the reference model, and for anyone integrating the block.

Clocks and edges
----------------

The three functional clocks come edge-aligned from one source and are exact
multiples of one another.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Relation
   * - ``clk_core``
     - 8.332
     - main clock
   * - ``clk_fe``
     - 24.996
     - 3 x ``clk_core``
   * - ``clk_link``
     - 12.498
     - 1.5 x ``clk_core``
   * - ``clk_scan``
     - 40.0
     - shift only, drives every register when ``scan_mode`` is 1

Every ``clk_fe`` rising edge is a ``clk_core`` and a ``clk_link`` rising edge.
A *crossing* is one ``clk_fe`` period. Crossings are numbered by the
``clk_fe`` edge that samples the west pins, and times inside a crossing are
counted in ``clk_core`` cycles from that edge, so that crossing *n* starts at
core cycle 3\ *n*. ``clk_link`` edges fall on whole and half core cycles.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``, ``clk_fe``, ``clk_link``, ``clk_scan``
     - in
     - 1 each
     -
     - clocks
   * - ``rst_core_n``, ``rst_fe_n``, ``rst_link_n``
     - in
     - 1 each
     - any
     - domain resets, active low
   * - ``fe_word_0`` to ``fe_word_7``
     - in
     - 64 each
     - ``clk_fe``
     - stream words, valid 11.0 ns after the edge, held 1.0 ns
   * - ``fe_command``
     - in
     - 8
     - ``clk_fe``
     - fast-command byte, timed as the streams
   * - ``link_word``
     - out
     - 20
     - ``clk_link``
     - frame word, or the idle code ``0xA5A5A`` when no frame is sent
   * - ``link_strobe``
     - out
     - 1
     - ``clk_link``
     - high with the first word of each frame, low on every other word
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``clk_scan`` at every clock root and bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25 each
     - ``clk_scan``
     - one bit per chain

Chains 0 to 19 belong to the partitions (five each, partition *p* owns
chains 5\ *p* to 5\ *p* + 4, the first of them on ``clk_fe``). Chains 20 to
24 belong to the top, chain 20 on ``clk_fe``. The RTL ties every
``scan_out`` bit to 0, and the flow stitches the chains by location after
placement.

Stream word
-----------

Each front end sends one 64-bit word per crossing.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - parity: the XOR of all 64 bits is 0
   * - 62 to 57
     - reserved, 0
   * - 56 to 48
     - crossing tag, 0 to 511, incremented by one per crossing
   * - 47 to 32
     - stub 2
   * - 31 to 16
     - stub 1
   * - 15 to 0
     - stub 0

A stub is 16 bits: valid (15), z (14 to 12), bend (11 to 8, two's
complement, -8 to 7) and strip (7 to 0). A stub with valid 0 is absent and
its other bits are ignored.

A word is *good* when its parity holds and its reserved bits are 0. A *block*
is the eight crossings with tags 8\ *k* to 8\ *k* + 7, and *k* (0 to 63) is the
block number. Tags wrap from 511 to 0, and the receiver counts the wraps
with a one-bit *epoch*, so that a block is named by seven bits: the epoch
and the block number.

Streams may be skewed against each other: the word of stream *s* with tag
*t* is sampled at crossing *t* + *d*\ :sub:`s` (modulo 512 crossings), and
the largest *d* minus the smallest must be at most 7.

Fast-command byte
-----------------

One byte per crossing on ``fe_command``. The upper nibble tells commands
from data.

.. list-table::
   :header-rows: 1

   * - Byte
     - Meaning
   * - ``0xA0``
     - idle
   * - ``0xA1``
     - resync
   * - ``0xA2``
     - configuration packet header
   * - ``0x50`` to ``0x5F``
     - packet data, one nibble in bits 3 to 0
   * - any other
     - ignored

A configuration packet is the header followed by exactly three data bytes in
consecutive crossings: the register address, then the high and the low
nibble of the value. The register is written when the third data byte is
sampled. Any other byte in place of a data byte ends the packet without a
write, and that byte is then taken as it stands, so a resync or a new header
inside a packet is executed. A data byte outside a packet is ignored.

Configuration registers
-----------------------

Every register has a written copy, loaded by a packet, and a working copy,
which the design uses. The working copies are loaded from the written ones
at each resync, so a write never changes a block in flight and, but for a
reset of ``clk_fe``, one setting applies to the whole of every block. A reset
of ``clk_fe`` sets both copies to their reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0 to 7
     - ``window_s``
     - 7 to 4 upper, 3 to 0 lower
     - ``0x78``
     - bend window of stream *s*: a stub passes when lower <= bend <= upper, both signed
   * - 8
     - ``stream_enable``
     - 7 to 0
     - ``0xFF``
     - bit *s* enables stream *s*
   * - 9
     - ``module_type``
     - 0
     - 0
     - 0 for 2S (18-bit records, 16 per frame), 1 for PS (21-bit records, 14 per frame)
   * - 10
     - ``skew_timeout``
     - 7 to 0
     - 8
     - crossings that the scheduler waits for the last enabled stream after a resync
   * - 11 to 15
     -
     -
     -
     - no register, a write is ignored

The registers cannot be read back. Unused bits of ``module_type`` are ignored.
A reset of ``clk_fe`` is the one event that changes a working copy outside a
resync. It acts at once, so a block in flight then may use the old windows
for its first crossings and the reset windows for the rest, and its header
may carry the old or the reset ``module_type`` and missing bit.

Receiving and storing
---------------------

Each stream has a receiver in its partition, which is in one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Behaviour
   * - idle
     - at a reset of ``clk_fe``
     - writes nothing, reports no block
   * - seek
     - at a resync
     - looks for the start of the new tag sequence, writes nothing
   * - locked
     - on the first accepted word
     - writes one word per crossing, reports each completed block
   * - lost
     - on the eighth consecutive error word
     - writes nothing, reports no block

Every receiver tracks the tag sequence of the good words it samples, in
every state: the *expected tag* of a crossing is the tag of the last good
word plus the number of crossings since it, modulo 512. Until a good word has
been sampled after a reset of ``clk_fe`` there is no expected tag, and any
good word differs from it.

**Seek.** A resync byte sampled at crossing *r* applies to the words
sampled from crossing *r* + 1 on. In seek, the receiver accepts the first
good word whose tag lies in block 0 (tags 0 to 7) and that either does not
equal the expected tag or is sampled at crossing *r* + 8 or later. The front
ends must send their new tag 0 between crossings *r* + 1 and *r* + 8; words
before it continue the old sequence. The first rule finds the jump to the
new sequence. The second covers a resync at the tag wrap, where the new
sequence equals the old one and no jump is seen: by crossing *r* + 8 every
word belongs to the new sequence, and the word accepted there still lies in
block 0. A bad word in seek is dropped, so a single bit error costs only the
crossings before the next good word.

The accepted word is written at its tag and its tag is kept as the stream's
*first tag*. Crossings of block 0 before the first tag are never written.
They are delivered empty and flagged as errors in the first burst of block
0 after the lock (see Reading). Later bursts of block 0, one epoch or more
on, read all eight crossings.

**Locked.** From the accepted word on, the receiver writes exactly one word
per crossing at its own address, which starts at the first tag and advances
by one per crossing, wrapping from 511 to 0 and toggling the epoch, which is
0 at the accepted word. A sampled word is stored as it is when it is good and
its tag equals the address. Otherwise, on bad parity, reserved bits set or a
tag that differs from the address, an *error word* is stored: no stubs and
the error bit set. A corrupted tag therefore never addresses another slot.
When the address written ends a block (tag bits 2 to 0 are 7), the stream
reports that block as its last complete block. The block is said to be
completed at the crossing that sampled that word.

**Lost.** On the eighth consecutive word that would be stored as an error
word the receiver stops: that word is not written, the stream reports no
block, and it stays lost until the next resync. A front end that stops, or
whose tags no longer follow the address, is therefore dropped after eight
crossings.

A word sampled at crossing *n* is written into the SRAMs, and the block
count changes, at the ``clk_fe`` edge of crossing *n* + 1.

Stored word
-----------

Each stream has two SRAMs, ``lo`` and ``hi``, addressed by the tag. The tag
is not stored.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits
     - Field
   * - ``lo``
     - 31 to 16
     - stub 1
   * - ``lo``
     - 15 to 0
     - stub 0
   * - ``hi``
     - 31 to 19
     - 0
   * - ``hi``
     - 18
     - parity: the XOR of ``hi`` bits 18 to 0 and all of ``lo`` is 0
   * - ``hi``
     - 17
     - epoch
   * - ``hi``
     - 16
     - error
   * - ``hi``
     - 15 to 0
     - stub 2

Port A of each SRAM writes on ``clk_fe`` and port B reads on ``clk_core``.
They never meet on one address: a block is read only after every stream in
its mask has written it, and a receiver comes back to the same address only
512 crossings later. If a read and a write of one address fell on one edge
the read data would be undefined.

Scheduling
----------

The scheduler in the top issues one burst per *slot*. Slots lie on a grid,
one every 24 core cycles, which is set once after each resync or core reset
and never moves until the next one.

**Setting the grid.** After a resync sampled at crossing *r*, the scheduler
takes the enabled streams as *candidates* and watches the block completions
of crossings *r* + 1 and later. The grid is set at the first crossing *n* at
which some candidate completes a block and every candidate has then reported
the same block *b*. The grid's first block is *b*; after a resync it is
block 0 of epoch 0. The last stream to complete *b* sets the grid, so it does
not matter which stream that is.

**Skew timeout.** Let *x* be the first crossing at which a candidate
completes a block. If the grid has not been set by crossing *x* + *T*, where
*T* is ``skew_timeout``, candidates are dropped at that crossing, until the
next resync or core reset: those that do not report a block (not yet locked,
locked without a completed block, or lost), and those out of step. Two
blocks are *in step* when they differ by at most one (seven-bit numbers).
The candidates that report a block are all in step, or form two groups an
epoch apart, because a stream that locked an odd number of laps after the
others reports blocks of the other epoch. Those in step with the
lowest-numbered candidate that reports a block are kept, unless those out
of step with it are more; then those are kept. Until the grid is set, a
candidate that stops reporting a block after crossing *x* + *T* (a stream
that goes lost) is dropped after that crossing, so a completion at that
crossing does not set the grid. The grid is set, by the rule above, at the
next crossing after *x* + *T* at which the remaining candidates complete a
block. The first block is then that block, and the latency is the normal
one.

**Slots.** The slot of block *b* + *j* is at core cycle 3\ *n* + 5 + 24\ *j*.
Its burst carries the block and a mask of the candidates whose last complete
block, as reported by the completions of crossing *n* + 8\ *j* and earlier,
is *b* + *j* or *b* + *j* + 1 (seven-bit numbers), and which are neither
seeking nor lost. A stream outside the mask adds no stub to the frame. An
enabled stream outside the mask is marked *missing* in the header. A stream
that misses a slot never moves the grid.

After a reset of ``clk_core`` the scheduler starts in the same way, with the
enabled streams as candidates and the completions whose block count changes
at or after the first ``clk_core`` edge after the reset ends (the third
after ``rst_core_n`` rises). Streams dropped before the reset are candidates
again. Where every candidate is in step the grid is set from the first
completions after the reset; where one stream locked an odd number of laps
after the others, the candidates never report one block, and the grid is set
after the skew timeout, which drops the smaller group.

Processing a block
------------------

**Reading.** A burst reads the block's eight crossings in eight core cycles,
on the B ports of the SRAMs of the streams in the burst's mask, both
streams' SRAMs in the same cycles. For each stream and
crossing the stubs are kept or cleared as follows, in this order.

.. list-table::
   :header-rows: 1

   * - Condition
     - Stubs
     - Flag
   * - stream not in the mask
     - cleared
     - none
   * - first block after the resync and crossing before the stream's first tag
     - cleared
     - error
   * - stored parity fails, or stored epoch differs from the block's epoch
     - cleared
     - check
   * - error bit set
     - cleared
     - error
   * - otherwise
     - as stored
     - none

**Window.** A stub passes when it is valid and the lower bound <= bend <=
upper bound of its stream's window, in two's complement.

**Ranking.** Stubs are ranked by absolute bend, smallest first (0 to 8, so
bend -8 ranks last), then by crossing, then by front-end id (stream number),
then by stub position in the word. This order is total, so the frame is
exactly defined.

**Partition list.** Each partition keeps the first ``LIST_DEPTH`` of its two
streams' passing stubs in that order. Its overflow flag is set when more than
``LIST_DEPTH`` stubs passed.

**Merge and truncation.** The top merges the four lists into the first 16 in
the same order, and keeps the first 16 (2S) or 14 (PS). The truncation flag
is set when any passing stub of the block was dropped at any stage: by a
partition list, by the four-way merge, or by the frame's capacity. Note that
with ``LIST_DEPTH`` below 16 a block whose stubs lie in one partition can be
truncated while the frame has room.

Frame
-----

A frame is 320 bits, sent as 16 words of 20 bits, most significant first:
word *i* is frame bits 319 - 20\ *i* down to 300 - 20\ *i*.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Content
   * - 319 to 304
     - header
   * - 303 down
     - records in rank order, each most significant bit first, without gaps
   * - rest
     - 0

Header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 10
     - block number
   * - 9 to 5
     - record count, 0 to 16
   * - 4
     - truncation
   * - 3
     - module type
   * - 2
     - missing: an enabled stream is not in the block's mask
   * - 1
     - error: a crossing of the block was flagged error for a stream in the mask
   * - 0
     - check: a stored word of the block failed its parity or epoch check

Records:

.. list-table::
   :header-rows: 1

   * - Type
     - Bits, most significant first
   * - 2S, 18 bits
     - front-end id 3, crossing in block 3, strip 8, bend 4
   * - PS, 21 bits
     - front-end id 3, crossing in block 3, strip 8, bend 4, z 3

Records beyond the count are 0, and so are the 16 (2S) or 10 (PS) bits after
the last record slot.

Link
----

The link sends exactly one frame every 24 core cycles when every slot has a
frame, so it is exactly full. The packer loads the core frame register and
raises ``frame_ready`` for one core cycle at core cycle 3\ *n* + 28 of the
grid crossing *n*. The serializer samples ``frame_ready`` at the next
``clk_link`` edge (3\ *n* + 28.5), copies the core frame register at the
following one (3\ *n* + 30) and presents word 0 with ``link_strobe`` high at
3\ *n* + 31.5, then words 1 to 15 at one word per ``clk_link`` cycle with
``link_strobe`` low. With no frame to send it presents idle words:
``link_word`` carries the idle code and ``link_strobe`` is low. A data word
can equal the idle code, so a word is idle only when it is not one of the 16
words that begin at a ``link_strobe``. A
``frame_ready`` that arrives while a frame is being sent is ignored. The grid
makes this impossible in operation, and after a core reset the first new
``frame_ready`` comes more than 24 core cycles after the reset was asserted.

The idle code is sent from release 1.3. Earlier releases sent idle words of
0, so the back end could not tell a link that is up and has no frame to send
from one whose data lines are stuck at 0. Frames, their timing,
``link_strobe`` and the latency did not change.

The core frame register is written only by the packer, so it is stable from
the edge that raises ``frame_ready`` to the copy edge. The copy is a
two-cycle path and only ``frame_ready`` is timed in the 4.166 ns pair of
``clk_core`` and ``clk_link`` edges.

Latency
-------

The latency of a block is counted from the ``clk_fe`` edge that samples the
block's last crossing, on the stream that set the grid, to the ``clk_link``
edge that presents word 0 of its frame. It is 31.5 core cycles for every
block and after every resync, since every step is a fixed number of core
cycles from the grid crossing.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycle
   * - last crossing sampled at the west pins
     - 0
   * - written into the SRAMs, block count updated
     - 3
   * - count sampled by the scheduler
     - 4
   * - burst command
     - 5
   * - burst command at the partitions, after one repeater stage
     - 6
   * - read address registered
     - 7
   * - first B-port read
     - 8
   * - first read data registered
     - 9
   * - read checks and window
     - 10
   * - two sort stages
     - 11, 12
   * - merge of crossings 0 to 7
     - 13 to 20
   * - list at the partition's east edge
     - 21
   * - list valid seen at the top, the lists registered at the merge inputs
     - 22
   * - four-way merge, compare levels in two, two, two (the halves' last
       and the final merge's first) and two
     - 23 to 26
   * - truncation
     - 27
   * - last two compare levels of the final merge, packing, ``frame_ready``
     - 28
   * - ``frame_ready`` sampled by the link, frame copied
     - 28.5, 30
   * - word 0 at the east pins
     - 31.5

Resync
------

A resync byte sampled at crossing *r* takes effect at core cycle 3\ *r* + 6,
the second ``clk_fe`` edge after it:

- the receivers enter seek, and report no block until they lock again;
- the working configuration is loaded from the written registers;
- the scheduler drops its grid and every block in flight is dropped, at
  every stage.

A block whose ``frame_ready`` was raised before core cycle 3\ *r* + 6 is
sent whole. This is every block whose grid crossing is *r* - 8 or earlier.
The link finishes the frame it is sending and sends idle words until the
first frame after the resync, which has the normal latency.

Resets
------

Each reset pin is sampled by a two-stage synchronizer on its own clock, so
that both its assertion and its release reach the domain on a clock edge,
two edges after the pin changes. No register of the domain is cleared
asynchronously by the pin. In ``scan_mode`` the synchronizers are bypassed.
While a domain is in reset, no port of that domain accepts a transfer.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - In the domain
     - Seen by the other domains
   * - ``rst_fe_n``
     - receivers idle, fast-command decoder and both register copies to reset values
     - every stream reports no block, so the grid stays and each slot gives a frame with every enabled stream missing, until a resync after the release
   * - ``rst_core_n``
     - scheduler, read, sort, merge and packer cleared; ``frame_ready`` low; the core frame register keeps its value
     - the link finishes a frame it has started and then sends idle words; the receivers keep running; after the release the grid is set again from the completions, by the rules of Scheduling, with the normal latency
   * - ``rst_link_n``
     - serializer cleared, ``link_word`` and ``link_strobe`` 0 at the pins
     - the core goes on; a frame in progress is cut; after the release the link sends idle words and starts on the next ``frame_ready``

The receivers leave idle only at a resync, so a resync must follow the
release of ``rst_fe_n``.

At the pins, the reset of ``clk_link`` acts as follows. Edges are counted
from the change of ``rst_link_n``, the first ``clk_link`` edge after it being
edge 1.

.. list-table::
   :header-rows: 1

   * - ``rst_link_n``
     - Edges
     - ``link_word``, ``link_strobe``
   * - falls
     - 1
     - unchanged, a frame in progress goes on
   * - falls
     - 2 and later, while the pin is low
     - 0 and 0, the reset value of the output register
   * - rises
     - 1 and 2
     - 0 and 0
   * - rises
     - 3 and later
     - the idle code with ``link_strobe`` low, until the first frame

Edge 3 after the rise is the first edge after the reset ends. A frame starts
at the fifth edge after the rise at the earliest, because the serializer
samples ``frame_ready`` at edge 3 and copies the frame at edge 4. When
``frame_ready`` is sampled at edge 3, you therefore see the idle code at
edges 3 and 4 and word 0 with ``link_strobe`` high at edge 5, which is the
normal latency. A ``frame_ready`` sampled at edge 2 or earlier is lost.

A frame is sent whole only when the serializer is out of reset at every edge
from its ``frame_ready`` sample to its word 15. A reset at the sample or the
copy edge, or at word 0, sends no word of the frame. A reset at a later word
cuts the frame, and the words before it have been sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - configuration write during a burst
     - the written copy changes; the burst and every block until the next resync use the working copy
   * - packet completed in the crossing before a resync
     - the write is loaded into the working copy at that resync
   * - resync during a configuration packet
     - the packet ends without a write and the resync is executed
   * - resync and ``rst_fe_n`` together: the resync byte sampled at crossing *r*, the reset reaching the domain (the second ``clk_fe`` edge after the pin falls)
     - at *r* + 1 or earlier, the reset wins and the byte is not taken; at *r* + 2, the receivers are left idle but the scheduler has taken the resync and drops its grid, so the link sends idle words, not frames with every stream missing, until a resync after the release
   * - resync and ``rst_core_n`` together
     - the receivers enter seek; the scheduler leaves reset waiting for the first completions after the resync
   * - ``rst_core_n`` between ``frame_ready`` and the copy
     - the frame register has no reset, so the link copies the whole frame; if the reset clears ``frame_ready`` before the link samples it, no frame is sent
   * - ``rst_link_n`` falls between the edge that samples ``frame_ready`` and the copy edge
     - the reset reaches the serializer at the edge of word 0, so no word of the frame is sent: ``link_word`` and ``link_strobe`` are 0 from that edge, and after the release the link sends the idle code until the next ``frame_ready``
   * - ``rst_link_n`` rises so that ``frame_ready`` is sampled at the first edge after the reset ends
     - the frame is sent with the normal latency: the idle code at the sample and copy edges, word 0 with ``link_strobe`` at the next edge
   * - read and write of one SRAM
     - always different addresses, see Stored word
   * - two streams completing a block at the same crossing
     - both counted at that crossing, order free

Stream partition ports
----------------------

The partition's ports face west for the streams and ``clk_fe``, and east for
everything else.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``, ``clk_fe``
     - in
     - 1 each
     -
     - clocks from the top's root multiplexers
   * - ``rst_core_n``, ``rst_fe_n``
     - in
     - 1 each
     - own clock
     - synchronized resets from the top
   * - ``fe_word_a``, ``fe_word_b``
     - in
     - 64 each
     - ``clk_fe``
     - streams 2\ *p* and 2\ *p* + 1 of partition *p*
   * - ``cfg_resync``
     - in
     - 1
     - ``clk_fe``
     - high for the crossing in which the resync byte is decoded
   * - ``cfg_window_a``, ``cfg_window_b``
     - in
     - 8 each
     - ``clk_fe``
     - working bend windows, changed only at a resync or a reset of ``clk_fe``
   * - ``burst_start``
     - in
     - 1
     - ``clk_core``
     - high for one cycle to start a burst
   * - ``burst_block``
     - in
     - 7
     - ``clk_core``
     - epoch and block number, with ``burst_start``
   * - ``burst_mask``
     - in
     - 2
     - ``clk_core``
     - streams a and b in the mask, with ``burst_start``
   * - ``burst_clear``
     - in
     - 1
     - ``clk_core``
     - high for one cycle to drop every block in flight
   * - ``done_valid_a``, ``done_valid_b``
     - out
     - 1 each
     - ``clk_fe``
     - the stream is locked and has completed a block since the resync
   * - ``done_block_a``, ``done_block_b``
     - out
     - 7 each
     - ``clk_fe``
     - epoch and number of the last complete block
   * - ``list_valid``
     - out
     - 1
     - ``clk_core``
     - high for one cycle when a new list is at the outputs
   * - ``list_entries``
     - out
     - 19 x ``LIST_DEPTH``
     - ``clk_core``
     - the list, entry 0 in the low bits, entries beyond the count 0
   * - ``list_count``
     - out
     - 5
     - ``clk_core``
     - number of entries
   * - ``list_overflow``
     - out
     - 1
     - ``clk_core``
     - more stubs passed than the list holds
   * - ``list_error``, ``list_check``
     - out
     - 1 each
     - ``clk_core``
     - the block's error and check flags for the two streams
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - ``clk_scan``
     - chain 0 on ``clk_fe``, chains 1 to 4 on ``clk_core``

A list entry is 19 bits: crossing in block (18 to 16), stream, 0 for a and 1
for b (15), strip (14 to 7), bend (6 to 3) and z (2 to 0). The outputs hold
their values from one ``list_valid`` to the next. The front-end id of an
entry at the top is 2\ *p* plus the stream bit.

``burst_clear`` reaches the partition at core cycle 3\ *r* + 6 after a
resync, together with the top's own stages, and wins over any other update
at that edge.

Sizing parameter
----------------

``LIST_DEPTH`` is a constant of the package ``concentrator_pkg``, between 10
and 16. It sets the partition list and the width of ``list_entries``; the
frame and the four-way merge always keep 16. It is 16 in both designs.
