Fanout split and slew margin ahead of detailed routing
======================================================

Runs r21 and r22 are ``make signoff FLOW_VARIANT=r17`` with ECO variants of
their own (``r21_eco``, ``r22_eco``), after run r20 had left three sign-off
checks failing by small margins (*ECO ahead of detailed routing*, run r20):
slew at FF on one pin by 0.3 ps, clock slew at TT on two register clock
pins by 0.086 ps, and one M3 corner spacing marker. Make found every stage
up to global routing of run r17 current and rebuilt the ECO after global
routing and everything after it. Neither run reached sign-off: r21 was
stopped in its routed ECO once its own slew report showed that the
electrical check would fail, and r22 was lost with the machine that ran it.
Run r23 (*Release run from a clean checkout*) carries the same flow to the
end.

Cause of the two slew misses
----------------------------

Two probes on run r19's database after the ECO after global routing (the
estimate) against run r20's sign-off reports (routed, TT) locate the misses.

.. list-table::
   :header-rows: 1

   * - Pin
     - Estimate (ps)
     - Routed (ps)
     - Reading
   * - ``place18298/A`` (load of ``net18298``, 101 loads: 82 AND3x1,
       8 OA21x2 and others in a 16 um by 23 um box)
     - 191.0
     - 305.5 at TT, 320.3 at FF
     - the estimate lumps a large net into one load at the driver
       (driver output 117.1 ps estimated, 41.8 ps routed) and misses the
       slew along the tree of 101 branches
   * - ``u_ahb_regs.ln_size_log2[13]`` clock pin
     - 52.98
     - 60.09 at TT
     - routed over estimate 1.154 at most among the clock pins
       (``ln_size_log2[52]``: 50.23 ps to 57.95 ps)

The ECO after global routing repaired signal slew with a 20% margin and
made a leaf copy for clock pins over 54 ps. Neither bound reached these pins.
Run r19's global route held 69 signal nets of 64 loads or more, 7 of them
with 100 or more. In the estimate, 120 register clock pins read over 48 ps,
50 over 50 ps and one over 54 ps. Routed over estimate at 1.154, 52 ps is
the highest estimate that stays under 60 ps routed.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - What it found
   * - ``259ff8e``
     - Nets of more than 64 loads split by ``repair_design -max_fanout``
       in the ECO after global routing; leaf copies for clock pins over
       48 ps (was 54 ps).
     - 67 fanout violations, 161 buffers on 89 nets; setup fell to
       -248.9 ps and its repair brought it to +10.07 ps (372 cells
       resized). The incremental global route of 1,183 changed nets then
       stopped with GRT-0183, the router's heap underflow in 3D maze
       routing, on ``net22814``.
   * - ``6b69ad1``
     - Nets of more than 100 loads split. Chosen from the trials below.
     - Run r21.
   * - ``f0a25fa``
     - A second ``repair_design`` pass after the fanout split.
     - Run r22.

Trials on run r17's global route (four threads, variants of their own;
the same figures came at ten threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Fanout split in an incremental round of its own, then setup, hold
       and copies in a second round
     - The first round routed (734 nets, overflow about 130); the second
       stopped with GRT-0183 on ``net24501``.
   * - Three rounds (fanout, repairs, copies)
     - The copy round stopped with GRT-0183 on ``net24501``.
   * - One round, fanout limit 100
     - Routed: 6 fanout violations, 54 buffers on 30 nets, overflow about
       550, setup -0.06 ps and hold -7.64 ps in the estimate after the
       copies (774 cells changed, 81 swaps).

GRT-0183 is a fault of the router's incremental route on some inputs, not
a capacity limit: the same change split over rounds failed in a later
round on a net that the failing round did not name first.

Run r21
-------

Commit ``6b69ad1``, ten threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - ECO after global routing
     - 6 fanout nets split; 42 leaf copies for 224 clock pins over 48 ps;
       scan shift session: 210 hold endpoints from -11.45 ps to +10.00 ps
       with 247 hold buffers; overflow after the incremental route about
       308 (M2 111, M4 147, M5 13, M6 27)
   * - Detailed routing
     - violations per pass 61,486, 1,275, 104, 31, 22, 22, 1, 1, 1, 0;
       65.5 min, peak 45.0 GB
   * - Routed ECO, merged constraints
     - setup -11.43 ps to +2.20 ps (22 swaps), hold -3.21 ps to +1.12 ps
       (4 swaps)
   * - Routed ECO, scan shift
     - nothing to repair
   * - Routed ECO, ``rate_a`` slew
     - 267 loads over 95% of the limit; 4 drivers swapped to SLVT, after
       which four nets still read over 320 ps: ``place18283`` (93 loads)
       307.7 ps, ``place19830`` (84 loads) 310.4 ps, ``fanout40220``
       (BUFx2, 100 loads) 341.7 ps, ``fanout40219`` (BUFx2, 100 loads)
       337.1 ps
   * - Routed ECO, ``rate_b``
     - setup +28.66 ps

The run was stopped in the routed ECO's final report, since the electrical
check could not pass. A probe on r21's database after the ECO after global
routing found both new fanout buffers at BUFx2 with about 400 ps at their
loads in the estimate (392.7 ps and 399.8 ps): the fanout split adds its
buffers after ``repair_design`` has judged slew, so nothing repaired the
nets that the split made. A second ``repair_design`` on that database
resized both to BUFx3 and added 6 buffers. That is commit ``f0a25fa``.

Run r22
-------

Commit ``f0a25fa``, ten threads. The second ``repair_design`` pass of the
ECO after global routing found 4 slew violations, resized 4 cells and
added 8 buffers. The machine then stopped, and the run's results went with
it.
