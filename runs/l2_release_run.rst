L2: release run of release 1.4
===============================

Two fresh clones of commit 5dd633c (L2a and L2b), each with an empty build
folder under ``/var/cache``, ran ``make signoff THREADS=4
THREADS_concentrator=10 SIGNOFF_JOBS=12`` side by side on one 15-core
machine from 22:17 UTC, L2b at a lower scheduling priority. L2a is the
release run; L2b is the second build. The development build L1 ran its
top's ECO passes on the same machine at the same time.

Two commits were taken into both clones with ``git pull`` while they ran,
and this record gives the figures of the final state, commit 5b14307:

- 0535216, at 22:36, while the partition's first ECO pass was running:
  the top's ECO puts no antenna diode on a net that already has 8 loads.
  The partition does not run those lines. The top's ECO passes, which do,
  started after it (23:17).
- 5b14307, at 23:55, before sign-off: ``runs/signoff.csv`` with the
  top's excepted endpoints renewed on build L1 (1,404 against run K3's
  1,402). Sign-off's ``record`` check reads that file; no stage does.

The pull changed ``flow/lib/eco.tcl`` after the partition's first ECO pass
had taken its stamp, so the scan shift step of ``make signoff``, which
asks make for the placed levels, ran that pass again at 00:49. Its outputs
were the same files, byte for byte: the next pass's stamp, which hashes
them, showed its inputs unchanged, and the partition's final database and
GDS are those that sign-off had read at 00:32. This is therefore not one
unbroken ``make signoff`` of one commit, though every stage output comes
from the files of commit 5b14307.

Times in L2a: partition through its views 22 minutes (22:17 to 22:39);
top from synthesis through its views 103 minutes (22:40 to 00:23), of which
routing 30 and the three ECO passes 65; sign-off 9 minutes for the
partition and 16 for the top; four-state, scan shift, layout reports,
flat timing and hold report 13 minutes; the stricter antenna deck on the
top's GDS 10 minutes, beside sign-off.

Results
-------

Both levels give SIGNOFF PASS in ``make signoff`` (30 checks at the
partition, 31 at the top; ``lock``, ``goals`` and ``record`` among them)
and again with ``signoff run --release`` (the same counts). A run of
each level with ``--record`` wrote ``runs/signoff.csv`` (sign-off does not
allow ``--record`` with ``--release``). Excerpts: ``l2_signoff.txt``,
``l2_layout_report.txt``, ``l2_flat_timing.txt``, and the power breakdowns
``l2_power_breakdown_stream_partition.txt`` and
``l2_power_breakdown_concentrator.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``stream_partition``
     - ``concentrator``
   * - power at the workload (goal)
     - 14.081 mW (16.0)
     - 65.352 mW (80.0)
   * - setup slack at slow
     - +0.325 ns
     - +0.236 ns
   * - hold slack, worst mode and corner
     - +0.024 ns (fast)
     - +0.002 ns (``shift`` at slow; ``func`` +0.063 ns at fast)
   * - cell area, cells
     - 215,591 um2, 15,003
     - 671,716 um2, 43,105
   * - utilization, spares counted
     - 51.82%
     -
   * - IR drop
     - 0.032%
     - 0.076%
   * - hold buffers (hold report)
     - 3.93% of cell area
     - 0.86%

The project's own checks on the same files: the four-state simulation of
both levels, the scan shift through the partition's 5 chains and the
top's 25 (the partitions' inside), the layout reports of both levels, the flat timing
of both modes at three corners and the hold report pass. Flat timing's
worst slacks: ``func`` setup +0.236 ns at slow, hold +0.024 ns at fast in
both modes. Flat hold in ``shift`` at slow reads +0.162 ns where sign-off's top
run, with the partitions' views, reads +0.002 ns.

``make handoff`` and ``make check-views`` pass on L2a's files: the views
hold to the block's own timing within 20 ps at each corner (worst
-1.6 ps, a ``link_word`` clock-to-output at fast).

Layout reports: the block's ``clk_core`` skew 0.718 ns (3.298 to 4.016 ns,
SRAM pins included) against 0.8 ns; the partition's 0.502 ns against 0.6;
``clk_link`` 2.598 to 2.652 ns; ``clk_fe`` 0.343 ns after ``clk_core`` at
the partitions' registers in the block, 0.413 ns before it in the
partition alone (within 0.6 ns either way); utilization 51.82%; spare
outputs with a free access 286 of 286 and 806 of 806.

The stricter antenna deck fails on one net, the partition's
``u_receiver_a.word[41]`` into ``hold8352/A`` at 200.80 (Metal1 3.9,
Metal2 196.9), in the partition's GDS and in each copy in the top's. The
top's own worst net reads 169.74 (run K2: 202.24; release 1.3: 199.87),
after the near-limit diodes of its ECO passes (103, 8 and none in the
three passes). ``make signoff`` exits with an error on this deck alone.
The item stands in ``tb/pending``; see run L1 for the change that closed
it on a trial copy and why it was not taken in.

Second build
------------

L2b, in its own clone with the same two pulls at the same stages, gave
the same results: SIGNOFF PASS at both levels with the same figures line
for line, the same layout reports and stricter antenna markers, and the
same rerun of the partition's first ECO pass. ``scripts/compare_builds.sh``
on the two build folders: all 84 stage outputs the same, byte for byte,
from each level's synthesis to its final database, GDS, netlist, SPEF and
views (``l2_build_comparison.txt``). The folders of the ``--release`` and
``--record`` runs were moved out of L2a's build folder first, since the
script takes any file outside ``signoff/`` and ``reports/`` as a stage
output.

Final files
-----------

.. code-block:: text

   e025412914cda1496d73f672e2a9b4ee37d581b76df5c2a50c9a8354ab8517d5  stream_partition/6_final.odb
   c2464785e9ecd01a37ff38e656dd3e9ea4fb2e8893dda815d76ecf9666290ba6  stream_partition/6_final.gds
   e6f28b47c6c6e944437127cd3fe6593df6c583e4d2e9e0972133163c8bb49cf1  concentrator/6_final.odb
   fce8e95287a005e0babee734650bffaf35829348ef47d15d27615a8f70382e59  concentrator/6_final.gds

The partition's files are those of build L1 as well. The top's differ from
build L1's, whose first ECO pass ran before 0535216 and named its diodes
otherwise; its sign-off figures are the same to the last digit.
