Egress race, same-length switch and register file taps, run r27
================================================================

Two more faults at the ports were mended in the RTL, and the tree stage
now taps the register file clock pins again after legalisation. Run r27
lays the result out from synthesis with r26's flow and that tree stage.

RTL mends
---------

The egress took a channel's final-word record only while its client copy
of RX_EN was high, and dropped it whenever RX_EN was low. The record
reaches the egress four ``sclk`` cycles before the pointer of the final
word, so an APPLY after ``srst_n`` that set RX_EN in between lost the
record, and the final word went out as a full word of stale bytes without
``cl_out_tlast``. The record is now taken whatever RX_EN is, and dropped
with RX_EN low only once the read pointer, which then follows the write
pointer, has passed the final word. The other RX_EN conditions of the
egress (eligibility and the read pointer following the write pointer)
read the same client copy in the same cycle and have no such window.

The period check of both schedulers started afresh only when the period
length in words changed, so a rate switch between calendars of the same
length (rate A with SLOT_BLOCKS 34 and rate B with 17, 680 words) checked
the first period start against the words counted before the stop. It now
starts afresh on any change of rate or SLOT_BLOCKS.

Both are directed parts of ``test=port_faults`` (*Jabiru-GMP
specification*, verification plan), because sign-off allows twelve bench
runs. On the RTL before the mend the run ends::

    port_faults: 0 errors in resets_alone, 0 in tx_start, 4 in egress_final_race, 4 in switch_same_length, 0 in drain_cover
    BENCH FAIL: 8 errors in port_faults

and on the mended RTL with ``BENCH PASS`` (seed 4, 6.6 s). The race part
failed on the old RTL for each of seeds 1 to 9 when run alone, with 4 to
6 of its trials in the window.

On the mended RTL, ``signoff run --only lock,design,bench,coverage,mutants``
passed 5 of 5 (bench 19 of 19 items, lines 99.7%, branches 99.1%, mutants
96.7% of all and 95.0% of control, survivors 9 and 109 as before), ``make
check-formal`` passed 6 of 6 (the proof of mutant 109 took 1,289 s), and
``make check-xprop`` passed 12 of 12 on r27's synthesized netlist.

Register file taps at the tree stage
------------------------------------

The tree figures quoted for r23 and r25 came from two scripts.
``scripts/check_clock_tree.tcl`` takes the midpoint of early and late
arrival, ``scripts/check_targets.tcl`` the late one, about 30 ps more.
Measured alike (rate A, placement estimates, SS, each tree stage database):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - LCLK insertion
     - LCLK skew
     - SCLK skew
     - HCLK skew
   * - r23, check_clock_tree
     - 465.2
     - 93.9
     - 120.2
     - 97.7
   * - r25, check_clock_tree
     - 484.7
     - 116.6
     - 149.2
     - 99.1
   * - r26, check_clock_tree
     - 455.2
     - 94.2
     - 137.2
     - 100.2
   * - r23, check_targets
     - 496
     - 100
     - 126
     - 104
   * - r25, check_targets
     - 520
     - 129
     - 159
     - 105
   * - r26, check_targets
     - 487
     - 102
     - 146
     - 105

The mended RTL adds nothing to the trees: the same 24 clock gates, the
same 454 clock nets with the same sink counts in r25's and r26's logs, and
the same tree depths. r25's line tree owes its skew to its placement, and
r26's reads like r23's. SCLK and HCLK, however, were set by the register
file read clocks. On r26 the latest SCLK sink was ``u_rx_cmcn.u_macro/rclk``
at 542.7 ps, and the eight egress read clocks came 131 to 154 ps after
their aim, because every tap within reach was a late leaf. The same
effect on a write clock (``u_tx_count.u_macro/wclk``, 74.7 ps after its
writing register at FF) is where r26's tree-stage hold repair stopped.

The tree stage now measures each pin after legalisation, taps it again
for its buffer's real place, and gives a late pin a BUFx12f feed from an
earlier terminal of its tree. The aim is never before the earliest
register of the tree, and pins within 20 ps of the aim keep their taps.
Trial t27 ran the tree stage alone on r26's placement
(``scripts/check_clock_tree.tcl``, rate A):

.. list-table::
   :header-rows: 1

   * - Tree stage on r26's placement
     - LCLK insertion
     - LCLK skew
     - SCLK skew
     - HCLK skew
   * - taps chosen once
     - 455.2
     - 94.2
     - 137.2
     - 100.2
   * - taps again and feeds, no aim floor
     - 465.8
     - 100.7
     - 129.2
     - 71.0
   * - with the aim floor
     - 461.5
     - 100.5
     - 91.6
     - 71.8
   * - with the 20 ps tolerance (this flow)
     - 458.5
     - 97.6
     - 92.9
     - 71.8

Run r27
-------

Synthesis of the mended RTL, the frozen outline at 52.4% starting
utilization, and placement (global placement 3,911 s). At the tree stage
the register file pins came from 0.5 to 114 ps late on their first taps,
and from 8.5 ps early to 29.4 ps late after 13 feeds. Timing repair there
took setup from -146.47 to -1.37 ps and hold from -69.30 to -30.43 ps with
13,430 hold buffers (r26: 11,400, stopped at -35.02 ps); its hold repair
stopped on scan inputs (``u_ahb_regs.client_pending[20]/SI``).

Tree stage figures (placement estimates, SS):

.. list-table::
   :header-rows: 1

   * - Script
     - LCLK insertion
     - LCLK skew
     - SCLK skew
     - HCLK skew
   * - check_clock_tree, rate A
     - 454.7
     - 92.6
     - 126.2
     - 74.9
   * - check_targets, rate A
     - 486
     - 99
     - 135
     - 81

HCLK and SCLK read better than r26's tree stage, but on this placement the
latest SCLK sink is a register (``u_tx_ingress.fifo_wdata[237]``), not a
register file pin, so SCLK stays above the trial's 92.9 ps.

Global routing took 4,989 s (r26: about 131 minutes) with no overflow.
Its repair took setup to -7.37 ps on 51 endpoints (r26: -34.84 ps on 39).
Its hold repair found 1,907 endpoints and stopped at -65.89 ps on
``u_tx_ingress.overflow_evt[15]/D``. That register is clocked late in the
SCLK tree (386 ps at FF through ``clkbuf_leaf_307_s_clk_regs``, placement
estimate), and it also ends a path from ``cl_in_tvalid`` whose input delay
takes half the ``sclk`` period. On the placement estimate of the same
database that path reads -118 ps of setup at SS, so a hold buffer there
would cost setup. Which startpoint sets the hold miss in the estimate from
global routing was not read.

A probe then read the database after the ECO in ``rate_a`` alone, with the
FF libraries alone and clock wires estimated on M5 as the tree stage does
(placement estimate, not global routing's). There the same endpoint has
+108.9 ps of hold, and the worst hold endpoint of each group reads -3.6 ps
(LCLK_A, ``u_ahb_regs.line_batch_toggle/SI``), +5.1 ps (HCLK), +4.7 ps
(SCLK) and +15.2 ps (LCLK_B). So the miss comes from the flow's merged
constraints with both corners loaded, which sign-off does not judge, and
the routed ECO's hold swaps per rate judge each mode on its own.

The ECO after global routing, against r26 and trial tH:

.. list-table::
   :header-rows: 1

   * - After global routing's repair
     - r26 (tH)
     - r27
   * - Clock slew at the reference pin
     - 64.0 ps
     - 35.7 ps
   * - Clock slew copies
     - 123 for 946 pins
     - 67 for 470 pins
   * - Nets split (slew, fanout)
     - 19, 3
     - 14, 2
   * - Setup before and after the ECO
     - -34.05 ps, -16.34 ps
     - -11.08 ps, -5.60 ps
   * - TNS after the ECO
     - -52.98 ps
     - -10.50 ps
   * - Hold before and after the ECO
     - -3.86 ps, -9.83 ps
     - -65.58 ps, -42.36 ps
   * - Scan shift hold after its session
     - +10.00 ps
     - +10.01 ps (226 hold buffers)
   * - Overflow in the incremental route
     - 393
     - 225

Setup is nearer than r26's, and the clock slew copies halved with the
trees' lower slew. The hold miss at ``u_tx_ingress.overflow_evt[15]/D``
remains (-54.22 ps after the ECO's hold repair, -42.36 ps after the clock
slew copies).

Detailed routing and the routed ECO
-----------------------------------

Detailed routing ran from this database. A first start at 04:38 UTC was
cut by the end of its session during the second pass; it had ended its
first pass with 62,265 violations. The second start, at 07:29 UTC, ended
the first pass with the same count, as a run at a fixed thread count
repeats, and reached 0 violations after ten passes in 2 h 10 min 46 s on
ten threads, at a peak of 45.7 GB (r25: 65,399 after the first pass,
0 after ten, 2 h 24 min, 45.3 GB)::

    Number of violations = 62265.
    Number of violations = 1303.
    Number of violations = 104.
    Number of violations = 42.
    Number of violations = 25.
    Number of violations = 23.
    Number of violations = 23.
    Number of violations = 1.
    Number of violations = 1.
    Number of violations = 0.

The final stage read setup -38.92 ps (TNS -46.11 ps) and hold -4.26 ps in
the flow's merged constraints with the routed parasitics. The hold miss
at ``u_tx_ingress.overflow_evt[15]/D`` of the estimate is gone with the
routed wires. The routed ECO (``make eco``, variant ``base_eco``, 30
minutes) made threshold swaps only, and every one of the 164,828 routed
nets kept its wires:

.. list-table:: Routed ECO, run r27 (logs of ``base_eco``)
   :header-rows: 1

   * - Session
     - Swaps
     - After
   * - Merged constraints
     - 16 for setup (3 rounds), 7 for hold (3 rounds), 20 cells
     - setup +5.29 ps, hold +1.36 ps
   * - ``scan_shift``
     - none (hold +1.86 ps before)
     - hold +1.86 ps
   * - ``rate_a``
     - 1 slew driver, 4 for hold
     - setup +5.29 ps, hold +1.26 ps
   * - ``rate_b``
     - none
     - setup +20.89 ps, hold +1.26 ps

r25 lost 47.6 ps of setup from the estimate after its ECO to the routed
database; r27 lost 33.3 ps (-5.60 to -38.92 ps), and the swaps closed it.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` started at 10:26 UTC on the routed
ECO's database, ``signoff run`` on ten jobs (its ``constrained`` check
ended at 9,010 s) and the own checks on the other five cores. It gave
**SIGNOFF FAIL**::

   FAIL  drc          3 of 4 items passed, 2500 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (173.62, 134.87) in jabiru_gmp; stock blocks have none
   FAIL  routing      4 of 5 items passed, 8180 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _062782_ and net25028 at 173.619 134.865 um
   FAIL  clocks       27 of 33 items passed, 8626 s
           fail port_skew/rate_a/SS/SCLK: 0.14865 ns (at most 0.05555), u_tx_ingress.overflow_evt[6]$_SDFF_PP0_/CLK at 0.5125, mean 0.3639; 15 of 790 port registers over
   SIGNOFF FAIL jabiru_gmp (not signed off): 25 passed; failed: routing, drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port skew item fails alike in ``rate_a`` and ``rate_b`` at SS, TT and
FF (0.134 to 0.149 ns). Every other check passed, gatesim 24 of 24 with
the final netlist, slack 63 of 63 (worst setup +5.3 ps in ``rate_a`` at
SS, +19.5 ps in ``rate_b``, hold +0.76 ps at FF), electrical 19 of 19,
IR 1.36% (9.5 mV), power 166.3 mW, goals 6 of 6. ``runs/signoff.csv`` was
not committed from this run.

Both routing markers are one M3 corner between the nets of two cells at
(173.62, 134.87) um, beside the transmit count register file; the router
had reported 0 violations. The late SCLK port registers are
``u_tx_ingress.overflow_evt[*]``, the endpoint group that held the hold
miss of the estimate; why their clock arrives some 150 ps after the mean
of the SCLK port registers was not read.

The own checks passed: scan 18 of 18, the four-state run 12 of 12, the
scan shift exceptions, the line clock switch over 32 seeds (RTL, SS and
FF, shortest phase 451.1 ps against 423.4 ps), and the hand-off views
with their check. ``make check-targets`` failed 14 of 20 on the clock
trees:

.. list-table:: Routed clock trees, ``make check-targets`` (r27 against release 1.0's r23)
   :header-rows: 1

   * - Figure
     - r23
     - r27
   * - Insertion, ``lclk_a`` / ``lclk_b``
     - 469 / 468 ps
     - 461 / 462 ps
   * - Skew LCLK
     - 88 ps
     - 84 ps
   * - Skew SCLK
     - 135 ps
     - 221 ps (earliest ``u_egress_r1_c1.u_macro/rclk``, latest
       ``u_ahb_regs.client_pending[17]``)
   * - Skew HCLK
     - 123 ps
     - 95 ps
   * - Hold buffers
     - 16,926
     - 16,175 of 165,550 cells (9.8%)
   * - IR share
     - 1.36%
     - 1.36% (passes the block's 1.5%)

Insertion and the LCLK and HCLK skews came back below release 1.0's; the
SCLK skew grew from 135 to 221 ps, which is the larger miss listed in the
targets table and in ``clock_tree``.

Not done
--------

No ECO for the three failures was run in this session: the routed markers
need an incremental detailed route of the two nets, and the port skew a
look at the clock path of ``u_tx_ingress.overflow_evt[*]``, and sign-off
again takes about 2 h 30 min.
