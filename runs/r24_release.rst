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

The run has not ended. When this record was written it had passed the
stages in the table below and was in global routing. A session ends
after eight hours, and the stages after detailed routing (fill and final
report, the routed ECO, the sign-off run with the own checks beside it,
the targets check) and ``signoff run --release`` carry on from the stamps
in the next session, as in run r23. The verdict, the comparison with the
README's figures and the outcome of ``signoff run --release`` are added
here then.

Reproduction of run r23
-----------------------

Every database up to the tree stage is the same file as in run r23
(``sha1sum`` of ``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_place.odb`` and ``4_cts.odb`` equal, and of ``1_2_yosys.v``), so the
flow repeats exactly at a fixed thread count from a clean checkout.

Stage times
-----------

The processor ran at 2.0 GHz. Trial t24 and short measurements ran beside
it on cores 10 to 14.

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
