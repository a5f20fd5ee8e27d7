First pass to GDS
=================

Run r09 takes the placed design of r08 (flow variant ``int1``, commit
``94d720e``, 138,062 cells) through the clock tree, routing and the final
stage, and runs the whole sign-off on it. It is the first routed database of
the full-size design.

Clock tree
----------

The reworked RTL has 443 clock gates: 368 on the line clock, 31 on SCLK and
44 on HCLK. About half of the line registers sit behind a gate. The tree
builder treats the gates' clock pins like macro pins, builds one tree for the
root net (377 sinks on the line clock) and a small tree behind each gate, and
then pads with delay buffers.

The first attempt hung all 16 FIFO register files of the line clock on one
leaf, because the hook only counted leaves driven by ``clkbuf`` cells, and
with gates most of the root tree's leaves feed gates and ``delaybuf`` cells.
That leaf carried 524 fF, with 2.2 ns of slew and 1.7 ns of latency at the
register files, and hold repair failed by 1.5 ns. The hook now follows
``delaybuf`` cells as well and joins each register file pin to the nearest
leaf that clocks registers directly (commit ``8543274``).

Clock figures after the tree and timing repair (``scripts/check_clock_tree.tcl``,
slow corner, estimated parasitics)::

   FAIL rate_a LCLK_A: 21654 pins, skew 137.9 ps (limit 80), insertion 355.1 to 493.0 ps (limit 350)
   FAIL rate_b LCLK_B: 21654 pins, skew 137.9 ps (limit 80), insertion 492.1 to 630.0 ps (limit 350)
   FAIL rate_a SCLK: 4854 pins, skew 244.7 ps (limit 80), insertion 394.1 to 638.7 ps
   FAIL rate_a HCLK: 1722 pins, skew 125.7 ps (limit 80), insertion 326.8 to 452.5 ps

The latest pins are register file clock pins, which hang bare on a leaf, and
in rate B the tree builder put seven delay buffers on ``lclk_b`` ahead of the
switch, 137 ps more than in rate A. A separate study on copies of this
database found the causes that remain: a gated register arrives 70 to 90 ps
after an ungated one (the ICGx1 gate is about 53 ps, plus its small tree), so
the line registers fall into two groups; and a register file pin on a leaf
sees 150 to 440 ps of slew. Removing the buffers ahead of the switch, giving
each register file pin an SLVT BUFx12f of its own, and turning off the
builder's latency padding gave 88 ps of skew at 281 to 369 ps on the
baseline database without gates, with the same figures at both rates. On the
gated database it reached 253 ps of line skew (206 to 459 ps) and kept every
clock pin under 60 ps of slew. The next step is to feed each gate, or a few
neighbouring gates, from a buffer about three levels up the tree, so that the
gated registers line up with the ungated ones. None of that is in this run.

Timing repair after the tree, limited to the worst 30% of endpoints, moved the
worst setup slack from -275.2 to -146.7 ps (``u_cm_cn.cn``), and inserted
13,272 hold buffers, most on register file write data, where the late register
file clock meets the macros' hold time. Hold stayed at -47.9 ps
(``RSZ-0064``). The stage took 34 minutes.

Global routing
--------------

The first global route held every clock net to M5 to M7, as the plan asked.
That left M6 as the clock nets' only horizontal layer, and the congestion
report showed the gated trees' first nets piling up under the notch corner::

   violation type: Horizontal congestion
     srcs: net:clknet_0_u_tx_sched.g_next\[8\].next_clk net:clknet_0_u_tx_sched.g_next\[23\].next_clk ...
     comment: capacity:23 usage:206 overflow:183

It was stopped after 30 rounds of rip-up. With clock nets on M2 to M7 like the
signals (``flow/route_pre.tcl``), global routing finished in 11 minutes with
no overflow, 1,565,791 um of wire and 45% use of M2 and M3. Repair at global
route was skipped for this pass (``SKIP_INCREMENTAL_REPAIR=1``) to keep it
short. Timing with global-route parasitics, slow corner, ``rate_a``::

   worst slack max -198.26      u_cm_cn.scan_entry[1460]/D
   worst slack min -57.27       u_cm_cn.tx_hold[13]/SI
   tns max -396467.06
   SCLK                -113.15  u_tx_ingress.cl_in_space[1]/D

Detailed routing
----------------

Detailed routing on eight threads reached 30% of its first pass in 9 minutes
with 16,549 violations, but its memory grew from 5.5 GB to 35.8 GB on the way,
about 9 GB for every tenth of the design, which would not have fitted in the
48 GB of the machine. It was stopped and started again on four threads, where
the memory grew the same way (17.0 GB at 10% of the first pass, in 4 minutes),
so the growth follows the routed share of the design rather than the thread
count. That run was stopped as well, so this run has no routed database, GDS
or sign-off result. The cause is not known yet. Finding it (the router's own
memory figures per worker, a routing of one region, the clock nets now on M2
and M3 next to 13,272 hold buffers) is the next step before any run can reach
the GDS.

What was not run: repair at global route, detailed routing to the end, the
final stage, and the whole sign-off run.
