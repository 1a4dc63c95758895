C3: the first build with the merge's input registers
=====================================================

``make -j2 signoff THREADS_concentrator=12 SIGNOFF_JOBS=12`` in a fresh
clone of commit 0ac6011 with an empty build folder. It was the first build
of the register at the merge inputs (commit e158b4c), the tree stage's
balance of the partitions' clock pins (b95b1cf), the views written without
port drivers (cd1e033) and the delay ahead of the merge's first-stage
clock gate (0ac6011).

The machine that ran it was replaced while the top's sign-off was still
running, and its build folder went with it. The figures below are the
lines of the flow's logs read while it ran; no report file, picture or
sign-off result of the top is left. Run C4 repeats the build with the
fixes that C3 decided.

What it showed
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - C3
   * - Partition
     - GDS and netlist byte for byte those of run C2 (its RTL and flow
       files are unchanged); SIGNOFF PASS, 30 checks
   * - Top setup at slow, route stage
     - -0.665 ns
   * - Top setup at slow, ECO passes 1, 2, 3
     - -0.280, +0.267, +0.270 ns
   * - Top hold after the third pass
     - +0.057 ns (fast), +0.056 ns (slow)
   * - Top registers' clk_core arrival (views)
     - 3.58 to 4.28 ns, mean 3.86 ns
   * - Partitions' clock-pin target of the ECO's balance
     - 4.013 ns in pass 1, 4.146 ns by pass 3; the partitions' registers
       ended at about 4.11 to 4.19 ns
   * - Capacitance after the third pass
     - four misses: ``wire20087``, ``wire20089``, ``wire20091``,
       ``wire20093`` (each an ``sg13g2_buf_1``), 0.30 to 0.35 pF against
       0.30, on nets of about 1 mm to partition 0's ``burst_block[2]``,
       ``[4]``, ``[5]`` and ``burst_mask[1]``

Causes and fixes
----------------

**Capacitance.** The ECO split a buffer's net when its load was over the
limit. These four nets carry their loads at the far end, 1 mm from the
driver, so a split left nearly all the wire on the first buffer and its
load as it was, pass after pass. Commit 09146a0 upsizes such a driver
(``buf_1`` and ``buf_2`` to ``buf_4``, ``buf_4`` to ``buf_8``, ``buf_8`` to
``buf_16``) when the net is still over its limit in the second or third
pass. The split's pin lookup also failed on the partitions' bus pins, since
it escaped the whole pin name; it now escapes only the instance name.

**Ratchet of the partitions' clock pins.** The balance set its target to
the later of the top registers' mean and the latest partition. Each pass
measured the partitions after the last pass's delay cells, so the target
rose with each overshoot (4.013 to 4.146 ns). Commit 09146a0 balances in
the first pass only.

A scratch run of the third pass alone, on C3's second-pass database with
the ECO of commit 09146a0, ended with no capacitance miss, setup +0.274 ns
at slow and hold +0.051 ns at fast (the flow's figures; not signed off).
