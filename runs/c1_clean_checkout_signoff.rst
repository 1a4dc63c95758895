C1: make signoff from a clean checkout
======================================

``make signoff THREADS=4`` in a fresh clone of commit 946de05, with an empty
``build/`` folder: both levels from synthesis through clock trees, routing,
ECO, GDS and hand-off views, then ``signoff`` in full on the partition and on
the top, the four-state reset simulation, the scan shift simulation of both
final netlists, and the flat timing, hold and layout reports on sign-off's
netlists and parasitics. The RTL is that of run T5 (before the merge change
recorded in run T6).

Wall time 2 h 33 min on four threads (user time 8 h 16 min, peak memory
about 5 GB). ``make`` ends with exit 2, as it must while the top has misses: the
reports fail on them. Every step ran; none stopped early.

Reproduction
------------

The clean build gives the same layouts as the working build. These files
are byte-identical between the two (MD5 compared):

- the partition's ``6_final.gds`` and its fast Liberty view;
- the top's ``6_final.gds`` and ``6_final.v``, against the top of run T5.

The top of run T5 had been finished by hand with make's own command. The
clean run builds it by make alone, so T5's layout is now also a make build
from committed files.

Results
-------

::

   stream_partition  SIGNOFF PASS, 30 checks passed
                     (N/A: frozen, rebuilt, levels, faults)
   concentrator      SIGNOFF OPEN, 27 checks passed;
                     open: slack, clocks, electrical, record
                     (N/A: frozen, rebuilt, faults)
   four-state        PASS at both levels: no control output unknown after
                     reset (partition 147 clk_core and 47 clk_fe cycles;
                     top 225 clk_core, 73 clk_fe and 149 clk_link cycles,
                     6 frames)
   scan shift        PASS: the pattern returns through all 5 partition
                     chains and all 25 top chains of the final netlists
   reports           FAIL, with the figures of run T5's tables:
                     flat setup -0.889 ns (650 endpoints); clk_core skew
                     over the block 1.218 ns; hold clk_fe to clk_core in
                     partition 3 -0.069 ns (fast); shift hold at
                     link_word -0.417 ns (fast)

The top's verdict is OPEN rather than FAIL because every failing item is a
row of ``signoff/pending``. The figures equal those of run T5, whose record
gives their causes.
