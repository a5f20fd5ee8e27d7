Run r30, clock slew copies in a session of their own
====================================================

Run r30 lays out the RTL of run r27 with the flow of commit ``561532e``.
The timing ECO after global routing now runs in three sessions: the
repairs with their own incremental route (``flow/grt_eco.tcl``), the
clock slew copies with theirs (``flow/grt_eco_clock.tcl``), and hold in
scan shift (``flow/grt_eco_shift.tcl``). Where the clock slew session's
route stops with GRT-0183, the Makefile runs it again without the copy on
the net that the error names. The run went on from run r29's stamps in
``build/``: synthesis, placement, the tree stage and global routing are
r29's (flow of ``96e95db``, which this commit leaves as it was). ``make
signoff``, flow variant ``base``, ten threads on cores 0 to 9.

ECO after global routing
------------------------

Worst slack on the global route's estimate (merged constraints, both
corners), from the sessions' logs:

.. list-table:: Timing ECO after global routing, run r30
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
     - TNS (ps)
     - Nets routed again
   * - Before the ECO
     - -10.01
     - +9.20
     - -441.49
     - n/a
   * - After the repairs (``5_1_grt_eco.log``)
     - +9.39
     - +10.00
     - 0.00
     - 322
   * - After the clock slew copies (``5_1_grt_eco_clock_2.log``)
     - +6.71
     - -2.78
     - 0.00
     - 184
   * - After hold in scan shift (``5_1_grt_eco_shift.log``, scan shift
       constraints, fast corner)
     - n/a
     - +9.95
     - n/a
     - n/a

The repairs session took 8 min, each clock slew session about 2 min and
the scan shift session 2 min.

The first clock slew session (``5_1_grt_eco_clock_1.log``) made 64 copies
and stopped in its route on the same net as run r29::

    [ERROR GRT-0183] Net clknet_1_0__leaf_u_cm_cn.g_chan\[2\].cm_clk: heap underflow during 3D maze routing.

The second session, with that net in ``CLOCK_SLEW_SKIP``, made 63 copies
for 450 register clock pins over 48 ps and routed its 184 nets. The
skipped net keeps 14 sinks over the threshold::

    ECO: clock slew, no copy on clknet_1_0__leaf_u_cm_cn.g_chan[2].cm_clk (clknet_1_0__leaf_u_cm_cn.g_chan[2].cm_clk in CLOCK_SLEW_SKIP): 14 sinks over 48.0 ps, worst 58.0 ps

58.0 ps is the slow corner on the global route's estimate. Sign-off's
limit is 60 ps at TT on the routed database.

Stage times
-----------

.. list-table:: Stage times of run r30 after global routing (ORFS logs and
   file times, ten threads)
   :header-rows: 1

   * - Stage
     - Elapsed
   * - ECO after global routing, four sessions (two clock slew sessions)
     - 14 min
   * - Detailed routing (``5_2_route``), peak 45.6 GB
     - 1 h 9 min 29 s
   * - Fill, final report and GDS
     - 9 min
   * - Routed ECO (``make eco``), threshold swaps only
     - 24 min
   * - Sign-off (``make signoff``, with the project's checks beside it)
     - about 1 h 30 min

Detailed routing
----------------

Violations after each pass (``flow/route_steps.tcl``): 63,069 after the
first pass, 1,179, 97, 34, 34, 3, 3, 3, 3, then 1 from pass 9 to the last
pass, 16. The one left is an M2 spacing between ``net22321`` and the
obstruction over the outline's notch (every layer from the wells to
``Pad``, 153.792 um and up in x, 142.56 um and up in y)::

    violation type: Metal Spacing
        srcs: obstruction: (30 times) net:net22321
        bbox = (153.7790, 189.4500) - (153.7920, 189.4680) on Layer M2

``net22321`` runs from ``place22322`` (BUFx6f, at 151.4, 192.0 um, about
1 um left of the notch's edge) to three loads at about (238, 130) um,
below the notch. The M2 shape ends 13 nm short of the notch's edge.

Routed ECO
----------

Merged constraints on the routed database, extracted (``7_eco.log``):
setup -12.67 ps and hold -0.62 ps before, +2.47 ps and +1.10 ps after
51 threshold swaps; every routed net keeps its wires. The rate sessions
end at setup +2.47 ps (rate_a) and +33.75 ps (rate_b), hold +1.10 ps.

Sign-off
--------

``make signoff``: **SIGNOFF FAIL**, 26 passed, failed routing, clocks and
record::

    FAIL  routing      4 of 5 items passed, 4995 s
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: net22321 and obstruction: (30 times) at 153.786 189.459 um
    FAIL  clocks       31 of 33 items passed, 5130 s
            fail port_skew/rate_a/SS/SCLK: 0.057678 ns (at most 0.05555), u_ahb_regs.client_ack$_SDFF_PP0_/CLK at 0.4145, mean 0.3569; 1 of 790 port registers over
            fail port_skew/rate_b/SS/SCLK: 0.057678 ns (at most 0.05555), u_ahb_regs.client_ack$_SDFF_PP0_/CLK at 0.4145, mean 0.3569; 1 of 790 port registers over
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 2.3726e+05, recorded as 2.372e+05 (within 0.02)
    SIGNOFF FAIL jabiru_gmp (not signed off): 26 passed; failed: routing, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Against run r27's three failures:

- SCLK port skew: 0.149 / 0.139 / 0.134 ns at SS / TT / FF with 15
  registers over in r27; 0.0577 ns at SS with one register over in r30,
  and TT and FF pass. The ``u_tx_ingress.overflow_evt[*]`` registers are
  no longer over.
- M3 corner spacing: no marker in r30. ``drc`` passes (3 of 3, on 136 of
  676 windows) and ``routing`` has no Corner_Spacing item. The flow has
  no fix for the way it arose, so a new route can have such a marker.
- ``excepted_endpoints``: 237,258 in r30 and in r27 against 237,200 in
  ``runs/signoff.csv``. The exceptions check gives this figure a scale
  of 1 (``report.json``), so the record check allows 0.02 endpoints,
  not 2%.

Main figures: setup +2.47 ps (rate_a, SS), hold +1.10 ps (FF), IR drop
and the 63 slack items pass, gatesim 24 of 24, LVS 7 of 7, power
166.24 mW, wire length 1.335e6 um, die 66,737 um2.

The late port register
----------------------

A timing session on sign-off's database and SS parasitics (rate_a
constraints, ``report_checks -format full_clock_expanded``) gives the
clock path of ``u_ahb_regs.client_ack$_SDFF_PP0_``. Its leaf buffer
``clkbuf_leaf_274_s_clk_regs`` (136.0, 33.9 um) hangs on
``clknet_5_10__leaf_s_clk_regs``, and that net's input at the leaf buffer
reads 99.25 ps of slew after 23.04 ps of wire::

     8   40.53   67.72   33.44 1438.70 ^ clkbuf_5_10__f_s_clk_regs/Y (BUFx8_ASAP7_75t_SL)
                 99.25   23.04 1461.74 ^ clkbuf_leaf_274_s_clk_regs/A (BUFx8_ASAP7_75t_SL)
     5    7.02   22.60   35.09 1496.83 ^ clkbuf_leaf_274_s_clk_regs/Y (BUFx8_ASAP7_75t_SL)

The feeder ``clkbuf_5_10__f_s_clk_regs`` (a BUFx8 at 120.6, 52.0 um)
drives eight leaf buffers from x = 72.7 um (``clkbuf_leaf_279``) to
x = 166.5 um (``clkbuf_leaf_270``), 40.5 fF in all. Every cell on the
path is already of the SL flavour, so the routed ECO's threshold swaps
cannot make it earlier. The tree stage's far leaf move left these eight
on the net: none of them had a feeder of the same level within 10 um.

Excepted endpoints recorded
---------------------------

``signoff run --only exceptions --record`` on run r30's database
(``variant=base_eco``, ten jobs, 4,727 s): exceptions 3 of 3 passed, and
the run wrote exceptions = 26, excepted_endpoints = 237,258 and
max_delays_ns = 22.652 to ``runs/signoff.csv``. Only
``excepted_endpoints`` changed (237,200 before, run r25). No whole
sign-off has been run against the file since.
