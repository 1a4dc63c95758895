M1: development build for the partition's antenna net
======================================================

Run L2 left one item open: in the stricter antenna deck a partition net,
``u_receiver_a.word[41]`` into the hold cell ``hold8352/A``, read 200.80
against 200 (Metal1 3.9, Metal2 196.9), where the router's checker read
196.93 at Metal2 and found no violation. Run M1 takes the top's step for
this into the partition: after its route, each ECO pass puts a diode
beside each gate at 85% or more of a cumulative limit in the checker
(``eco_near_antenna_fraction 0.85`` in ``flow/stream_partition/eco.tcl``).

The trial of run L1 applied the step to every net and found 14 gates, 5 of
them port buffers on ``fe_word_b``. A diode on an input port net changes
that pin's capacitance in the partition's views, and the top is built from
them. The partition now leaves out its input port nets
(``eco_near_antenna_ports 0``): the top's route stage puts a diode beside
each partition input pin, which covers those gates in the top's layout, and
the top's stricter antenna deck passed them in run L2.

How it ran
----------

A frozen copy of commit 61cda81 with the two ECO files changed, under
``/var/cache``, with run L2a's partition build copied in; make took
synthesis through the route stage as unchanged (their stamps hash the
same inputs) and ran the two ECO passes, the final stage and the views,
``THREADS=4``, from 01:52 to 02:03 UTC.

- First ECO pass: 8 diodes from the repair at a 30% margin (as in L2), then
  9 gates near a cumulative limit, of which 8 got a diode: the inputs of
  ``hold8352``, ``hold7999``, ``hold8496``, ``hold8505`` and ``hold8019``,
  the ``D`` pins of ``u_receiver_b.word[11]`` and ``word[4]``, and the
  ``GATE`` of a clock gate on ``u_merge.publish``. ``place7446/A`` got none,
  since its net already has 8 loads.
- Second pass: one net over a slew limit repaired, 4 nets routed again, one
  gate near a limit (the same ``place7446/A``, left for the same reason).

Results
-------

- Stricter antenna deck on the partition's GDS: PASS, worst 191.78 (was
  200.80), at the input buffer of ``fe_word_b[36]``, an input port net,
  whose gate the top's diode covers.
- Partition sign-off (``signoff run signoff/stream_partition.toml``): SIGNOFF
  PASS, 29 checks; ``lock`` was not applicable, since the frozen copy lies
  outside the project's folder. Power 14.081 mW, setup +0.325 ns, hold
  +0.024 ns, cell area 215,640 um2 (L2: 215,591).
- The LEF was the same as L2's, byte for byte; the three Liberty views
  differed in 1,360 lines of the slow view (the diodes' area and the port
  arcs' values), so the top's stages run again from its floorplan.

The top was started from these views at a lower priority and stopped in
its first ECO pass at 03:24, once the two release clones of run M2 had
caught up with it. Run M2's partition, built from an empty folder, has
the same final database and GDS as run M1's, byte for byte.
