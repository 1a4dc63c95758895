H1: release 1.3 from a clean clone
===================================

A fresh clone of the release 1.3 branch, with an empty build folder and the
lock folder beside it, ran ``make -j2 signoff THREADS_concentrator=12
SIGNOFF_JOBS=12`` from 02:43. It was started at commit 78390a9, while the
ECO stage was still being brought up (run E2), so that the base would be
built meanwhile:

- The ``base`` target unpacked commit c4e212f (release 1.2.1) into
  ``build/base`` with ``git archive`` and built it with that commit's own
  Makefile, the partition at four threads and the top at twelve. At 04:10
  ``scripts/check_base.sh`` found the four final databases and GDS equal to
  the sha256 of the release notes: a third build of release 1.2.1 from an
  empty folder gave its files byte for byte.
- The make was then stopped and started again at commit 045dc80, which
  holds the finished ECO stage, the patch and the ECO's sign-off
  configuration. The base and the partition were skipped by their stamps,
  and the ECO stage, the final top and its views ran. The partition's
  sign-off stopped there: sign-off's frozen check refuses a start that is
  the final layout itself (``frozen.start is the final layout itself``),
  and the partition's files are the base's.
- Commit 1a4e961 signs the partition off with its own configuration, as in
  release 1.2.1. ``make signoff`` of 1a4e961 in the same folder skipped
  every stage as unchanged and ran sign-off and the scripts from 04:41.

Commit 1a4e961 is therefore release 1.3. Its build folder began empty at
78390a9, and the stages that 78390a9 did not run as released (the ECO, the
final top and its views) ran from 045dc80's files, which 1a4e961 keeps.

The ECO stage
-------------

The stage gave the same database, SPEF and GDS as the development run on
release 1.2's top (run E2), byte for byte, and the same report. Its probe
runs found, as there, the held nets to route again and one spare to leave
out (``spare_40_nand_0``, beside the clock net ``clknet_0_link_clock_regs``
in the first probe), and no net over the antenna limit.

::

   Cells added 0, removed 0, resized 0, moved 0
   Router markers against held nets 0, design rule markers around the change 0
   Antenna violations 0 nets
   Flow constraints, worst slack in ns (before -> after)
     corner check                all       link_word/D        link_ports
     slow   setup    0.138 ->   0.138   2.018 ->   1.291   2.728 ->   2.727
     slow   hold     0.215 ->   0.215   0.519 ->   0.516   1.487 ->   1.488
     fast   setup    1.647 ->   1.647   8.635 ->   8.386   4.779 ->   4.778
     fast   hold     0.054 ->   0.054   0.175 ->   0.175   0.156 ->   0.162
   Sign-off constraints, worst slack in ns and limit violators
     layout mode   corner    setup     hold  D setup   D hold  port su  port ho   slew    cap fanout
     base  func   slow      0.138    0.215    2.018    0.519    2.718    1.696      0      0      0
     base  func   fast      1.647    0.054    8.635    0.175    4.771    0.363      0      0      0
     base  shift  slow      14.02    0.059   28.695    0.519   29.678    1.435      0      0      0
     base  shift  fast     17.702    0.054   35.312    0.175   31.617     0.21      0      0      0
     eco   func   slow      0.138    0.215    1.291    0.516    2.717    1.698      0      0      0
     eco   func   fast      1.647    0.054    8.386    0.175    4.771    0.368      0      0      0
     eco   shift  slow      14.02    0.059   27.968    0.516   29.676    1.437      0      0      0
     eco   shift  fast     17.702    0.054   35.063    0.175   31.616    0.216      0      0      0

Final files of release 1.3:

.. code-block:: text

   4dfc5d890b2af3d289b5d69d61651d3ffbd369dfef4b6701a2c7e38c7a561887  stream_partition/6_final.odb
   1f542b40a1a01d491b8b5126bbb60e6f12ee5696cc9be9ef044b2d5bed635d1c  stream_partition/6_final.gds
   0e3cb617470d2aa56530d8e1435b1d4f4219181a8493f202c596fa6bc7f4d9c9  concentrator/6_final.odb
   1e92f26353f14ac006c036f9e64ecbba50d5b1ed8c7b8277681b1b8d988fa39f  concentrator/6_final.gds

Sign-off and scripts
--------------------

::

   check_base: PASS, the base is release 1.2.1
   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 32 passed; not applicable: rebuilt, faults
   four_state: PASS (stream_partition concentrator), on the frozen tree and on build/eco
   scan_shift: PASS (both levels, final netlists)
   layout_report: PASS stream_partition, PASS concentrator
   flat_timing: PASS concentrator (func and shift at slow, typical and fast)
   hold_report: PASS concentrator
   gds_layers: PASS, 0 of 34 layers changed (stream_partition)
   gds_layers: PASS, 11 of 38 layers changed, all of them allowed (concentrator)
   strict_antenna: worst ratio 196.87 (stream_partition), 199.87 (concentrator), PASS

   signoff run --release:
   SIGNOFF PASS stream_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS concentrator: 32 passed; not applicable: rebuilt, faults

The top's frozen check: cells added 0, removed 0, resized 0, moved 0, nets
rerouted 45; base layers, placement, clock tree, pins, pin order, outline,
ports, TopVia2 and TopMetal2 unchanged. Equivalence proved the next states
of all 4,653 registers against the netlist synthesized from the patched
RTL, and the RTL check all 4,871 registers against the patched RTL. The
layer comparison found changes on Metal1 to Metal5, Via1 to Via4, TopVia1
and TopMetal1 (XOR 0.2 um² on Metal1, 484 on Metal2, 205 on Metal3, 591 on
Metal4, 76 on Metal5 and 176 on TopMetal1). At the release bar the top's
own bench catches 90% of the mutants (survivors 8, 12 and 28, as in release
1.2.1); with the fault bench it is 93.3%.

Against release 1.2.1
---------------------

Sign-off figures of the top, release 1.2.1 (run G2) against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2.1
     - 1.3
   * - Setup, func, slow / typical / fast (ns)
     - +0.138 / +1.524 / +1.647
     - +0.138 / +1.523 / +1.647
   * - Hold, func, slow / typical / fast (ns)
     - +0.215 / +0.125 / +0.054
     - +0.215 / +0.125 / +0.054
   * - Hold, shift, slow / typical / fast (ns)
     - +0.059 / +0.104 / +0.054
     - +0.059 / +0.104 / +0.054
   * - ``link_word`` D pins, setup at slow (ns)
     - +2.018
     - +1.291
   * - IR drop, power
     - 0.064%, 89.07 mW
     - 0.064%, 89.09 mW
   * - Flat timing setup / hold (ns)
     - +0.138 / +0.049
     - +0.138 / +0.049
   * - Stricter antenna deck, worst ratio
     - 199.87
     - 199.87

``make handoff`` on the same build collected 20 files, the top's GDS, LEF,
Liberty views, netlist and SPEF written from the changed layout, and
``make check-views`` passes at every corner (worst clock-to-output
difference 1.8 ps at ``link_word[18]``). ``make hold-report`` regenerated
the hold report page from this run's sign-off files: every row meets.

Sign-off's ``record`` check passed: every main figure of the changed top
lies within 2% of the figures in ``runs/signoff.csv``, which are still
those recorded for release 1.2's layouts (the same as 1.2.1's). The file
was not recorded again from run H1.

The partition's figures are release 1.2.1's, since its files are. Not run
here: ``make signoff REVISION=full``, which would rebuild both levels from
the frozen tree's RTL.
