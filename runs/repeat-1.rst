A build that repeats on any CPU set (repeat-1)
===============================================

A clean build of release 1.0 on another machine of the same kind, with 15
CPUs in view and no pin, ran to the end and passed sign-off, but its
partition differed from the one of record (``6_final.v`` MD5 321c6cab
against db21b383) and so did every figure after it. The partition's stage
metrics were equal up to the repair in the global-route stage, whose
iteration table parted at about its 600th row. The same partition built
again pinned to eight CPUs gave the record's netlist byte for byte.

Cause
-----

OpenROAD is linked with OpenMP (``libgomp``). The flow gives OpenROAD
``-threads NUM_CORES``, but that does not size OpenMP's pool, which takes
every CPU in the process's affinity mask. The incremental global route that
``repair_timing`` runs between its moves gives other results with another
pool size, so the repair took other moves from there on. Pinned to eight
CPUs, the pool had eight threads by chance and matched the record.

Fix
---

The flows run with ``OMP_NUM_THREADS`` set to their thread count:
``NUM_CORES`` for the partition and ``TOP_THREADS`` for the top
(``flow/channel.mk``, ``flow/top.mk``), and ``NUM_CORES`` for every other
tool that the Makefile starts (commit a52fb2c).

Runs
----

First, the global-route stage alone, three times, from the record's
``4_cts.odb`` (signoff-clean-3), with ``NUM_CORES=8`` and the flow of
31bb7f0, on this machine (15 CPUs). The netlist was written from each
``5_1_grt.odb`` and compared with the record's, and the repair's iteration
table with the record's log (773 rows):

=============================== ============ ==================================================== ===================
Run                             CPUs in view Repair table against record                          ``5_1_grt`` netlist
=============================== ============ ==================================================== ===================
record (signoff-clean-3)        8 (pinned)   773 rows                                             a1c41b20
unpinned, no pool setting       15           parts at row 180 (iteration 607), 1,124 lines differ 82661a51
unpinned, ``OMP_NUM_THREADS=8`` 15           equal                                                a1c41b20
pinned to 8 CPUs                8            equal                                                a1c41b20
=============================== ============ ==================================================== ===================

Then two clean clones of commit a52fb2c, each with an empty HOME and its own
build folder, from synthesis:

- pinned: ``taskset -c 7-14 make channel-grt NUM_CORES=8`` (8 CPUs in view,
  16:41 to 17:10)
- unpinned: ``make channel-final NUM_CORES=8`` (15 CPUs in view)

Both gave the record's global-route database, and the unpinned clone went
on to GDS (16:41 to 17:45) and gave the record's partition. The netlists written from
their ``5_1_grt.odb`` are a1c41b20 like the record's, the DEFs written from
them are equal to the record's once the header lines are left out (MD5
3d119012 for all three), and both repair tables equal the record's row for
row. ORFS's own SHA-1 of each stage's ``.odb`` differs between every pair of
runs, the record's included, because the file holds the run's paths, so it
is not used here.

The unpinned clone's routed partition equals the record's: ``6_final.v``
MD5 db21b383, its DEF without the header lines 3590cbf7 for both, and its
SPEF differs only in the ``*DATE`` line.

Machine load did not enter: the three stage runs shared the machine with each
other, and the clean clones with two top builds and two other jobs.

What repeats
------------

A build repeats when ``NUM_CORES`` and ``TOP_THREADS`` are the same, however
many CPUs it can see. That is shown above for the partition, pinned and
unpinned to global route and unpinned to GDS. The top's flow takes the same
setting and was not built twice for this record.
