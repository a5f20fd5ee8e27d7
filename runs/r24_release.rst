Release run 1.0
===============

Release 1.0 is commit ``63b589c``. Its flow, constraints, RTL, scripts and
tests are those that run r23 signed off (*Clean checkout run and stage
times*); the commits after it change documents, records, the reason text
of the pending row, one analysis script and the trial branch only. The release run r24 is ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of that commit with an empty ``build/``, ten threads on
cores 0 to 9, started at 22:21 UTC. ``signoff run --release`` follows it on
the same database.

Verdict
-------

SIGNOFF PASS in ``rate_a``, ``rate_b`` and ``scan_shift`` at every corner
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable)::

    PASS  routing      5 of 5 items passed, 8454 s
    SIGNOFF PASS jabiru_gmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks beside it passed (scan shift through all 16 chains, the
four-state reset run, the shift exceptions, the clock switch over 32
seeds on the RTL and on the routed switch at SS and FF, and the views with
their check). The targets check after it failed on the clock trees alone,
as in run r23 (``clock_tree`` in ``signoff/pending``)::

    FAIL insertion_rate_a_LCLK_A 469 ps above 350 ps at u_cm_cn.rx_live[9]$_DFF_P_/CLK
    FAIL skew_rate_a_LCLK_A 88 ps over 22040 registers, ... (above 80 ps)
    FAIL skew_rate_a_SCLK 135 ps over 4879 registers, ... (above 80 ps)
    FAIL skew_rate_a_HCLK 123 ps over 1722 registers, ... (above 80 ps)

The targets check ended with 6 passed and 14 failed, every failure a
clock tree item (the IR drop share passed at 1.36%), so ``make signoff``
ended with a failure at 10:16 UTC, as it did in run r23. The release is
therefore SIGNOFF PASS with one open item, the clock tree targets. The
run's stages took 4 h 16 min in the first part and 5 h 56 min in the
second, about ten hours in all.

Comparison with the README
--------------------------

The run's ``report.json`` has the same 136 figures as run r23's, every one
equal except the RTL simulation time (43.9 s against 46.6 s), so every
sign-off figure in the README stands for the release too. Of the inputs
that sign-off hashes, only ``6_final.gds`` differs, by the time stamps
that the GDS writer puts in its header. ``--record`` rewrote
``runs/signoff.csv`` with the same figures, so the file is unchanged. The
targets check gave r23's figures too (utilization 55.4%, SLVT share
11.3%, 16,926 hold buffers, the skews and insertions above).

Release bars
------------

``signoff run --release`` was started beside the sign-off run at 07:40,
on five jobs and into its own folder, to end within the session. That was
a mistake: with both sign-off runs on the machine, the kernel's OOM killer
stopped one routing rules tile of the release run (``openroad exited with
-9``, an ``openroad.bin`` of 14 GB in ``dmesg``), so its ``routing``
check read ERROR. A check that can't run fails, so that run gave no
release outcome and was stopped at 10:05, with every other check that had
ended passing. ``signoff run --release -j 10`` was started again at
10:05, alone on the same database. At 12:00 every check that had ended
had passed, and routing, ir, clocks, sdc, constrained and exceptions were
still running. The session ended before the run did, and the machine's
``build/`` folder was cleared before the next session, so the second run
left no outcome either. With ``clock_tree`` open in ``signoff/pending``,
the release bars, under which nothing may be open, would fail on that
item in any case.

Reproduction of run r23
-----------------------

Every database is the same file as in run r23: ``sha1sum`` gives equal
sums for ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``,
``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt_pre_eco.odb``, ``5_1_grt.odb`` (after the ECO's shift session),
``5_2_route.odb``, and the routed ECO's ``7_1_eco.odb`` and signed-off
``6_final.odb`` with its ``6_final.v`` and ``6_final.def``; ``4_cts.sdc``
with its port budgets and the ECO's mode constraints are equal too. The stages logged the same counts (1,812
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
   * - Sign-off run, own checks beside it
     - 2 h 5 min (routing ends at 7,479 s)
     - 2 h 21 min (routing ends at 8,454 s), with the release bars run beside it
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

