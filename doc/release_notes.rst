Release notes
=============

Releases are named by their commit. The repository holds no tags.

Release 1.5, in preparation
---------------------------

Release 1.5 will add the 256-entry derivative,
``stream_partition_256`` and ``concentrator_256`` (specification,
Derivative with 256-entry SRAMs), beside release 1.4's design, which stays
in the tree, and both designs' tops carry the scheduler's two rules at
the skew timeout (*Interface*, Scheduling, Skew timeout): candidates out
of step are dropped at the timeout, and after it, until the grid is set,
each candidate that goes lost. With either rule missing, a core reset with
a stream locked a lap late, or a stream lost after the timeout, stopped
every frame until the next resync; elsewhere the frames are release 1.4's.

No file of the derivative is released. Run W2's layout, below, also
breaks the kit's rules NW.b and M2.b along the shared edge of the
partition's back-to-back SRAMs, which stood abutted; sign-off takes the
kit's SRAMs as black boxes and did not see it. The derivative is built
since with the pair 2.1 um apart and a diode beside every macro input
that logic drives (run X1, ``runs/x1_pair_gap_and_diodes.rst``): both
levels sign off there, but the layout report misses the block's
``clk_core`` skew (0.835 ns against 0.8) and flat timing reads one hold
path at -0.037 ns, so release 1.5 is still not made. W2's files are kept
below only for the record. W2 signs off with the
release bars at both levels, but the project's own layout report on the
same files fails three of the specification's clock targets: the partition's ``clk_core`` skew is 0.809 ns (at most 0.6), the
block's 0.918 ns (at most 0.8), and ``clk_link`` insertion 2.537 to
2.760 ns (2.5 to 2.7), so ``make signoff`` fails. In the partition one
SRAM clock pin arrives at 1.084 ns, 0.23 ns before the earliest register,
and 25 registers of the reader and merge (``u_reader.crossing``,
``u_merge.list_valid``) at 1.89 ns; without that SRAM pin the skew would
read 0.579 ns. The files below are those of that run, for the record.

Run W2 (``runs/w2_release_1_5.rst``): two fresh clones built both
derivative levels side by side from empty build folders at
``THREADS=4 THREADS_concentrator_256=5``, the stages with the files of
commit 74d394d (later commits add sign-off rows and records, which no
stage reads). ``signoff run --record`` wrote the rows of both levels;
then ``make signoff THREADS=4 THREADS_concentrator_256=5 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` in the second clone at commit 304f623 skipped
every stage and gave SIGNOFF PASS with the release bars at both levels
(31 checks at the partition, 32 at the top, ``lock`` and ``record`` among
them). The second build gave the same 84 stage outputs byte for byte
(``scripts/compare_builds.sh``). On the first clone's build (the same
files) ``make handoff-256`` collected 20 files and ``make check-views-256``
passed. Of the project's own checks in that ``make signoff``, the
four-state and scan shift simulations passed; the layout report failed
as above; flat timing failed one hold path at fast in ``func``
(-0.011 ns, ``scan_in[20]`` to the scan input of
``u_config.skew_timeout[0]``), as did the hold report on the same path;
the stricter antenna deck passed the partition (185.10) and failed the
top (474.90 on one Metal5 net beside the partitions' east edge, at
x 1093 um, y 3834 um). ``tb/pending`` lists one row: the
locked fault bench binds the 512x32 SRAM and does not run on the
derivative, where ``tb/concentrator_256_fault_tb.sv`` runs its cases.

Power at the sustained workload, by sign-off at typical: 12.286 mW a
partition and 58.816 mW for the block (goals 16.0 and 80.0 mW). Top setup
slack at slow +0.163 ns, hold +0.022 ns (``shift`` at fast); partition
setup +0.177 ns, hold +0.016 ns. Die 1,505.76 x 4,611.60 um
(6,943,960 um2, 3.06 to 1); partition 1,070.40 x 1,130.22 um.

Run W2's final files:

.. code-block:: text

   c2644f998983518a414299d385e734d67c0d987d6e9cc5db5411deb91c237321  stream_partition_256/6_final.odb
   265ff6e018aa67febab29990aadaff4b521a36584bb90cae8800e496dea834ca  stream_partition_256/6_final.gds
   1af5810418178783cec3c6c3a4f4561befd89513c065d453eb6998809958953e  concentrator_256/6_final.odb
   d3142c7e564c9ecfc092d6ae853c8305dba33aa556cdcdb2f1d2570c469c8426  concentrator_256/6_final.gds

The tools that built them (``scripts/tool_versions.sh``, on the day of run
W2):

.. code-block:: text

   Tools
   openroad     26Q2 
   yosys        Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   klayout      KLayout 0.30.8
   klayout-py   klayout module 0.30.12
   iverilog     Icarus Verilog version 13.0 (stable) (v13_0)
   verilator    Verilator 5.046 2026-02-28 rev conda-forge build 0
   signoff      signoff 1.6d
   python3      Python 3.11.7

   Kit and platform files (sha256)
   a12fecdead5721dc3bd14fb75bd0915c61afba064e38af8c7b69d59d9da05080  ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
   c9bbc02d0c2cba3b15cd89a208750d25de882f02a2927ae78ba6422109fb01d0  ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
   be365f4b96dc27b1591b8fcc92f144cb7b74f72a399fd6df5adc92e63f44cae3  ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
   5672945f5dc90a7e202ca1635f8f06f81adf72a6c53512ad8939ddc1c6681832  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
   e876e2d0ad1a1a70edc8229783d699453d281d29478ba0ddb05daadad6eeb83d  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
   f1c9e0d65758dc1239a76286134c502e5671ec6f68ae21fedfba0f461ea3b863  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
   a85e0219887fe7b09c569d37a3e180697ef93615e467fb2e208c754a19f3ba42  ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
   c9310ba8c66efe392c3554a079f3cf12819b08e50b7144f6f893ccb55a486979  ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
   a3ce6159425a082cd741af21af36a8f098f04d6921a41f383b55193fed67fc48  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   67b6fbd1ac03377513e68de93d1658a22a57bba14dc2a78d230109661b1d3960  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
   bb9a3e72015db1039128515f702375ec18f98b1301feb37d53d168857484df4f  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
   ec11a5c6b29a0b515ecf6a7e21b30bd8a9178e038b317d381be0450bfd07a299  ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
   6ee92931ad70eeb8f79ca89fe0d4f38892d9e7e14d1a1b21bfb7118e55bf232f  ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
   ed1cff6e4d66d89d200e94c2213b8926a71c451218ca2df9b1157c98460e4b1d  $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   968b0cfdcefc49a88d9a5c48874769eaad9aba3509e1240b5e14a821bb07a3c4  $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
   547c5fb3ef0eabe0362de7fb361ff736f6791987996b4b1af39b70deb569a72e  $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
   65e6eb8bdedcfe31eb289d0d367ca5e46802aa627d8670b5a00fa6608a50b45e  $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl

Release 1.4's design in this tree: its partition is unchanged, and built
from this tree its final files have the sha256 listed under Release 1.4.
Its top changes in the scheduler and was built again in run W1 (a
development build, ``runs/w1_base_top.rst``): SIGNOFF PASS at the top (31
checks, setup +0.267 ns, hold +0.029 ns, power 66.055 mW) and at the
partition, without ``--release`` and with no second build, so it is no
release; release 1.4's released files remain those listed below.
``make release-1.4`` rebuilds release 1.4 from commit 8c10fb5 at run N1's
thread counts and checks its final databases and GDS against the sha256
below; it has not been run.

Release 1.4
-----------

Release 1.4 is commit cdd2df5, built by run N1 from empty build folders
(the build at commit 0c648d2, whose stage inputs are the same files) and
signed off there with ``--release``. It is an all-layer revision of
release 1.3 with the same function, pins, outline, clocks, constraints and
spare plan.

Since run L2 (below), an earlier build of release 1.4, the flow has
changed in its ECO passes only, each at a cause that a run found:

- The partition's ECO puts a diode beside each gate at 85% or more of a
  cumulative antenna limit, input port nets left out (commit 3407a23). The
  stricter antenna deck reads 191.78 on the partition (run L2: 200.80,
  its one open item) and 176.06 on the top's GDS.
- The top's ECO adds its split buffers halfway between driver and far
  loads, and finds load pins whose names hold brackets (commit e7bdee0);
  in run M2 one register drove 308.3 fF against 300 fF since the split
  had added nothing.
- The top's ECO balances the partitions' ``clk_core`` pins by the delay of
  their own delay cells (commit 7e2f84d); in run M2 the block's
  ``clk_core`` skew read 0.817 ns against 0.8 (run N1: 0.696).

The run records M1, M2 and M4 in ``runs/`` give each step.

Run N1
~~~~~~

Two fresh clones of commit 0c648d2 built both levels' views side by side
from empty build folders (``make stream_partition-views
concentrator-views THREADS=4 THREADS_concentrator=10``). Both then took,
by ``git pull``, commits that change no stage input (``SIGNOFF_FLAGS`` in
the Makefile, ``runs/signoff.csv`` renewed from run M4 with ``--record``,
run records), to commit cdd2df5, and ``make signoff THREADS=4
THREADS_concentrator=10 SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--release`` in the
first clone skipped every stage and gave SIGNOFF PASS at both levels with
the release bars (30 checks at the partition, 31 at the top, ``record``
among them), with the four-state, scan shift, layout, flat timing, hold
and stricter antenna reports passing on it. The second build gave the
same 84 stage outputs byte for byte (``scripts/compare_builds.sh``).
``make handoff`` and ``make check-views`` ran on the release build (see
``runs/n1_release_run.rst``). ``tb/pending`` is empty.

Power at the sustained workload, by sign-off at typical: 14.081 mW a
partition (release 1.3: 17.06 mW) and 65.379 mW for the block (89.07 mW).
Top setup slack at slow +0.039 ns, hold +0.014 ns (``shift`` at slow);
the block's ``clk_core`` skew 0.696 ns of 0.8, its ``clk_fe`` offset
+0.402 ns of 0.6.

Release 1.4's final files. A later metal-only change can start from them
with ``REVISION=metal BASE_COMMIT=cdd2df5 BASE_RELEASE=1.4
BASE_OPTIONS='BUILD=build THREADS=4 THREADS_concentrator=10'``, the
thread counts of run N1 (the Makefile's default ``BASE_OPTIONS`` hold
release 1.3's 12), which checks the base against these sha256:

.. code-block:: text

   a250064398ae23606710a74bd6524b74215c69028aa81d7d371d958bfe946280  stream_partition/6_final.odb
   923c53b3d44059d55971c37a07d4c75beeeaf2a270f14b4234eb06b9b427d6b8  stream_partition/6_final.gds
   4b794012b4b4a01538bbc3d7a3d5fd186cc1412bd14d897396930be7716f4ab2  concentrator/6_final.odb
   8b80ca745faaafcbb2ff23c046bca0a8a99414e2facf0b9862e1eb56c1c0a787  concentrator/6_final.gds

The tools that built them are those listed below, under run L2's build
(``scripts/tool_versions.sh`` printed the same lines, kit hashes
included, on the day of run N1).

Run L2's build
~~~~~~~~~~~~~~

Run L2's build is commit 5b14307, an all-layer revision of release 1.3 with
the same function, pins, outline, clocks, constraints and spare plan. The
commit after it adds the run records and documents of its release run
and the figures that ``signoff run --record`` wrote; no stage reads them.

Against release 1.3 it changes:

- The RTL carries release 1.3's idle-code change (review rows IC1 to IC9),
  and the load enables and masked reads of review rows PR1 to PR4: the
  merge's list capture registers behind four clock gates, the scheduler's
  sampled counts, the reader's read-data registers, and SRAM reads only for
  the streams in a burst's mask. The locked bench passes at both levels.
- The partition's clock trees: a ``buf_8`` root and trunk, ``buf_4``
  leaves, buffers 200 um apart, ``buf_16`` only at the SRAM clock pins, no
  tree buffer over 8 loads, and a ``buf_2`` between the ``clk_fe`` pin and
  its tree, which brings its ``clk_fe`` registers within 0.45 ns of its
  ``clk_core`` registers at the tree stage. The views carry the longer
  ``clk_fe`` insertion: the slow view's ``clk_fe`` clock tree paths are
  1.275 to 1.423 ns (run K3's view: 0.775 to 0.909 ns), its ``clk_core``
  paths 1.370 to 1.871 ns.
- The top's ECO: its own ``clk_core`` registers held in the block's window,
  splits of nets within 3% of a capacitance limit, and a diode beside each
  gate at 85% of a cumulative antenna limit.
- Each spare output keeps a free Metal2 access, which the layout report
  counts at each level.

Power at the sustained workload, by sign-off at typical: 14.081 mW a
partition (release 1.3: 17.06 mW) and 65.352 mW for the block (89.07 mW).
The block's pins, outline, supply straps and port budgets' references are
as before; its clock insertion is later (see the integration notes), and
every layer's shapes change, so release 1.4's GDS, LEF and Liberty views
replace release 1.3's as a whole.

Run L2 was release 1.4's first release run: ``make signoff THREADS=4
THREADS_concentrator=10 SIGNOFF_JOBS=12`` in a fresh clone with an empty
build folder, with SIGNOFF PASS at both levels there and with ``signoff
run --release`` (30 checks at the partition, 31 at the top). Two commits
were pulled into the clone while it ran, and the record says which and
when. The four-state, scan shift, layout, flat timing and hold reports
pass on it. One item is open: the stricter antenna deck reads 200.80 on
one partition net (``tb/pending``). A second build of the same commit in
another clone, side by side, gave the same 84 stage outputs byte for byte
(``scripts/compare_builds.sh``).

Run L2's final files are no longer release 1.4's; their sha256 are in
the run's record (``runs/l2_release_run.rst``) and are not listed here,
since the metal-only path reads the hashes of this section.

The tools that built them (``scripts/tool_versions.sh``):

.. code-block:: text

   Tools
   openroad     26Q2 
   yosys        Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   klayout      KLayout 0.30.8
   klayout-py   klayout module 0.30.12
   iverilog     Icarus Verilog version 13.0 (stable) (v13_0)
   verilator    Verilator 5.046 2026-02-28 rev conda-forge build 0
   signoff      signoff 1.6d
   python3      Python 3.11.7

   Kit and platform files (sha256)
   a12fecdead5721dc3bd14fb75bd0915c61afba064e38af8c7b69d59d9da05080  ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
   c9bbc02d0c2cba3b15cd89a208750d25de882f02a2927ae78ba6422109fb01d0  ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
   be365f4b96dc27b1591b8fcc92f144cb7b74f72a399fd6df5adc92e63f44cae3  ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
   5672945f5dc90a7e202ca1635f8f06f81adf72a6c53512ad8939ddc1c6681832  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
   e876e2d0ad1a1a70edc8229783d699453d281d29478ba0ddb05daadad6eeb83d  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
   f1c9e0d65758dc1239a76286134c502e5671ec6f68ae21fedfba0f461ea3b863  ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
   a85e0219887fe7b09c569d37a3e180697ef93615e467fb2e208c754a19f3ba42  ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
   6ee92931ad70eeb8f79ca89fe0d4f38892d9e7e14d1a1b21bfb7118e55bf232f  ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
   ed1cff6e4d66d89d200e94c2213b8926a71c451218ca2df9b1157c98460e4b1d  $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   968b0cfdcefc49a88d9a5c48874769eaad9aba3509e1240b5e14a821bb07a3c4  $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
   547c5fb3ef0eabe0362de7fb361ff736f6791987996b4b1af39b70deb569a72e  $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
   65e6eb8bdedcfe31eb289d0d367ca5e46802aa627d8670b5a00fa6608a50b45e  $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl

Release 1.3
-----------

Release 1.3 is commit 1a4e961. From it, with no frame to send,
``link_word`` carries the idle code ``0xA5A5A`` and ``link_strobe`` stays
low, so that the back end can tell a link that is up and idle from data
lines stuck at 0. While the reset of ``clk_link`` is asserted the pins are
0, as before, and from the first ``clk_link`` edge after it ends they carry
the code until the first frame. Frames, their timing, the strobe and the
latency (31.5 core cycles) are unchanged. The interface gives the pins
edge by edge.

The change is a metal-only ECO of release 1.2.1 (commit c4e212f). At
commit 1a4e961 the tree keeps release 1.2.1's RTL, testbenches, model and
cases, and the change to them (the hand-written change of
``link_serializer`` and the testbench checks) is a patch that make applies
to a copy. Its ``make signoff`` builds the base from commit c4e212f in
``build/base``, stops unless its final databases and GDS have the sha256
given under Release 1.2.1, copies the partition from it, and runs the
stage ``flow/concentrator/metal_eco.tcl`` on the top. Sign-off reads an
ECO configuration of its own for the top, and the partition's own
configuration, since the partition is release 1.2.1's file for file.
Later commits carry the change in the tree itself. The release run is
run H1.

Spare cells used, from the stage's report (distance from the cell centre
to the register it serves):

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Distance (um)
   * - ``spare_43_nor_0``
     - ``sg13g2_nor2_1``
     - idle
     - 50.7 (frame_loaded), 35.6 (sending)
   * - ``spare_43_buf``
     - ``sg13g2_buf_2``
     - idle to far groups
     - 30.3 (frame_loaded), 15.2 (sending)
   * - ``spare_43_oai``
     - ``sg13g2_o21ai_1``
     - link_word[19]
     - 58.9 (link_word[19])
   * - ``spare_43_nand_0``
     - ``sg13g2_nand2_1``
     - link_word[19]
     - 53.3 (link_word[19])
   * - ``spare_46_nor_0``
     - ``sg13g2_nor2_1``
     - link_word[17]
     - 265.2 (link_word[17])
   * - ``spare_46_xor``
     - ``sg13g2_xor2_1``
     - link_word[17]
     - 255.6 (link_word[17])
   * - ``spare_46_mux``
     - ``sg13g2_mux2_1``
     - link_word[14]
     - 243.7 (link_word[14])
   * - ``spare_43_mux``
     - ``sg13g2_mux2_1``
     - link_word[12]
     - 17.9 (link_word[12])
   * - ``spare_43_nor_1``
     - ``sg13g2_nor2_1``
     - link_word[11]
     - 45.0 (link_word[11])
   * - ``spare_43_inv_0``
     - ``sg13g2_inv_1``
     - link_word[11]
     - 29.9 (link_word[11])
   * - ``spare_40_nor_1``
     - ``sg13g2_nor2_1``
     - link_word[9]
     - 260.5 (link_word[9])
   * - ``spare_40_inv_1``
     - ``sg13g2_inv_1``
     - link_word[9]
     - 243.9 (link_word[9])
   * - ``spare_43_aoi``
     - ``sg13g2_a21oi_1``
     - link_word[6]
     - 61.7 (link_word[6])
   * - ``spare_43_inv_1``
     - ``sg13g2_inv_1``
     - link_word[6]
     - 47.3 (link_word[6])
   * - ``spare_40_aoi``
     - ``sg13g2_a21oi_1``
     - link_word[4]
     - 267.2 (link_word[4])
   * - ``spare_40_nand_1``
     - ``sg13g2_nand2_1``
     - link_word[4]
     - 273.2 (link_word[4])
   * - ``spare_40_nor_0``
     - ``sg13g2_nor2_1``
     - link_word[3]
     - 159.8 (link_word[3])
   * - ``spare_40_inv_0``
     - ``sg13g2_inv_1``
     - link_word[3]
     - 142.7 (link_word[3])
   * - ``spare_40_mux``
     - ``sg13g2_mux2_1``
     - link_word[1]
     - 133.1 (link_word[1])

No cell was added, removed, resized, moved or turned, and the fill is
unchanged (sign-off's frozen check: cells added 0, removed 0, resized 0,
moved 0; base layers, placement, clock tree, pins, outline and ports
unchanged).

Nets. The change connects 37 nets: the tie nets of groups 40, 43 and 46,
the outputs of ``frame_loaded`` and ``sending``, ``link_idle`` and its
buffered copy ``link_idle_far``, the old next-state nets of the ten bits
(``next_word[b]``), and the new nets ``link_word_next_b`` (and
``link_word_next_b_n`` between a NOR and its inverter). The stage routed 45
nets: those that changed and eight held nets that it routed again beside
them, ``_18079_``, ``_19898_``, ``_19917_``, ``net16992``, ``net18066``,
``net18509``, ``link_frame[123]`` and the port net ``link_word[19]``. Four of
these covered a spare output that the change takes, and the others stood
beside a new wire at a spacing marker in a probe run. No clock net was
routed again. Every other net's wiring is the base's, which the stage
checks net by net. NETS_FIGURE

Mask layers. Comparing the base's GDS with release 1.3's layer by layer
(``scripts/gds_layers.py``), the top's shapes changed on Metal1 to Metal5,
Via1 to Via4, TopVia1 and TopMetal1, 11 layers, all of which the
specification lets a metal-only change of the top use. Activ, GatPoly,
Cont, the implants, TopVia2 and TopMetal2 are unchanged, and so is every
layer of the partition.

Views rebuilt for the top: GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF at each corner and the SDC copies (``make handoff``). The
partition's views are release 1.2.1's.

Run H1 is the release run: ``make signoff`` in a fresh clone with an
empty build folder, which rebuilt the base, checked its sha256, made the
change and signed off both levels (SIGNOFF PASS, 30 checks at the
partition and 32 at the top, with the top's frozen check and its targets
of no cell added, removed, resized or moved). The flat timing, hold and layout reports, the four-state
simulation of both trees, the scan shift simulation, the stricter antenna
deck (worst ratios 196.87 and 199.87, as before) and the mask-layer
comparison pass on the same run, and ``signoff run
--release`` passes at both levels on its build (30 and 32 checks). At the
top, equivalence proves all 4,653 registers' next states equal to the
netlist synthesized from the patched RTL, and the RTL check all 4,871
registers equal to the patched RTL. Against release 1.2.1 every worst
slack is unchanged (top setup +0.138 ns at slow, hold +0.054 ns at fast),
the ``link_word`` D pins have +1.291 ns of setup at slow (+2.018 ns
before), and the ``link_word`` and ``link_strobe`` ports move by at most
6 ps. IR drop (0.064%) and power (89.1 mW) are unchanged. At the release
bar the top's own bench catches 90% of the mutants, as in release 1.2.1.

Release 1.3's final files are listed below. You can rebuild them with
``make release-1.3``, which unpacks commit 1a4e961 into
``$(BUILD)/release_1_3``, runs that commit's own Makefile there up to the
final layout of both levels, and then checks the final databases and GDS
against these sha256. That Makefile builds the base from commit c4e212f
and checks it against Release 1.2.1 on the way. The rebuild takes about an
hour and a half and does not run sign-off again, since run H1 is release
1.3's sign-off. A later metal-only change can start from release 1.3 with
``REVISION=metal BASE_COMMIT=1a4e961 BASE_RELEASE=1.3``.

.. code-block:: text

   4dfc5d890b2af3d289b5d69d61651d3ffbd369dfef4b6701a2c7e38c7a561887  stream_partition/6_final.odb
   1f542b40a1a01d491b8b5126bbb60e6f12ee5696cc9be9ef044b2d5bed635d1c  stream_partition/6_final.gds
   0e3cb617470d2aa56530d8e1435b1d4f4219181a8493f202c596fa6bc7f4d9c9  concentrator/6_final.odb
   1e92f26353f14ac006c036f9e64ecbba50d5b1ed8c7b8277681b1b8d988fa39f  concentrator/6_final.gds

The stage gave the same files in its development run (run E2) from release
1.2's top, byte for byte.

Release 1.2.1
-------------

Release 1.2.1 is commit c4e212f, the base for metal-only changes. Its
final databases and GDS are release 1.2's byte for byte, and they now
follow from the committed files: two builds of its flow (commit a474f54,
whose stage inputs it keeps) from empty build folders, side by side at the
pinned thread counts (4 for the partition, 12 for the top), gave the same
sha256 for every stage output and hand-off view (run G2). Against release 1.2 it changes the following:

- ``optimize_mirroring`` runs at the start of the clock-tree and routing
  stages, straight after ``read_db``, instead of at the end of the
  placement and clock-tree stages. At the end of a stage its result
  depended on the memory left by the earlier multi-threaded commands (run
  G1: 4,247 or 4,248 cells mirrored from one database), while in a session
  that has only read the database it gave the same result every time. The
  command still runs at the same two points of the flow, so the layouts
  are unchanged. Only the placement stage's database, which is no longer
  mirrored, differs from release 1.2's.
- Every SDC is written without the time of day, and every SPEF carries
  ``*DATE "not recorded"``, so that one layout gives one file.

A build of release 1.2.1 gives these files, which any later metal-only
change starts from and its sign-off compares with. In a build folder you
can check them with ``sha256sum -c``:

.. code-block:: text

   4dfc5d890b2af3d289b5d69d61651d3ffbd369dfef4b6701a2c7e38c7a561887  stream_partition/6_final.odb
   1f542b40a1a01d491b8b5126bbb60e6f12ee5696cc9be9ef044b2d5bed635d1c  stream_partition/6_final.gds
   44b8c31e3f17da3af5dd5e2e9d5bad38c1af8522d2fdcb96b0be2ab4c63db62d  concentrator/6_final.odb
   010b9f492aba8007fa93ef322aeb52b16f6e27abb3402f6b8d56c83158952707  concentrator/6_final.gds

Commit c4e212f is release 1.2.1. It changes only ``runs/signoff.csv`` and
scripts and documents outside the flow against a474f54, the commit that
run G2 built twice. ``make signoff`` of c4e212f on run G2b's build, which
skipped every stage as unchanged, gives SIGNOFF PASS at both levels (30
and 31 checks) with every script passing, and ``signoff run --release``
passes at both levels. The figures are release 1.2's (run G2's record,
``runs/g2_repeatable_base.rst``).

Release 1.2
-----------

Release 1.2 is commit 4e0ea03. It adds spare cells to both
levels for later metal-only fixes, and it takes up the three items left
open in release 1.1. Its trial build is run D1 and its release run is run
D2, ``make signoff`` from an empty build folder, which passes every step
(SIGNOFF PASS at both levels, 30 and 31 checks), and ``signoff run
--release`` passes at both levels on D2's build. Against release 1.1 it
changes the following:

- Both levels carry groups of spare cells, each of two scan flip-flops with
  reset, eleven gates and its own tie cells (22 groups in the partition, 62
  in the top). They are placed before global placement, fixed, tied off,
  kept from repair and left out of the scan chains. The partition's outline
  is unchanged. The integration notes give the map of each level and the
  layers that a metal-only change may use.
- A diode is placed in front of every SRAM input that logic drives (190 in
  the partition), because the SRAM's LEF gives no gate area. ``make
  signoff`` now runs the kit's stricter antenna deck on the final GDS of
  both levels and fails on a ratio above 200, where run C5's layouts gave
  240.2 in the partition and 200.5 in the top.
- ``repair_design`` runs again in the top's third ECO pass. RSZ-0074 had
  come from ``repair_timing``, which switches the parasitics source to
  detailed routing once every net has its wire. ``repair_design`` then
  built buffer trees from the global router, which holds no route for a
  database read from disk. The source is set back to placement before the
  second repair.
- The specification lets ``clk_fe`` arrive at the partitions' registers
  within 0.6 ns of ``clk_core``, earlier or later, from the slack of the
  paths between the two clocks in runs C5 and D1. The layout report judges
  this offset at slow, where release 1.1 only reported it against the
  plan's 0.3 ns.
- The layout report has a spare section at each level: the groups and
  their cells, the standard-cell area with and without spares, the
  farthest standard cell from a group centre against 200 um, and the
  spares' share of the standard-cell area against 1% to 4%.
- Flat timing gives the worst setup and hold from ``clk_fe`` to
  ``clk_core`` at each corner, and it fails when that clock pair has no
  path.

Run D2 is the release run: ``make signoff`` from an empty build folder of
commit 4e0ea03 at the pinned thread counts (4 for the partition, 12 for
the top). Its final files are release 1.2's base, and the next change
starts from its databases, which its ``[frozen]`` check compares with:

.. list-table::
   :header-rows: 1

   * - File in the build folder
     - sha256
   * - ``stream_partition/6_final.odb``
     - 4dfc5d890b2af3d289b5d69d61651d3ffbd369dfef4b6701a2c7e38c7a561887
   * - ``stream_partition/6_final.gds``
     - 1f542b40a1a01d491b8b5126bbb60e6f12ee5696cc9be9ef044b2d5bed635d1c
   * - ``concentrator/6_final.odb``
     - 44b8c31e3f17da3af5dd5e2e9d5bad38c1af8522d2fdcb96b0be2ab4c63db62d
   * - ``concentrator/6_final.gds``
     - 010b9f492aba8007fa93ef322aeb52b16f6e27abb3402f6b8d56c83158952707

The rebuild does not repeat the trial build byte for byte. Run D2's
partition differs from run D1's from the placement stage on, where
``optimize_mirroring`` mirrored 4,248 cells against D1's 4,247. Two more
placement runs from the same floorplan database gave 4,247 and 4,248,
and three runs without ``optimize_mirroring`` gave the same database each
time, so that command, not the thread count, is what varies. The top's
netlist, DEF and database are the same as run D1's, and its GDS differs
only by the partition merged into it. The flow still runs
``optimize_mirroring`` in the placement and clock-tree stages, so a
rebuild of commit 4e0ea03 can give other files than these. The databases
and GDS above are kept outside the repository, since they are not
committed.

Release 1.1
-----------

Release 1.1 is commit 721fe6b. It holds the layouts of run
C4 (``runs/c4_clean_run.rst``), built by ``make signoff`` from an empty
folder at commit 09146a0. Commit 721fe6b adds to it only run records, the
figures that ``signoff run --record`` wrote and the hold report page, and
run C5 (``runs/c5_signoff_run.rst``) builds the same layouts from it.

Against release 1.0 the four-way merge registers the partitions' lists at
its inputs, which leaves the latency at 31.5 core cycles and adds 1,236
flip-flops. The partitions' clock pins are balanced to the top's registers,
and the Liberty views are written without port driving cells. The
partition's layout is unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
     - Setup, slow (ns)
     - Hold, worst (ns)
   * - ``stream_partition``
     - SIGNOFF PASS, 30 checks (C5)
     - SIGNOFF PASS, 30 checks
     - +0.439
     - +0.023 (fast)
   * - ``concentrator``
     - SIGNOFF PASS, 31 checks (C5)
     - SIGNOFF PASS, 31 checks
     - +0.282
     - +0.044 (shift, slow)

The flat timing, hold report, layout report, four-state and scan shift
scripts pass on the same run. The ``clk_core`` skew over the block is
0.629 ns against the specification's 0.8 ns, and ``make check-views``
passes at every corner. Hold buffers take 3.41% of the partition's cell
area and 2.23% of the top's. Under the release bars sign-off notes that the
kit's extra rules were not run, since each level has over 10,000 cells, and
the mutant bar counts each level's own bench alone (90% at each level, with
survivors 8, 12 and 28 at the top).

Open in release 1.1:

- ``clk_fe`` arrives 0.511 ns before ``clk_core`` at the partitions'
  registers, against the plan's 0.3 ns. Every path between the two clocks
  meets timing.
- The kit's stricter antenna deck marks one gate in the partition (240
  against 200) and one in the top (200.5).
- The third ECO pass leaves out ``repair_design`` after RSZ-0074. Release
  1.2 fixed this, and ``repair_design`` runs in that pass again.

Release 1.0
-----------

Release 1.0 is commit 8720e1f. The concentrator is the digital core of a
tracker module's concentrator ASIC in IHP SG13G2. It aligns eight front-end
stub streams by crossing tag in sixteen 512x32 two-port SRAMs, keeps the 16
stubs of smallest absolute bend of every eight-crossing block, and sends each
block as one 320-bit frame of 20-bit words on the 80 MHz link. It runs at
120 MHz (``clk_core``) and is built as four copies of the hardened
``stream_partition`` and the top ``concentrator``, on a die of
1,866.24 x 4,656.96 um.

The layouts are those of run C2 (``runs/c2_release_run.rst``), built by
``make signoff`` from the flow of commit ec64281. Commit 8720e1f adds only
the figures that ``signoff run --record`` wrote and the hold report page, so
its stages are the same by their content stamps.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
     - Setup, slow (ns)
     - Hold, worst (ns)
   * - ``stream_partition``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - +0.439
     - +0.023 (fast)
   * - ``concentrator``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - +0.102
     - +0.051 (shift, fast)

The flat timing, hold report, four-state and scan shift scripts pass on the
same run. Hold buffers take 3.41% of the partition's cell area and 1.03% of
the top's, against a budget of 10%. Under the release bars sign-off notes that the
kit's extra rules were not run, since each level has over 10,000 cells.

Delivered
~~~~~~~~~

``make handoff`` collects the views from the routed databases into
``build/handoff``:

- the top's GDS with the four partitions merged, and the partition's GDS;
- the LEF abstract of each level;
- Liberty views of each level at slow, typical and fast, each written in a
  session of its own;
- the Verilog netlist and the SPEF of each corner of both levels;
- SDC of the ``func`` and ``shift`` modes for the chip top.

The hold report (``doc/hold_report.rst``) and the integration notes
(``doc/integration.rst``) go with them. ``make check-views`` holds the views
to the layout and to the block's own timing.

Open
~~~~

- ``clk_core`` skew over the block is 1.347 ns against the specification's
  0.8 ns (flat layout report). The merge's paths from the partitions use the
  difference as useful skew, so the target needs the top's latest registers
  earlier or a change at the merge.
- The top's Liberty view gives ``link_word`` clock-to-output at slow
  27.5 ps later than the block's own timing, against a bound of 20 ps.
- No single ``make signoff`` of the release flow began with an empty build
  folder: C2 began empty at commit cfc8ecd and stopped in the top's third
  ECO pass, and was finished in the same folder at ec64281.
- Three mutants survive at the top. Simulation found none that changes the
  block's ports; no proof was made.
