Run r29, far leaf buffers in the tree stage
===========================================

Run r29 lays out the RTL of run r27 with the flow of commit ``96e95db``,
whose tree stage moves leaf buffers that hang on a far feeder to a near
feeder of the same tree and level (``flow/cts_far_leaves.tcl``). It aims
at the SCLK port skew failure of run r27's sign-off (0.134 to 0.149 ns
against at most 0.05555 ns, 15 of 790 port registers, all
``u_tx_ingress.overflow_evt[*]``). ``make eco`` from a clean ``build/``,
flow variant ``base``, ten threads on cores 0 to 9.

**The run stopped in the timing ECO after global routing** (``make
grt_eco``), so it has no routed database and no sign-off.

Stage times
-----------

.. list-table:: Stage times of run r29 (ORFS logs, ten threads)
   :header-rows: 1

   * - Stage
     - Elapsed
   * - Synthesis (``1_2_yosys``)
     - 3 min 50 s
   * - Global placement (``3_3_place_gp``)
     - 26 min 10 s
   * - Detailed placement (``3_5_place_dp``)
     - 1 min 30 s
   * - Tree stage (``4_1_cts``), with its hooks and repair
     - 22 min 28 s
   * - Global routing (``5_1_grt``), with repair (1,792 s)
     - 44 min 22 s

Tree stage
----------

The hook found 15 leaf buffers more than 40 um from their feeder with a
feeder of the same level within 10 um, moved 13 and took 2 back
(``clkbuf_leaf_227`` and ``clkbuf_leaf_184`` of ``s_clk_regs``, whose
moves took their input arrival further from the tree's median). Input
arrival of the leaf buffers on the placement estimate, against the
median of 849.9 ps of the ``s_clk_regs`` leaf buffers::

    Far leaf buffer clkbuf_leaf_309_s_clk_regs: 77.7 um from clknet_5_11__leaf_s_clk_regs, moved to clknet_5_9__leaf_s_clk_regs at 7.6 um, input arrival 891.9 to 860.1 ps (tree median 849.9 ps), kept
    Far leaf buffer clkbuf_leaf_195_s_clk_regs: 92.4 um from clknet_5_11__leaf_s_clk_regs, moved to clknet_5_27__leaf_s_clk_regs at 2.7 um, input arrival 909.6 to 844.3 ps (tree median 849.9 ps), kept
    Far leaf buffer clkbuf_leaf_303_s_clk_regs: 69.2 um from clknet_5_10__leaf_s_clk_regs, moved to clknet_5_9__leaf_s_clk_regs at 5.4 um, input arrival 889.8 to 860.5 ps (tree median 849.9 ps), kept
    Far leaf buffers: 15 over 40.0 um from the feeder with a feeder within 10.0 um, 13 moved, 2 taken back

The ten leaf buffers of the ``clknet_5_10`` and ``clknet_5_11`` branches,
which clock the port registers that failed in r27, read 844 to 862 ps
after the moves, against 889 to 910 ps before. After the stage's repair
the flow reads a worst slack of -1.37 ps (setup) and -7.27 ps (hold) on
the estimate, with 13,298 hold buffers (r27: 13,430).

``make check-targets TARGETS_STAGE=cts`` on ``4_cts.odb`` (5 passed, 14
failed, all on the clock trees, as in r27)::

    FIGURE hold_buffers 13298 of 162306 cells (8.2%), 168441 instances in all
    FAIL insertion_rate_a_LCLK_A 486 ps above 350 ps at u_tx_pack.fifo_raddr[43]$_SDFF_PP0_/CLK
    FAIL skew_rate_a_LCLK_A 99 ps over 22173 registers
    FAIL skew_rate_a_SCLK 126 ps over 4904 registers, earliest u_tx_ingress.wp[28]$_DFF_P_/CLK, latest u_tx_ingress.u_hold_sync.sync_stage[0][39]$_DFF_P_/CLK (above 80 ps)
    FAIL skew_rate_a_HCLK 81 ps over 1728 registers

r27 read at the same stage insertion 486 ps and skew LCLK 99, SCLK 135,
HCLK 81 ps. The port skew itself is sign-off's figure and was not
measured on this run.

Global routing and its ECO
--------------------------

Global routing ended with no overflow (0 / 0 / 0 on every layer) and
inserted 2,239 hold buffers in its repair. The timing ECO after global
routing (``flow/grt_eco.tcl``) made 64 clock slew copies and then
stopped in its incremental global route::

    [ERROR GRT-0183] Net clknet_1_0__leaf_u_cm_cn.g_chan\[2\].cm_clk: heap underflow during 3D maze routing.

The net is a leaf of a gated Cm clock tree whose 14 sinks went to the
copy ``clock_slew_buf_31``; ten such copies of the ``u_cm_cn`` Cm leaf
buffers stand within 8 um of each other at about (204, 43) um. Neither
that net nor the net feeding the copy carries a non-default rule (the
rule came off two other nets, as in earlier runs). A second start with
the rule also taken off every net whose sinks moved to a copy stopped on
the same net, so that change was not kept. Run r27's ECO, on r27's tree,
routed its copies without this error. The cause was not read further.

A third start caught the error and routed every net again from the start
in the same session (``global_route -allow_congestion`` after the failed
``-end_incremental``). That route ended with no overflow, but the flow's
merged constraints then read setup -55.96 ps with TNS -4,400 ps and hold
-49.55 ps on the estimate, against -10.01 ps setup, -441 ps TNS and
+9.20 ps hold before the ECO (r27 after its ECO: setup -5.60 ps, TNS
-10.50 ps). The repairs had been made against the incremental routes, so
that change was not kept either, and no database of it went on to
detailed routing.
