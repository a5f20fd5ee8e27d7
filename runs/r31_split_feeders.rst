Run r31, split feeders and notch edge strips
============================================

Run r31 lays out the RTL of run r27 from an empty ``build/`` with the flow
of commit ``6d60a40``: synthesis to placement as in run r29, then the tree
stage with the split of feeders whose leaf buffers spread over 40 um
(``flow/cts_split_feeders.tcl``), and global routing with the notch edge
strips (``flow/route_pre.tcl``). ``make signoff``, flow variant ``base``,
ten threads on cores 0 to 9.

A first pass of the tree stage (flow of ``675d0b9``) set each copy at the
centre of the leaf buffers that it took. Its log showed the split of
``clknet_5_10__leaf_s_clk_regs``, the feeder of run r30's late port
register, taken back (largest distance of its ten sibling leaf buffers
from the median 32.6 to 45.8 ps). That pass was stopped in global
routing, and the copies were set beside their feeders instead.

Tree stage trials
-----------------

Trials on the tree stage snapshot (``4_1_pre_repair_hold_setup.odb``,
placement estimate, sourced after the far leaf move in a session of the
stage's own settings, four threads on cores 10 to 14). The figure is the
largest distance of the leaf buffer input arrivals of
``clknet_5_10__leaf_s_clk_regs`` and its sibling
``clknet_5_11__leaf_s_clk_regs`` from the tree's median (870.5 ps):

.. list-table:: Split of the late SCLK feeders, tree stage snapshot
   :header-rows: 1

   * - Copy
     - Before (ps)
     - After (ps)
   * - At the centre of its leaf buffers, up to three copies (flow of
       ``675d0b9``)
     - 66.5
     - 94.4
   * - Beside the feeder, one copy
     - 66.5
     - 61.5
   * - Beside the feeder, one copy, both drivers BUFx12f
     - 66.5
     - 63.6

Both feeders are driven from ``clkbuf_4_5_0_s_clk_regs`` at (93, 32) um,
whose input arrives at 822.6 ps against 800 to 817 ps at the other level-4
buffers of the tree. Their inputs arrive at 858.5 and 859.3 ps, against
817 to 840 ps at the other level-5 feeders, and their leaf buffer inputs
at 915.8 to 937.0 ps. The whole branch that serves the east of the SCLK
registers is late at each level.

With the copy beside the feeder, the same session read the clock pin of
``u_ahb_regs.client_ack$_SDFF_PP0_`` against the mean of the 3,096 sinks
below the SCLK register tree's leaf buffers: +59.5 ps before the splits and
+53.8 ps after them (17 of 18 feeders split, one taken back). These are
estimate figures at the tree stage, not sign-off's port register mean.

Tree stage
----------

The stage's own log (``4_1_cts.log``, its timing setup, median 850.4 ps)
split 12 of the 19 feeders that had a leaf buffer more than 40 um away and
took 7 back. The late SCLK pair::

    Split feeder clknet_5_11__leaf_s_clk_regs: furthest leaf buffer 81.9 um, clkbuf_5_split14_s_clk_regs at (120.7, 63.6) with 1; largest distance of 10 leaf buffers from the median 850.4 ps, 32.9 to 27.3 ps, kept
    Split feeder clknet_5_10__leaf_s_clk_regs: furthest leaf buffer 74.5 um, clkbuf_5_split15_s_clk_regs at (120.7, 52.0) with 1; largest distance of 10 leaf buffers from the median 850.4 ps, 32.9 to 27.3 ps, kept

The far leaf move before it moved 13 leaf buffers and took 2 back, as in
run r29. The stage's repair ended at setup -1.37 ps and hold -7.27 ps on
the estimate with 13,294 hold buffers, as in r29. The stage took 25 min.

``make check-targets TARGETS_STAGE=cts`` on the stage's database (rate A,
placement estimate): insertion 486 ps (LCLK_A), skew LCLK 98, SCLK 119,
HCLK 76 ps, against r29's 486 ps and 99, 126 and 81 ps at the same stage.

Global routing and the ECO after it
-----------------------------------

Global routing (``5_1_grt.log``, 38 min) placed the six notch edge strips
(``Notch edge strips: 6 obstructions of 0.144 um beside the notch at
(153.792, 142.560)``) and ended with no overflow on any layer (M2 51.2%,
M3 51.3% of capacity), 1,640,535 um of wire and 1,727 hold buffers.

The timing ECO after global routing, merged constraints, from the
sessions' logs: before it, setup -9.14 ps (TNS -46.64 ps) and hold
+9.37 ps; after the repairs +6.92 / +10.00 ps (211 cells, 76 threshold
swaps); after the clock slew copies +6.92 / -2.88 ps (60 cells); after
hold in scan shift (fast corner) +9.97 ps. The first clock slew session
stopped with GRT-0183 on ``clknet_1_0__leaf_u_cm_cn.g_chan[2].cm_clk``, as
in runs r29 and r30, and the second, without a copy on that net, routed;
the skipped net keeps 14 sinks over 48.0 ps, worst 55.8 ps (slow corner,
estimate). The stage took 15 min.

Detailed routing
----------------

Detailed routing took 1 h 12 min 55 s (peak 45.6 GB). Violations after
each pass: 62,269 after the first pass, 1,304, 112, 41, 22, 22, then 21
from pass 7 to the last pass, 16. All 21 are Metal Spacing markers on M6
between a framer pin net and ``VDD``, in the strip x 153.480 to
153.541 um beside the notch's vertical edge, for example::

    violation type: Metal Spacing
        srcs: net:ln_rx_data[207] net:VDD
        bbox = (153.4800, 240.4800) - (153.5410, 240.5130) on Layer M6

The ``VDD`` shape is the PDN's M6 stripe that ends at x = 153.48 um
(x 2.16 to 153.48 um, y 240.513 to 240.801 um, read from the floorplan
database). With M5 and M7 obstructed over the 144 nm beside the vertical
edge, the M6 pins there (``ln_tx_*``, ``ln_rx_*``) could not take a via
beside the edge, and their M6 wires ended next to the end of that stripe.
No marker stands on M2 or M3 at the notch, where run r30's marker was.
The flow of commit ``76ef4c5`` keeps the strips on M3 (vertical edge) and
M2 (horizontal edge) only; it has not been laid out.

Routed ECO
----------

Merged constraints, extracted (``7_eco.log``): setup -38.43 ps and hold
-2.35 ps before, +4.60 ps and +1.16 ps after 127 threshold swaps. Scan
shift (``7_1_eco_shift.log``): hold +1.16 ps. The rate sessions end at
setup +4.60 ps (rate_a) and +24.85 ps (rate_b), and at hold -7.39 ps in
both: ``u_tx_ingress.count_wdata[5]$_SDFF_PP0_/SI`` from ``scan_in[6]``,
with three endpoints left that have no cell to swap. The stage took 29 min.

Sign-off
--------

``make signoff``: **SIGNOFF FAIL**, 26 passed; failed routing, slack and
electrical::

    FAIL  electrical   10 of 19 items passed, 1895 s
            fail slew/rate_a/SS: 21 pins over; worst _153895_/B 0.3362 ns (at most 0.32), _153858_/B 0.336 ns (at most 0.32)
    FAIL  slack        61 of 63 items passed, 1903 s
            fail hold/rate_a/FF: -0.007622 ns (at least 0), scan_in[6] to u_tx_ingress.count_wdata[5]$_SDFF_PP0_/SI; 3 of 56751 endpoints miss, by 0.01378 ns in all
    PASS  clocks       33 of 33 items passed, 5597 s
    FAIL  routing      4 of 5 items passed, 5650 s
            fail rules/Metal_Spacing/M6: 21 in .../routing/violations.txt: VDD and ln_rx_data[123] at 153.510 224.464 um, ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL jabiru_gmp (not signed off): 26 passed; failed: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The slew items fail alike in every mode (TT 16 pins, FF 24 pins). The
pins are loads of ``net18977``, 79 loads driven by ``place18978``
(BUFx10, at 129.9, 2.7 um). Figures from ``report.json``: port skew
0.0515 ns, clock slew 49.2 ps, setup +4.6 ps (rate_a, SS), +24.5 ps
(rate_b, SS), hold -7.6 ps (both rates, FF), +1.16 ps (scan shift, FF),
IR 1.36% (9.5 mV), power 166.23 mW, wire 1,334,101 um.

``make check-targets`` after it, on the routed ECO database (rate A):
insertion 476 ps (LCLK_A), 478 ps (LCLK_B); skew LCLK 97, SCLK 127,
HCLK 98 ps; SLVT share 10.6%; 15,205 hold buffers of 164,548 cells.
