F1: the flow's gates and the project's checks on bad inputs
===========================================================

Each gate of the place stage and each check the project wrote was run once
on a deliberately broken input, in a scratch build folder, and then on the
restored input. These runs decide that CI can rely on them.

.. list-table::
   :header-rows: 1

   * - Gate or check
     - Bad input
     - Result
   * - place stage, unconstrained endpoint
     - the top with the partitions' tied ``scan_out`` pins (no timing arcs)
     - stops with FLW-0010, 23 endpoints
   * - place stage, constraint that matches nothing
     - ``burst_clr`` in place of ``burst_clear`` in the partition SDC
     - stops with STA-0366, then FLW-0002
   * - place stage, illegal macro
     - two overlapping SRAMs
     - stops with FLW-0011 (``check_placement`` alone does not catch it)
   * - place stage, unconnected supply
     - every grid shape over one SRAM removed
     - stops with PSM-0039, then PSM-0069
   * - ``scripts/check_floorplan.tcl``
     - a flipped SRAM and one ``fe_word`` pin moved to the east edge
     - fails 6 items, exit 1
   * - ``scripts/check_floorplan.tcl``, chains
     - ``scan_out[1]`` and ``scan_out[2]`` swapped; one scan data pin disconnected
     - fails chains 1 and 2; fails 3 items (chain cut after 285 flip-flops, 16 on no chain, lengths unbalanced)
   * - ``scripts/scan_shift.sh``
     - one scan data pin disconnected
     - fails chain 1 (134 of 258 bits wrong), exit 1
   * - ``signoff run --early``
     - a constraint on a port ``burst_stop`` that does not exist
     - ``FAIL sdc … port 'burst_stop' not found``, exit 1
   * - frame-copy assertion in ``concentrator``
     - a packer that toggles one frame bit in the cycle after ``frame_ready``
     - ``Assertion failed in concentrator_tb.dut.frame_stable_at_copy`` in the workload run
   * - ``model/generate_cases.py --check``
     - a tampered ``errors.frames``
     - reports DIFFERS, exit 1
   * - ``model/test_model.py``
     - two wrong expectations (a frame digit, the lock crossing at the wrap)
     - 2 failures

The first unconnected-supply attempt, which removed only the Metal5 straps over
one SRAM, still passed, because the stacked vias kept the SRAM's supply pins
connected. Removing every grid shape over the SRAM was needed to show the
gate.
