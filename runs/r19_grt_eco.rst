ECO ahead of detailed routing
=============================

Run r19 is ``make signoff FLOW_VARIANT=r17 SIGNOFF_ARGS=--record`` with the
timing ECO split in two: a repair after global routing (``make grt_eco``,
new), ahead of the flow's one detailed route, and threshold swaps only on
the routed database (``make eco``). Make found every stage up to global
routing of run r17 current (same inputs, same ten threads) and rebuilt the
ECO after global routing, detailed routing, the final report, the routed
ECO, the whole sign-off run and the own checks. The last start ran from
commit ``c0b4c26``; earlier starts and what each one found are listed
below.

**Verdict: SIGNOFF FAIL, 24 checks passed**, four failed by small margins (hold 0.56 ps on one port path, slew 3 ps on 7 pins at FF, clock slew 0.086 ps on 2 pins, one routing rule marker). Run r20 followed on the same routed database (below).

Why the ECO moved
-----------------

Up to run r18 the whole repair ran on the routed database and sent its
nets back to the detailed router. That routing did not converge within a
session (r18: 4,850 violations after the first pass, 35 to 40 minutes per
later pass). After global routing every net is still only a guide, so
cells can be added and moved freely and the flow's own detailed route,
which converged in ten passes on r16 and r17, takes the repaired netlist.
What the step from global to detailed routing moves (r17: 21.6 ps of
setup) is then left to changes that need no routing: the kit's threshold
variants of a cell share every pin and obstruction shape in the LEF (all
225 cells with three variants compared, none differs) and in the GDS (five
cells compared layer by layer), so a swap keeps every wire.

Starts
------

Starts 2 and 3 ran from the working copy between commits; each of the
others ran from the commit named.

.. list-table::
   :header-rows: 1

   * - Start (commit)
     - What it found
     - Change
   * - 1 (``b1a6aae``)
     - The incremental global route after the 19 clock slew copies stopped
       with GRT-0116 (congestion). The session had not set the stage's
       layers and capacity adjustments, which live in the stage's hook.
     - The ECO sessions source the hook (``flow/route_pre.tcl``); its
       other changes find themselves made and change nothing ("taken off 0").
   * - 2 (working copy)
     - GRT-0116 again. A whole new global route (2 min) in place of the
       stage's guides had no overflow, but moved the worst setup endpoint
       from -2.2 ps to -33.5 ps and hold from +2.2 ps to -23.1 ps in the
       estimate, away from the route that the stage's own repairs were made
       for, and the incremental route after the copies stopped the same way.
     - The stage's guides are taken up again, with congestion allowed on
       ``-start_incremental``.
   * - 3 (working copy)
     - GRT-0116 again: the command sets the flag from each call's own
       arguments (its Tcl body), so ``-end_incremental`` ran without it.
     - ``-allow_congestion`` on every incremental call.
   * - 4 (``2a99ea1``)
     - The incremental route passed with 328 gcells of overflow, but the
       estimate after it stopped with EST-0104 ("inconsistent parasitics
       state"): the estimator refuses an estimate once nets were changed by
       hand (the copies are made with OpenDB calls).
     - The clock slew copies are made last, after the repairs, and the
       figures after them are taken only where the estimator allows.
   * - 5 (``8c6e9ac``)
     - The ECO after global routing and its shift session passed; detailed
       routing was stopped 8 minutes in, to start again with
       ``SIGNOFF_ARGS=--record`` and the routed ECO's fixes from its trial.
     - Routed ECO: paths read by name before any other timer query,
       figures from the worst path of each group.
   * - 6 (``33ed025``)
     - Detailed routing converged (below). The routed ECO's setup swaps,
       made by the resizer's threshold move, left 37 nets open in sign-off's
       LVS (``_105992_``: ``_144256_/A1`` does not reach ``place15579/A``);
       every open net touched one of the eleven cells that the resizer had
       swapped, and all their nets had lost their wires, while the seven
       cells swapped by ``replace_cell`` kept theirs. Sign-off also stopped
       on size, equivalence and gate-level simulation: the ECO variant had
       no synthesized netlist. Setup, hold and slew in ``rate_a`` at SS had
       no violation in that run's timing reports. The run was stopped after
       the first sign-off groups.
     - Setup swaps by the project's own procedure with ``replace_cell``;
       each routed ECO session fails if a routed net lost its wires
       (``tests/cases/eco_wire_check_fails.tcl`` removes one wire and sees
       the check fail); the ECO variant gets the synthesized netlist.
   * - 7 (``c0b4c26``, pending rows of ``4d65508``)
     - Routed ECO: 31 swaps, every wire kept. Whole sign-off FAIL, 24
       checks passed, four failed by small margins (below); own checks as
       below.
     - Routed ECO sessions on each rate's own constraints (run r20, below).

ECO after global routing
------------------------

Figures from ``build/flow/logs/asap7/jabiru_gmp/r17/5_1_grt_eco.log`` and
``5_1_grt_eco_shift.log`` (start 5, on ten threads). The timers read the
global route's estimate.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before (merged constraints)
     - setup -2.22 ps, hold +2.21 ps, TNS -2.76 ps
   * - Slew and capacitance (20% margins)
     - 38 buffers on 24 nets
   * - Setup to 10 ps, every failing endpoint
     - 99 buffers, 90 cells resized (16 up, 74 threshold), 5 pin swaps;
       worst +10.02 ps
   * - Hold to 10 ps
     - 23 endpoints, 23 buffers (worst before -4.01 ps,
       ``u_rx_extract.g_tail[15].tail[48]/SI``)
   * - Clock slew copies (sinks over 54 ps in the slow corner)
     - 19 leaf buffer copies for 80 register clock pins; the reference pin
       ``u_ahb_regs.ln_size_log2[64]`` read 91.3 ps (sign-off r17: 79.9 ps
       at TT routed)
   * - After the first session
     - setup +5.42 ps, hold -9.56 ps (after the copies, at
       ``u_ahb_regs.ln_base[103]/SI``, a shift path); 587 cells new,
       resized or moved, 72 threshold swaps; overflow 472 gcells
       (M2 182, M4 192, M6 78)
   * - Scan shift session, before
     - hold -11.45 ps on 125 endpoints (``u_rx_egress.pick[8]/SI``, below
       the client test clock mux; ``u_ahb_regs.ln_base[103]/SI`` -9.56 ps)
   * - Scan shift session, after
     - 159 hold buffers, +10.00 ps; 430 cells new or moved; overflow 218
       gcells (M2 105, M4 71)
   * - Wall time
     - first session 12 min, shift session under 2 min

Detailed routing
----------------

Ten threads, ``flow/route_steps.tcl`` unchanged, under jemalloc, from
``build/flow/logs/asap7/jabiru_gmp/r17/5_2_route.log``.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - 0 (whole block, 21 min)
     - 61,277
   * - 1 (26 min)
     - 1,259
   * - 2 to 9
     - 95, 32, 32, 2, 2, 1, 1, 0

Detailed routing took 63 minutes with a peak of 43.9 GB (r17: 76 minutes,
45.0 GB; first pass 36,143, second 871). The global route's overflow of 218
gcells left more for the first passes than r17's route without overflow,
and the router resolved it.

Routed ECO
----------

From ``build/flow/logs/asap7/jabiru_gmp/r17_eco/7_eco.log`` and
``7_1_eco_shift.log`` (start 7), timed on the final report's extraction.

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Swaps
     - After
   * - Merged constraints
     - setup -9.78 ps (TNS -40.6 ps, 12 endpoints), hold -2.70 ps
       (12 endpoints)
     - 24 faster (setup), 7 slower (hold), 31 cells
     - setup +2.99 ps, hold +1.68 ps
   * - Scan shift (fast corner)
     - hold +1.68 ps (``u_ingress_r1_c2.u_macro/wdata_in[23]``)
     - none
     - +1.68 ps

All 161,043 routed nets kept their wires in both sessions. The two
sessions took 3 min 20 s and 1 min 20 s. The same procedures on r17's
routed database (a trial, variant ``r17v``) took setup from -21.61 ps to
+2.05 ps with 109 swaps and hold from -2.63 ps to +1.11 ps with 5, every
wire kept; a new session on the database that the trial wrote read
+2.87 ps where the ECO session's own ``report_worst_slack`` had kept a stale
-1109.69 ps after the swaps, so the sessions now report the worst path of
each group instead.

Whole sign-off run
------------------

``signoff run`` on the ECO variant ``r17_eco`` (start 7, 45 min on ten
cores), from its report (``build/signoff/jabiru_gmp/report.json``, later
emptied by a dry run of ``make signoff`` whose recipe line, holding
``$(MAKE)``, make runs even with ``-n``; the figures were read before):

    SIGNOFF FAIL jabiru_gmp (not signed off): 24 passed; failed: routing,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r17 (before its ECO)
     - r19
   * - Setup, SS
     - rate_a -21.6 ps (38 endpoints)
     - rate_a +3.0 ps, rate_b +27.2 ps, scan_shift +3,369 ps
   * - Hold, FF
     - -2.6 ps in both rates, -9.2 ps in scan shift (28 endpoints)
     - -0.56 ps in rate_a and rate_b on one endpoint
       (``cl_in_tdest[2]`` to ``u_tx_ingress.tag_q[22]/D``), scan shift
       +1.7 ps
   * - Slew (electrical)
     - 18 pins at SS, worst 353 ps against 320 ps
     - 7 pins at FF, worst 323.0 ps at ``place18298/A``, all loads of one
       101-load net driven by ``place18299`` (BUFx10); none at SS or TT
   * - Clock slew at TT (clocks)
     - 79.9 ps on 28 pins
     - 60.086 ps on 2 pins against 60 ps (``u_ahb_regs.ln_size_log2[13]``,
       leaf net of 10 sinks driven by a BUFx12f SLVT, the strongest there is)
   * - Routing rules
     - pass
     - one M3 corner spacing marker between ``net18045`` and ``net23350``
       at (223.119, 129.396) um; the router reported none
   * - DRC deck, LVS, equivalence, gate-level runs, structure
     - pass
     - pass (LVS 7 of 7, equivalence 6 of 6, gate-level 22 of 22)
   * - Power, IR drop
     - 165.7 mW, 1.36%
     - 165.8 mW, 1.36% (9.5 mV)
   * - Cells placed (sign-off)
     - 161,418
     - 161,756

The hold path is a client port path: its input delay counts from the mean
clock arrival at the client registers, which the mode's constraints take
from a reference register on the routed tree (here
``u_rx_egress.buffer_word[536]``, below the tree builder's copy of the
client test clock mux). The merged constraints of the flow took their
reference after the clock tree, so the routed ECO's first session saw the
path with 3.0 ps to spare. The slew pins are the loads of a net that needs
a second driver, which only routing can add; a faster variant of its
driver is what the routed database allows. The clock slew pins are at the
far end of a leaf net whose global route estimate stayed under the ECO's
54 ps (*Jabiru-GMP specification*, "Routing"); only a leaf copy, and so
routing, can take them. The ``record`` row shows as not applicable:
``--record`` wrote the run's figures to ``runs/signoff.csv``, which is not
committed because the run failed.

Own checks
----------

``make signoff`` ran them after the sign-off run, on variant ``r17_eco``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan``
     - pass: 16 chains flush, 26,796 scan flops
   * - ``make check-xprop``
     - pass: 12 of 12 control outputs free of X after reset
   * - ``make check-targets``
     - fail, as in r17 (clock trees, pending ``clock_tree``): insertion
       469 ps from either line pin against 350 ps; skew LCLK 88, SCLK 134,
       HCLK 124 ps against 80 ps (r17: 87, 133, 99), client 156 ps in scan
       shift; utilization 55.4%, SLVT share 11.3%, IR share 1.36% pass;
       16,828 hold buffers (10.4% of the cells)
   * - ``make check-shift-exceptions``
     - pass: 26,780 scan inputs fed inside their domain, 16 from scan ports
   * - ``make check-switch``
     - pass: 32 of 32 seeds in every case; shortest phase RTL 470.4 ps,
       SS 451.0 ps, FF 462.7 ps against 423.4 ps
   * - ``make views check-views``
     - pass: 13 of 13 views open (GDS, LEF with the notch free on 13
       layers, both netlists, SPEF, three SDC, five Liberty abstracts with
       50 scan port arcs in scan shift)

HCLK skew rose from 99 ps to 124 ps; its latest pin is the register file
clock ``u_rx_count.u_macro/rclk``. That was not analysed further in this
run.

Run r20: the rate sessions
--------------------------

Run r20 is ``make eco FLOW_VARIANT=r17 ECO_VARIANT=r17_eco2`` at commit
``ed51676`` on r19's routed database, which made the routed ECO again with
the sessions on each rate's own constraints (``flow/eco_modes.tcl``), then
``signoff run signoff/jabiru_gmp.toml -D variant=r17_eco2 --record --out
build/signoff/r19_eco2`` (64 min on ten cores, beside r19's own checks).
Its first start, at ``584974a``, read the constraints without the tree
marked built: the port budgets counted from the clock source, the session
saw 2,308 endpoints short of hold by up to 381 ps, and its 784 swaps took
setup to -244 ps in its own timer. It was stopped and its database
discarded; the session now stops before any swap when its worst hold is
below -50 ps.

.. list-table::
   :header-rows: 1

   * - Session (log in ``r17_eco2``)
     - Before
     - Swaps
     - After
   * - First and shift sessions
     - as in r19
     - 31, as in r19
     - as in r19
   * - ``rate_a`` (``7_2_eco_rate_a.log``)
     - hold -0.28 ps at ``u_tx_ingress.tag_q[22]/D`` (sign-off r19:
       -0.56 ps); 52 loads over 95% of the slew limit
     - 1 slower (hold), 3 drivers faster (slew: ``place18299`` and
       ``place19830``, BUFx10, to SLVT; ``_138709_``)
     - setup +2.99 ps, hold +1.68 ps; ``place18289/A`` at 318.9 ps in the
       session's extraction
   * - ``rate_b`` (``7_2_eco_rate_b.log``)
     - setup +28.1 ps, hold +1.68 ps; 31 loads over 95%, their drivers
       already SLVT
     - none
     - as before

Every routed net kept its wires in both sessions. The whole sign-off run:

    SIGNOFF FAIL jabiru_gmp (not signed off): 25 passed; failed: routing,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r19
     - r20
   * - Slack
     - hold -0.56 ps at FF in both rates (one port path)
     - pass: setup +3.0 ps (``rate_a`` SS), +27.2 ps (``rate_b`` SS); hold
       +1.5 ps at FF in both rates, +1.7 ps in scan shift
   * - Electrical
     - 7 pins at FF, worst 323.0 ps
     - 1 pin at FF, ``place18298/A`` 320.3 ps against 320 ps
   * - Clocks
     - clock slew 60.086 ps at TT, 2 pins
     - the same (no clock cell changed)
   * - Routing
     - one M3 corner spacing marker
     - the same (no wire changed)
   * - Everything else
     - 24 checks pass
     - 25 checks pass, power 165.8 mW, IR 1.36%

What is left needs routing or a change ahead of it: a second driver for
the 101-load net of ``place18299`` (or a slew margin after global routing
that takes it), a leaf copy for the two clock pins (a clock slew threshold
under 54 ps in the estimate), and the M3 marker. One option on the routed
database was not tried: the kit's RVT variants have 3% to 4% less input
capacitance than LVT (``SDFHx1`` CLK 0.477 fF against 0.492 fF at TT;
``BUFx6f`` A 1.333 fF against 1.389 fF at FF), and the two slews are 0.14%
and 0.1% over.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - ECO after global routing (two sessions)
     - 14 min
   * - Detailed routing
     - 63 min (peak 43.9 GB)
   * - Fill and final report
     - about 20 min
   * - Routed ECO (two sessions) and final report of the ECO variant
     - 18 min (ECO sessions 5 min, final report and GDS 13 min)
   * - Whole sign-off run
     - 55 min on ten cores
   * - Own checks and views
     - 35 min (``make signoff`` ended with status 1, from sign-off and
       ``check-targets``)
