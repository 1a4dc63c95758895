G1: why optimize_mirroring varied
=================================

Run D2's partition differed from run D1's by one mirrored cell (4,248
against 4,247) though both started from the same floorplan database at four
threads. This run looked for the cause on the partition, with the flow of
release 1.2 (commit 4e0ea03).

The placement stage was run once from D2's floorplan database and stopped
just before ``optimize_mirroring``, with the database written there. The
command was then run on that database in new OpenROAD sessions, each of
which only read the database (and in two of them the Liberty files first),
ran ``optimize_mirroring`` and wrote the result:

.. list-table::
   :header-rows: 1

   * - Sessions
     - Threads
     - Address randomization
     - Mirrored cells
     - Result databases
   * - 3
     - 4
     - on
     - 4,248
     - identical
   * - 3
     - 1
     - on
     - 4,248
     - identical
   * - 3
     - 4
     - off (``setarch -R``)
     - 4,248
     - identical
   * - 2 (Liberty read first)
     - 4
     - on
     - 4,248
     - identical

All eleven databases have the same sha256 (94a3a43e...). HPWL went from
821,590.6 to 816,243.1 um (-0.7%) each time. The command gives the same
result at one and four threads, so it has no threads of its own that
decide the result. At the end of the placement session it gave 4,247 or
4,248 from the same input, after the multi-threaded global placement,
repair and detailed placement had run in that session. The flow writes the
same database before the command in every run (three runs without it were
identical in run D2's record), so what differs is the session's memory, not
the input. The source of ``optimize_mirroring`` is not on this machine, so
the order it takes cells in was not read; an order taken from object
addresses, which the earlier multi-threaded commands leave different from
run to run, fits what was seen.

Fix (commit a474f54): the flow mirrors at the start of the next stage,
straight after ``read_db``, where the session has run nothing
multi-threaded. The placement stage no longer mirrors. The clock-tree
stage mirrors the placed database first, and the routing stage mirrors the
clock-tree database first, so the command still runs at the same two
points of the flow and the wirelength gain (0.7% of HPWL in the partition)
is kept. Run G2 builds both levels twice from that commit.

The same commit removes the two other causes of files that differ between
builds of one layout: ``write_sdc`` wrote the time of day into every SDC
(now ``-no_timestamp``), and the extractor wrote it into every SPEF as
``*DATE``, which the flow now writes as ``"not recorded"``. The GDS was
already written without timestamps.
