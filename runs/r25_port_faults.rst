Port fault mends and run r25
============================

Seven faults at the ports and one fault of the scan shift constraints were
mended after release 1.0 (*Jabiru-GMP design review*, "Faults at the
ports"). This record gives what the mended RTL cost and what its checks
showed, and how its layout, run r25, went over two sessions.

What changed
------------

In the RTL, ``cm_cn`` announces a draining channel's leftover only once the
region covers the bytes owed, and Cm 0 only once the space flag has stayed
closed for a scan round. Until then it announces the regular Cm limited to
half the region. A visit now also takes the block counts of its own cycle.
The space flag needs the line copy of TX_EN and a P in the calendar in
force, and it waits ``CHANNELS + 8`` cycles after a new calendar or rate.
``gmp_sched`` counts no wrap of a double word while q reads 0.
``ahb_regs`` clears the copied settings 16 ns after an AHB reset and takes
no write during it, and flags a line copy that changes the calendar.
``rx_egress`` drops what is demapped for a channel whose client RX_EN is
low, and each of the four tables reads 0 for an entry that no sweep has
written since its writer's reset. In the scan shift constraints the case is
held on the scan flops' SE pins instead of ``scan_en``, so the clock gates
pass the rising edge in OpenSTA, and ``make check-views`` times every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r23)
     - r25
   * - Cells after synthesis
     - 140,508 (r13)
     - 144,343
   * - Cell area after synthesis
     - not recorded
     - 24,874 um2
   * - Bench runs
     - 11
     - 12 (``test=port_faults`` added, sign-off's limit)
   * - Mutants caught, all and control draws
     - 96.7% and 95.0%
     - 96.7% and 95.0% (90.0% before ``test=jc`` took a stream end
       through block 0)
   * - Coverage, lines and branches
     - 99.7% and 98.9%
     - 99.7% and 99.1%

Checks on the RTL
-----------------

``signoff run signoff/jabiru_gmp.toml --only
lock,design,bench,coverage,mutants`` on the merged RTL and bench passed
all five checks (SIGNOFF PARTIAL, 5 passed). The first such run found a
new surviving mutant of the control draw::

    survivor 102 (control): rtl/rx_extract.sv:473: u_rx_extract.c_slot[45] stuck at 0
    in 'c_slot[k].active && c_slot[k].chan == 5'(c)', in the logic of u_rx_extract.rx_final_len

It drops channel 3's final-word record when the stream ends through block
0 of a word, and every calendar of the bench put channel 3 on odd entries
only. ``test=jc`` now ends a stream of channel 3 on the even entries, and
the run again gave 95.0% with survivors 9 and 109, which ``make
check-formal`` proves to change no output. Its first run timed out on the
proof of mutant 109 at the 20-minute bound. That proof took 1,397 s alone,
where it had taken 15 to 18 minutes on run r17's faster machine, so the
bound is now 40 minutes. That first run also never ended: sby 0.68 runs
all tasks of one call under one job pool, and when a time-out kills
running solvers it neither reaps them nor returns their job slots, so a
task still waiting for a slot waits forever (two zombie solvers, stopped
by hand at 02:00). The run with the new bound ended every task as
required (both survivors proved by k-induction, the unused block proved,
and the three visible mutants failing), and its log ends with the last
task's result, but its exit status was not recorded. The target now runs
each task in its own sby call under an outer time bound
(``scripts/formal_mutants.sh``) and passes only when every task gives its
required result. On this RTL it passed 6 of 6 with exit status 0 in
22 min 48 s (``accum_gate`` 978 s, ``publish`` 1,344 s), and it fails on a
task name that ``mutants.sby`` does not have.

``signoff run --only gatesim`` on the synthesized netlist passed all 12
runs and failed the final netlist's item, which needs the routed
database. The four-state reset run (``make check-xprop``) passed 12 of 12.
``test=port_faults`` fails in every item on the RTL of release 1.0 (seed
4: 4,053 errors in the reset part, 87,747 in the transmit start part, 12
in the drain part) and passes on the mended RTL for seeds 1 to 6.

Layout
------

``make signoff SIGNOFF_ARGS=--record`` started at 22:05 UTC on ten
threads (cores 0 to 9), with the RTL checks and testbench runs on the other
cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (r24 in brackets)
     - Result
   * - Synthesis
     - 10 min 9 s (10 min 17 s)
     - 144,343 cells
   * - Floorplan
     - 2 min 24 s (3 min 1 s)
     - as before
   * - Global placement, timing and routability driven
     - 77 min 17 s (67 min 56 s)
     - 50.1% utilization, overflow 0.192 at the last timing-driven
       iteration; the formal proofs and testbench runs shared the machine
   * - Resize and detailed placement
     - 6 min 57 s (5 min 10 s)
     - estimate at SS without repair: ``rate_a`` -40.8 ps (LCLK_A),
       -9.0 ps (SCLK)
   * - Tree, with setup and hold repair
     - 45 min 44 s (46 min 4 s)
     - before repair setup -88.3 ps and hold -54.9 ps, after it -1.68 ps
       and +5.43 ps (margin 10 ps); 14,706 hold buffers (r23: 14,610) in
       163,164 cells; utilization 55.3%, SLVT 10.3%
   * - Global routing with repair
     - 82 min 57 s (95 min 35 s)
     - no overflow (34.1% of the resources used), 1,654,637 um of wire;
       setup repair from 968 endpoints to -2.94 ps, hold repair of 2,275
       endpoints with 2,418 buffers to +2.18 ps (r23: 1,812 endpoints,
       2,036 buffers), 52 min of it
   * - ECO after global routing
     - stopped after about 2 min (r24: 19 min 18 s); the flow of this
       commit took 19 min and 3 min for the shift session
     - GRT-0183 in the first slew and fanout repair; routed with the
       fanout split in halves and unchanged cells held, see below
   * - Detailed routing
     - 2 h 23 min 30 s (r23: 2 h 56 min 26 s), peak 45.3 GB
     - violations after each pass 65,399, 1,288, 59, 30, 30, 11, 9, 8, 8
       and 0 (r23: 61,779, 1,299, 118, then 0 after pass 9)
   * - Fill and final report
     - 15 min (``6_report`` 14 min 18 s)
     -
   * - Routed ECO, merged constraints
     - 10 min
     - setup from -40.23 ps (31 endpoints under 2 ps, TNS -482.7 ps) to
       +2.05 ps with 25 swaps; hold from -0.59 ps to +1.37 ps with 1 swap;
       all 165,540 routed nets keep their wires
   * - Routed ECO, scan shift
     - 2 min
     - nothing to repair (hold +1.37 ps)
   * - Routed ECO, ``rate_a`` and ``rate_b``
     - 8 min
     - 27 loads over 95% of their slew limit, 2 drivers swapped, one
       (``place18809``, BUFx10 in SLVT) with no faster variant; hold
       +1.09 ps after 1 swap

The tree stage's clock figures (``make check-targets`` at stage ``cts``,
wires estimated from placement) are in the class that ``clock_tree``
holds open, somewhat worse than run r23's tree stage::

    FAIL insertion_rate_a_LCLK_A 520 ps above 350 ps at u_rx_extract.data_pipe[255]$_SDFF_PP0_/CLK
    FAIL skew_rate_a_LCLK_A 129 ps over 22164 registers (above 80 ps)
    FAIL skew_rate_a_SCLK 159 ps over 4904 registers (above 80 ps)
    FAIL skew_rate_a_HCLK 105 ps over 1728 registers (above 80 ps)

Run r23's tree stage read 465 ps and 94 ps for LCLK (*Trees balanced per
domain*).

An early sign-off run on the placed database (``--early``) passed lock,
placement (taps on all 141,530 cells), exceptions, sdc and constrained.
The crossings check, pointed at the placed database through a variant
of its own, passed 20 of 21 items, with the four table flags found as
the new qualified crossing. The one item it failed is the listing of
``scan_en`` under the static entry, which matched no crossing on the
placed database, since sign-off takes ``scan_en`` as 0 in the rate modes.
Whether the final database matches it, as run r23's did, is judged by the
whole run.

ECO after global routing
------------------------

The first ECO (``flow/grt_eco.tcl`` of release 1.0) stopped in its first
``repair_design``, the slew and fanout repair with the incremental router
active::

    ECO at global route, before:
    worst slack max -2.94
    worst slack min 2.18
    [ERROR GRT-0183] Net net42479: heap underflow during 3D maze routing.
    Error: grt_eco.tcl, 76 GRT-0183

A probe that ran the same session up to the error found ``net42479`` to
be the output of ``fanout42480``, a BUFx2 that the fanout repair had hung
on 100 of the 106 loads of ``net19690``, in a box of 12 by 15 um at x =
141 to 153 um, y = 240 to 256 um. The global route held 11 nets of 101 to
127 loads (r23: 6). The router's 3D maze search expands only through
edges with spare capacity inside a net's region and stops the session
where there is none. The cells of that box sit beside the receive framer
pins on the notch edge, and 651 cells fill 92% of an 11 by 9 um window
there (304 hold buffers of the inputs and 128 flops).

Trials on copies of the stage's database, ten threads each, as variants
of their own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - tC
     - no fanout split
     - the repairs ran (26 slew violations, 43 buffers on 24 nets), then
       the closing incremental route of 2,235 nets stopped with GRT-0183
       on ``net1709``, an input buffer to a hold buffer at x = 147 um,
       y = 250 um, which the ECO had not touched but its legalisation
       had shifted
   * - tA
     - each net of more than 100 loads cut in two halves, the far half
       on a buffer of the driver's own cell (``fanout_halves``)
     - 11 nets split, the repairs ran; the legalisation shifted cells by
       1,531.5 um in all, and the incremental route of 2,314 nets stopped
       with GRT-0183 on ``net26100``, between two hold buffers at x =
       146 um, y = 250 um
   * - tB
     - as tA, with unchanged cells held in place during the legalisation
       (``legalise_changed``)
     - routed: 469 nets routed again, 297 cells new, resized or moved and
       142 threshold swaps; estimate after it setup +7.38 ps, hold
       -14.01 ps
   * - tF
     - scan shift session on tB's database, also holding unchanged cells
     - routed: 484 nets routed again; shift hold from -14.01 ps to
       +9.48 ps with 344 cells new or moved; on its database the merged
       constraints read setup +7.38 ps and hold +8.32 ps in the estimate

tB and tF are the flow of this commit, and their databases were copied
into the run's variant as ``5_1_grt_eco1.odb`` and ``5_1_grt.odb``, with
their logs, instead of being made a second time by make. Make then
carried on from detailed routing. Two more trials were stopped once tB
had routed: one that kept a tenth of each layer's capacity back for the
incremental route, and one with a hold repair after the clock slew
copies. The merged session made 87 clock slew copies for 573 register
clock pins over 48 ps (r23: 42 copies for 224 pins).

Sign-off
--------

``signoff run`` on the routed ECO's database (variant ``base_eco``)
started at 07:24 UTC on ten threads, with the own checks on the other five
cores. By 08:20 it had passed lock, size, structure, design, placement,
bench, equiv, coverage, lvs, gatesim (24 of 24, the final netlist's runs
included), grid, rtl, mutants, drc, macros, parasitics, slack (63 of 63),
corners and power, then ir and routing (5 of 5) by 09:50, and failed two
checks::

    FAIL  crossings    20 of 21 items passed
            fail static/test_mode: scan_en: matches no crossing that an earlier entry has not taken
    FAIL  electrical   16 of 19 items passed
            fail slew/rate_a/FF: 14 pins over; worst _252595_/A 0.327 ns (at most 0.32), _252599_/A 0.3269 ns (at most 0.32)

The run ended at 10:18 with ``SIGNOFF FAIL jabiru_gmp (not signed off):
25 passed; failed: crossings, electrical, goals``. The goals miss is
``die_area_um2: 67185 (at most 66800)``, against 66,736.7 um2 for run
r23. The cause of the larger die was not read. So the mended RTL is not
signed off by this run. The 14 slew misses are
loads of ``net18808``, 85 loads in a box of 18 by 23 um driven by
``place18809`` (BUFx10 in SLVT), which sits at the box's corner at x =
75.0 um, y = 5.1 um, while the two worst loads lie at x = 92 um, y = 27 um.
The ECO after global routing splits only nets of more than 100 loads, and
the routed ECO found the driver over 95% of the limit with no faster
variant. The cure is a split of that net, the far half on a copy of the
driver, as a scripted ECO on the routed database with an incremental
detailed route, or a split by distance at global routing; neither has run.
The crossings miss is the one that the probe on the placed database
showed: sign-off takes ``scan_en`` as 0 in the rate modes, and on this
database it reaches no crossing that the static entry could take. Why
run r23's database matched it was not read.

The own checks beside sign-off passed: ``make check-scan`` (16 chains
flush, 26,951 scan flops, 18 of 18), ``make check-xprop`` (12 of 12), the
shift exceptions and ``make check-switch`` (32 seeds on the RTL and at SS
and FF routed, shortest phase 451.1 ps against 423.4 ps). The views, the
remaining sign-off checks and the targets check had not ended when this
record was written.

Not run
-------

The split of ``net18808`` and a second sign-off run have not run. The
stages up to the routed ECO are kept in ``build/``, so a routed ECO
stage can start from ``base_eco`` if ``build/`` survives.
