Release run 1.0
===============

Release 1.0 is commit ``63b589c``. Its flow, constraints, RTL, scripts and
tests are those that run r23 signed off (*Clean checkout run and stage
times*); the commits after it change documents, records and the trial
branch only. The release run r24 is ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of that commit with an empty ``build/``, ten threads on
cores 0 to 9, started at 22:21 UTC. ``signoff run --release`` follows it on
the same database.

Status
------

The run has not ended. It was stopped at 02:37 UTC, once the ECO after
global routing had written its database and its stamp, because detailed
routing takes about three hours and could not end before this session
had to land. Detailed routing, fill and the final report, the routed ECO,
the sign-off run with the own checks beside it and the targets check
carry on from the stamps in the next session, as in run r23, and
``signoff run --release`` follows. The verdict, the comparison with the
README's figures and the outcome of ``signoff run --release`` are added
here then.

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

Synthesis, the floorplan and global placement took longer than in run
r23 while the RTL checks and trial t24 ran on the other cores.
