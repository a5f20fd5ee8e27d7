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
