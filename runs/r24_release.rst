Release run 1.0
===============

Release 1.0 is commit ``63b589c``. Its flow, constraints, RTL, scripts and
tests are those that run r23 signed off (*Clean checkout run and stage
times*); the commits after it change documents, records, the reason text
of the pending row, one analysis script and the trial branch only. The release run r24 is ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of that commit with an empty ``build/``, ten threads on
cores 0 to 9, started at 22:21 UTC. ``signoff run --release`` follows it on
the same database.

Status
------

The run was stopped at 02:37 UTC, once the ECO after global routing had
written its database and its stamp, and the same command carried on from
the stamps at 04:20 UTC the next day. Detailed routing, fill, the final
report and the routed ECO then wrote the same files as run r23: the
``sha1sum`` of ``5_2_route.odb`` and of the signed-off ``6_final.odb`` of
``base_eco`` are equal to r23's, as are ``6_final.v``, ``6_final.def`` and
the mode constraints that the ECO writes. The sign-off run with the own
checks beside it started at 07:40 UTC.

``signoff run --release`` was started at the same time, on five jobs and
into its own folder, to end within the session. That was a mistake: with
both sign-off runs on the machine, the kernel's OOM killer stopped one
routing rules tile of the release run (``openroad exited with -9``, an
``openroad.bin`` of 14 GB in ``dmesg``), so its ``routing`` check reads
ERROR. The check that can't run fails, so that run gives no release
outcome, and ``signoff run --release`` has to run again alone.

Reproduction of run r23
-----------------------

Every database up to the one that detailed routing reads is the same
file as in run r23: ``sha1sum`` gives equal sums for ``1_2_yosys.v``,
``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt_pre_eco.odb`` and
``5_1_grt.odb`` (after the ECO's shift session), and ``4_cts.sdc`` with
its port budgets is equal too. The stages logged the same counts (1,812
hold endpoints and 2,036 hold buffers at global routing). So the flow
repeats exactly from a clean checkout at a fixed thread count.

Stage times
-----------

The processor ran at 2.0 GHz. Trial t24 and the RTL checks of CI ran
beside it on cores 10 to 14.

.. list-table::
   :header-rows: 1

   * - Stage
     - r23
     - r24
     - Peak memory (r24)
   * - Synthesis
     - 7 min 35 s
     - 10 min 17 s
     - 1.2 GB
   * - Floorplan
     - 1 min 47 s
     - 3 min 1 s
     - 1.8 GB
   * - Global placement (timing and routability driven)
     - 60 min 0 s
     - 67 min 56 s
     - 3.0 GB
   * - Resize and detailed placement
     - 5 min 35 s
     - 5 min 10 s
     - 2.2 GB
   * - Tree, with setup and hold repair
     - 45 min 39 s, and 3 min 34 s for the port budgets
     - 46 min 4 s, and about 4 min for the port budgets
     - 5.0 GB
   * - Global routing with repair
     - 98 min 29 s
     - 95 min 35 s
     - 7.1 GB
   * - ECO after global routing, merged and shift sessions
     - 23 min 43 s and 3 min 34 s
     - 19 min 18 s and 2 min 54 s
     - not logged
   * - Detailed routing
     - 2 h 56 min 26 s
     - 2 h 24 min 58 s
     - 45.0 GB
   * - Fill and the final report
     - 16 min 21 s
     - 15 min 25 s
     - 8.4 GB
   * - Routed ECO with its final report and GDS
     - 43 min (18:18 to 19:01)
     - 39 min (07:01 to 07:40)
     - not logged

Synthesis, the floorplan and global placement took longer than in run
r23 while the RTL checks and trial t24 ran on the other cores.

Detailed routing
----------------

Detailed routing started at 04:20 UTC on the next day from the stamps,
with nothing else heavy on the machine, and wrote the same database as
run r23 (``sha1sum`` of ``5_2_route.odb`` equal). Every pass left the
same count as in r23. It was 31 minutes faster, mostly in the first two
passes.

.. list-table:: Detailed routing (10 threads, ``DRT-0267`` lines)
   :header-rows: 1

   * - Step
     - r23
     - r24
     - Violations after it
   * - Pin access
     - 12 min 9 s
     - 8 min 1 s
     - n/a
   * - Pass 0
     - 58 min 11 s
     - 46 min 41 s
     - 61,779
   * - Pass 1
     - 75 min 5 s
     - 66 min 8 s
     - 1,299
   * - Pass 2
     - 8 min 57 s
     - 7 min 10 s
     - 118
   * - Passes 3 to 9
     - 19 min 37 s
     - 14 min 2 s
     - 34, 22, 22, 1, 1, 1, 0

