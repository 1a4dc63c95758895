E2: bringing up the metal-only ECO stage
=========================================

The stage ``flow/concentrator/metal_eco.tcl`` was developed on the top of
release 1.2 (run D2's build), whose database is release 1.2.1's byte for
byte, before the release run. Each trial ran the stage from that database
at eight threads while other runs shared the machine. The runs below
decided how the stage routes and which spares it takes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Result
   * - plain route
     - incremental global route, destroy the changed nets' wires, plain
       ``detailed_route``
     - 0 markers, 1 antenna violation, but the router moved ten other nets,
       three of them clock nets (``clknet_0_link_clock_regs`` and two leaf
       nets), which a route of only the changed nets must not do
   * - held route
     - every other net made special with its shapes as special wiring for
       the router's run, its own wire detached and its guides set aside
     - 41,849 wires as in the base; one Metal2 spacing marker at the D pin
       of ``link_word[14]`` against ``link_word[19]``; a second detailed
       route in the same session stopped with DRT-0053, and the router
       crashed at the end of a held run unless it kept the stored access
       points (``-no_pin_access``)
   * - far spares
     - held route; a spare output only where a Metal2 track over it is free;
       probe runs route the held net of a marker again with the change and
       give a net over the antenna limit two spare inputs
     - clean routing and antennas, but the spares lay 137 to 715 um from
       their registers (the near groups' outputs are covered by other nets'
       Metal2, since release 1.2 left them open), and the ``link_word`` D
       pins missed setup by 0.535 ns at slow, with one fanout and one
       capacitance violation
   * - near spares
     - also covered outputs of groups within 200 um, with at most two
       covering signal nets routed again; a marker against a clock net
       leaves the spares beside it out of the next probe's choice
     - first probe: five markers, two of them shorts with
       ``clknet_0_link_clock_regs``; rerouting that clock net had stopped the
       router (DRT-1231, its driver pin has no access point); second probe:
       two markers; third probe: none. Final run: 0 markers, no antenna
       violation, 45 nets rerouted, 41,849 wires as in the base, gates 18 to
       273 um from their registers

Timing of the last two trials against the base, sign-off's constraints,
extracted, worst slack in ns (``D`` the twenty ``link_word`` D pins, ports
``link_word`` and ``link_strobe``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Mode, corner
     - Setup
     - Hold
     - D setup
     - Port setup
     - Port hold
   * - base
     - func, slow
     - +0.138
     - +0.215
     - +2.018
     - +2.718
     - +1.696
   * - far spares
     - func, slow
     - -0.535
     - +0.215
     - -0.535
     - +2.719
     - +1.696
   * - near spares
     - func, slow
     - +0.138
     - +0.215
     - +1.291
     - +2.717
     - +1.698
   * - base
     - shift, fast
     - +17.702
     - +0.054
     - +35.312
     - +31.617
     - +0.210
   * - near spares
     - shift, fast
     - +17.702
     - +0.054
     - +35.063
     - +31.616
     - +0.216

On the near-spares layout, sign-off's ``frozen``, ``equiv``, ``rtl`` and
``structure`` passed (cells added, removed, resized and moved 0, nets
rerouted 45), and the layer comparison with the base's GDS found changes on
Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1 only. The stage now
stops on a negative slack or a new limit violation.

Not resolved: the spares of release 1.2 have open outputs, so other nets'
Metal2 covers most outputs of the groups next to busy logic. A later
release could give each spare output a short stub or a routing blockage so
that a fix reaches it without moving other wires.
