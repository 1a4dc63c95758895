R3: partition rebuilt with sign-off's Liberty and extraction
============================================================

``make stream_partition-views`` at commit f9e61df, four threads, from the
floorplan on (synthesis unchanged), then ``signoff run
signoff/stream_partition.toml --record``, four threads.

Cause
-----

Run T6 showed that the flow and sign-off did not time the same thing. The
flow read the kit's cell Liberty (revision 0.1.4), sign-off reads the
platform's copy (revision 0.1.3), whose capacitance ranges are single
values where 0.1.4 spreads them by about 22% around nominal. The flow also
extracted once, at nominal capacitance, with the platform's cut resistances
(2 ohm a Via1 cut), where sign-off uses the technology LEF's (20 ohm) and
scales the capacitance by 1.12 at slow and 0.88 at fast. On the T6 top's
layout, with sign-off's own parasitics, a session with the flow's Liberty
read func slow setup -0.415 ns and fast hold -0.058 ns, where sign-off read
-0.259 and +0.035. With the platform's Liberty the same session gives
sign-off's figures to the picosecond.

Fix
---

- ``flow/lib/load.tcl`` reads the platform's cell Liberty at every stage.
  The SRAM views stay the kit's, as sign-off reads them.
- ``flow/lib/extract.tcl`` extracts as sign-off does and writes one SPEF a
  corner (``*_slow.spef``, ``*_typ.spef``, ``*_fast.spef``). The route and
  ECO stages read those, and the partition's timing views read their own
  corner's SPEF.
- A second ECO pass (``5_2_eco``) times the first pass's layout on its own
  extraction, with its diodes and rerouted wires, and routes again any net
  that the extraction reads in pieces.
- Timing repair clones no gates (see run T7 for the clone it made at the
  top).

Results
-------

Flow against sign-off on the final layout, func mode (the flow's SDC leaves
``scan_en`` free, sign-off's ``func`` holds it at 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Flow, ``5_2_eco.rpt`` (ns)
     - Sign-off (ns)
     - Difference
   * - setup, slow
     - +0.425
     - +0.439
     - 14 ps
   * - hold, slow
     - +0.188
     - +0.188
     - under 1 ps
   * - hold, fast
     - +0.023
     - +0.023
     - under 1 ps
   * - setup, fast
     - +2.319
     - +3.528
     - the flow's worst paths start at ``scan_en``, which only its SDC
       times (``scan_en`` to a clock gate's enable, +2.69 ns at fast in a
       session on the flow's files)

The ECO's first pass added 13 cells (hold fixes, one fanout buffer, one
diode) and rerouted 21 nets; the second pass found nothing to change and no
net read in pieces.

Sign-off::

   SIGNOFF PASS stream_partition: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (kit's Liberty, nominal extraction)
     - R3
   * - setup slack, slow (ns)
     - +0.588
     - +0.439
   * - hold slack, fast (ns)
     - +0.026
     - +0.023
   * - cell area (um2)
     - 218,584
     - 218,329
   * - utilization
     - 52.0%
     - 52.0%
   * - clock skew (ns)
     - 0.52
     - 0.54
   * - IR drop
     - 0.07%
     - 0.08%

The partition's hand-off views were written again from this layout, one
session a corner, and the top is rebuilt on them in run T7.
