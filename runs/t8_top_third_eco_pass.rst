T8: the third ECO pass and the unrouted net
===========================================

The third ECO pass of the flow of commit fc6eb07 (``flow/lib/eco.tcl``),
four threads, run by hand on the second pass of run T7
(``ECO_SOURCE=5_2_eco ECO_STAGE=5_3_eco``), then the final stage and
``signoff run signoff/concentrator.toml``, three jobs, on the partition of
run R3. The layout is T7's with three split buffers, four resized cells and
37 nets routed again, so run T7's picture stands for it.

.. image:: images/concentrator_routed_t7.png

Cause of the open net
---------------------

In T7 the second pass put a buffer beside ``scan_out[15]`` and left the new
net between it and its driver, ``output_pin_net17664``, without a wire. The
third pass of commit 98e770f found the net, disconnected and connected one
of its pins inside the incremental global routing, and the net stayed
without a wire. In the database the net has no wire and no route guides, so
the detailed router never saw it.

Scratch sessions on that database showed that the incremental global
router passes over such a net whatever is changed on it, while a full
global route, or the same two pins on a net created inside the incremental
session, route it::

   pins disconnected and connected again    [INFO GRT-0009] rerouting 0 nets.
   buffer moved one site, pins again        [INFO GRT-0009] rerouting 0 nets.
   net destroyed and made again             [INFO GRT-0009] rerouting 1 nets.
                                            [INFO GRT-0014] Routed nets: 1
   full global_route                        [INFO GRT-0014] Routed nets: 1

The router keeps no guides for a net that ended a stage without a wire, and
its incremental mode then treats the net as one it never had to route. Why
the second pass left the net without a wire in the first place was not
found. The router wrote no message for it.

Fix
---

Inside the incremental session, the ECO now makes each net that has no
wire, or that the extraction reads in pieces, again under its own name,
with its type, rule and ``dont_touch``, and connects its pins to it. A
port's net, which would take the port with it, still has a pin connected
again. After detailed routing, any signal net of two or more pins still
without a wire is routed once more the same way, and the stage stops with
FLW-54 if one is left.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - T7 (second pass, signed off)
     - T8 (third pass, signed off)
   * - Nets without a wire
     - 1 (``output_pin_net17664``)
     - 0
   * - Setup WNS, slow
     - +0.216 ns
     - +0.229 ns
   * - Hold WNS, fast
     - +0.053 ns
     - +0.053 ns
   * - Slew over the limit
     - 2 pins, 2.535 ns against 2.507
     - 0
   * - Capacitance over the limit
     - 2 pins, 313.4 fF against 300
     - 0
   * - Sign-off
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF PASS, 31 passed

The flow's own report of the pass (``5_3_eco.rpt``)::

   corner check               wns        tns  failing        wns        tns  failing
   slow   setup             0.216      0.000        0      0.229      0.000        0
   fast   hold              0.055      0.000        0      0.054      0.000        0
   all    slew                  -          -        2          -          -        0
   all    capacitance           -          -        2          -          -        0
   cells added 3, removed 0, resized 4, moved 0
   nets rerouted 37
   router markers 0

The first sign-off run of this layout read the nine rows of
``signoff/pending`` that T7 had left, and failed each with "nothing fails
under the pending row: remove the row" (routing, LVS, parasitics at three
corners, slew and capacitance in both modes). Every other item passed,
DRC included (27 checks). The rows were then removed.

The second run, with ``signoff/pending`` empty (commit cfc8ecd's
checkout, the same layout), is the top's first SIGNOFF PASS::

   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=5.6091e+05 wire_length_um=3.3747e+06
     power_mw=77.462 setup_slack_ns=0.22858 hold_slack_ns=0.053016
     timed_endpoints=15836
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, faults

T8 was made by hand from T7's second pass with a later script, so it is not
the clean build that closure asks for. The flat timing, hold and layout
reports were not run on it.
