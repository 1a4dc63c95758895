E1: ECO stage on the routed partition
=====================================

``make -o stream_partition-route stream_partition-eco BUILD=build/eco
ECO_SPEF=build/eco/signoff_route/parasitics`` on a copy of run R1's routed
database, with sign-off's own parasitics per corner. The stage repairs at
slow and fast with unchanged cells locked, reroutes the touched nets
incrementally and repeats antenna repair, and stops on any router marker.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (ns)
     - Before
     - After
   * - func setup, slow
     - 0.564
     - 0.564
   * - func hold, fast (SRAM ``A_DIN``, ``done_*`` ports)
     - -0.070
     - +0.040
   * - func hold, typical
     - -0.022
     - +0.108
   * - shift hold, fast (``scan_out``)
     - -0.230
     - +0.040
   * - shift hold, typical
     - -0.045
     - +0.108
   * - router violations
     - 0
     - 0

The stage added 45 cells (16 hold buffers from repair, 7 named delay cells
before the ``scan_out`` port buffers, 3 ``scan_in`` port buffers, 19
antenna diodes), moved or resized none, and rerouted 50 nets. Antenna
violations went from 10 after the reroute to 0 after one round. ``signoff
run --only timing,routing`` on the result passes all 42 slack items. Its
own slack agrees with sign-off's within 18 ps (slow setup) and 4 ps (fast
hold).

The ``before`` column comes from an earlier copy of the routed partition
than R1's final run, so its hold figures differ slightly from R1's. The
final stage does not yet take the ECO database, so the ECO result was
carried through the final stage by hand for this run, and R1's open items
stand until that chain exists.
