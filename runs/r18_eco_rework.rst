ECO rework on run r17's database
================================

Run r18 is ``make signoff FLOW_VARIANT=r17 SIGNOFF_ARGS=--record`` with the
ECO reworked, last at ``94a8216``. Make found every stage up to the final
report of run r17 current (same inputs, same ten threads) and rebuilt only
the ECO (variant ``r17_eco``). It was started four times: the first start
was stopped when the machine ran short of memory, the second and third
were stopped by hand in the ECO's routing after findings that the next start
acts on, and the fourth was stopped after the router's first pass
(``route.stop``), when its report showed what follows. Make rebuilt only the ECO each time. The figures
below are those of the fourth start unless a row says otherwise.

**Verdict: no sign-off run.** The ECO's repair met every figure in its
timers, but its detailed routing on the routed database does not converge:
after the first pass the router reported 4,850 violations, 2,605 of them
naming no net that the ECO rerouted. ``make signoff`` stopped at the
ECO, and the whole sign-off run of r17 (database before the ECO) is still
the last one.

Why the ECO's routing stopped on DRT-1231
-----------------------------------------

Run r17's ECO stopped in its second router pass on::

   [ERROR DRT-1231] Pin u_tx_pack.r7_window\[220\]$_SDFF_PP0_/SE does not have access point

r17's record put this down to an access point lost to a new neighbour. A
look at the database and at the router's source (``FlexDRWorker``'s
``initNet_term_helper`` and ``initNets_searchRepair``) gives another cause.
In a pass after the first, a window takes in every pin on which one of its
net's wire ends inside the window lies, and then stops with DRT-1231 if
none of the pin's access points lies inside the window. A wire that crosses
the window's edge is cut there, and the cut end counts as a wire end. The
scan enable pin of ``SDFHx1`` is an M2 bar 1.018 um long with its access
point near one end, and the flop's old wire reaches it along M2:

.. list-table::
   :header-rows: 1

   * - Pin
     - M2 bar (x, um)
     - Access point (x)
     - Wire along the bar from
     - Gcell line between
   * - ``u_tx_pack.r7_window[220]/SE``
     - 98.599 to 99.617
     - 98.613
     - the left (98.469)
     - 98.610
   * - ``u_ahb_regs.ln_nominal[500]/SE``
     - 123.817 to 124.835
     - 124.821
     - the right (125.181)
     - 124.830

Window edges lie on gcell lines (every 0.570 um). A window whose edge is
the line between the access point and the end of the bar cuts the old wire
on the bar, finds the pin by the cut end, and has no access point inside.
The stock schedule routes every window of the block in its second and third
passes on a routed database, which is where r17's ECO met it.

Changes to the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Finding
     - Commit
   * - Routing in steps: the first pass routes only the nets without wires,
       later passes only the windows with violations, in the first route's
       windows of 5 gcells; a pass that stops on DRT-1231 is logged and the
       next one goes on
     - the cause above; with the first route's passes the second and third
       pass still stopped on it (``ln_nominal[500]/SE`` and
       ``r7_window[220]/SE``), and the pass after a stop began from the
       violations left where the stopped pass ended (4,511 of 6,195), so a
       stop keeps the windows it finished
     - ``57aefdf``, ``a9845db``
   * - Five router threads
     - on six the smaller windows held 33 GB a tenth of the way into the
       first pass, and the run was stopped to keep the machine inside its
       48 GB, because two other trial sessions held 10 GB beside it
     - ``28650c3``
   * - A second session repairs hold in scan shift
       (``flow/eco_shift.tcl``)
     - sign-off's -9.2 ps at FF in ``scan_shift`` (28 endpoints), launched
       below the tree builder's copy of the client test clock mux and
       captured below the original, which the merged constraints can't show
     - ``57aefdf``
   * - Setup repaired to 5 ps
     - the rerouted nets are timed from global routing
     - ``57aefdf``
   * - Every existing cell keeps its place; threshold swaps keep their
       wires
     - the kit's threshold variants differ only in their implant layers
     - ``a9845db``
   * - Hold repaired to 2 ps, not 10 ps
     - with 10 ps the repair put in 786 buffers for 747 endpoints, and the
       ECO sent 1,575 nets to the router, whose first pass then left 6,195
       violations and whose later passes took 35 to 40 minutes each
     - ``94a8216``

The shift session took three trials on r17's ECO database before it
agreed with sign-off:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst shift hold before repair
     - Why it differed from sign-off's -9.2 ps
   * - A scene for shift in the first session
     - (stopped)
     - the wire estimator stopped on an assertion: it keeps layer
       resistances per scene and does not grow for a scene defined later
   * - A session of its own, both corners
     - -224.7 ps, 2,652 endpoints
     - the capture latency of the generated clocks came from the slow
       corner in the fast hold check (``tclk`` input 40.1 ps against
       24.2 ps on the launch side); and the ports' budgets
   * - Fast corner only
     - -169.1 ps, 2,180 endpoints
     - the ports: with ``scan_en`` free, paths from ``scan_in``,
       ``cl_in_tdest`` and ``ahb_haddr`` miss by up to 169 ps against
       budgets that refer to register clock pins; sign-off finds none
   * - Fast corner, ports left out of hold
     - -9.20 ps
     - agrees with sign-off

``scan_en`` is freed in that session, because with it held high the timer
drops the rising edge at every register behind a clock gate (the path of
sign-off's worst shift miss is launched behind ``u_rx_egress.u_out_gate``),
so D inputs are timed as well as scan inputs.

ECO figures
-----------

The first session read the final report's parasitics (worst slack
-21.61 ps setup and -2.63 ps hold in the flow's timers, as in r17), and the
second timed scan shift at FF (-9.20 ps, as sign-off):

.. list-table::
   :header-rows: 1

   * - Step
     - r17's ECO
     - r18's ECO
   * - Clock slew (56 ps in the slow corner)
     - 19 leaf buffer copies for 84 pins
     - the same
   * - ``repair_design``
     - 13 buffers, 3 resized cells
     - the same
   * - Setup repair
     - 15 threshold swaps, WNS +0.54 ps (margin 0)
     - 75 threshold swaps and 2 cells sized up, WNS +5.30 ps (margin 5 ps)
   * - Hold repair
     - 747 endpoints, WNS +9.1 ps (margin 10 ps); the log's summary line
       says 9 buffers, but the third start's database, made by the same
       repair, held 786 new hold buffers
     - 45 buffers for 46 endpoints, WNS +2.04 ps (margin 2 ps)
   * - Shift hold repair (second session, fast corner)
     - none
     - 88 buffers for 87 endpoints, WNS +5.01 ps (margin 5 ps)
   * - Cells new, resized or moved
     - 797 (second start: 859 and 38)
     - 81 and 88; the 75 threshold swaps keep their wires
   * - Nets sent to the router
     - 1,635 (second start: 1,814 and 76)
     - 184 and 175 (598 signal nets without wires in the database)
   * - Session time
     - 8 min
     - 8 min and 6 min

Detailed routing
----------------

Five threads, jemalloc, windows of 5 gcells. Pin access took 9 min.

.. list-table::
   :header-rows: 1

   * - Start
     - Nets without wires
     - First pass (new nets only)
     - Later passes
   * - second (hold margin 10 ps)
     - 1,890 sent
     - 6,195 violations in 36 min 34 s, peak 42.4 GB
     - the second pass stopped on DRT-1231 (``ln_nominal[500]/SE``), the
       third at 30% (4,511 left, ``r7_window[220]/SE``), the fourth reached
       4,149 at 30% after 12 min; stopped by hand
   * - fourth (hold margin 2 ps)
     - 359 sent, 598 without wires
     - 4,850 violations in 35 min 51 s, peak 42.3 GB
     - not run (``route.stop``)

The first pass took as long for 598 nets as for about 1,900, so its time
goes to the windows, not the nets. Its report, sorted by the nets it names:

.. list-table::
   :header-rows: 1

   * - Violation
     - Naming a rerouted net
     - Naming no rerouted net
   * - Short
     - 792
     - 787
   * - Metal spacing
     - 155
     - 870
   * - End-of-line keep-out
     - 599
     - 610
   * - Other (recheck, end of line, cut spacing, cut short)
     - 699
     - 338
   * - All
     - 2,245
     - 2,605

The nets that the ECO did not reroute kept the wires of run r17, on which
sign-off's DRC deck and LVS passed (whole run r17) and the router's own last
pass had left no violation. Of the 2,605, 54 name a net of a
threshold-swapped cell and 2,551 name neither such a net nor a rerouted
one; these lie on every layer from M2 to M7 (M4 758, M2 510, M3 504) and
all over the block, 1,389 of them more than 10 um from any cell that the
ECO added. The 298 signal nets among the 300 that they name most have the
same wire length in the ECO's routed database as in r17's, so the pass did
not reroute them. The same pass on r17's database with
nothing to route (below) reports 43. Whether the router checks a window in
which it routes nothing was not settled, so the 2,551 may be marks on old
wires that it reports only where it routes; their cause is open. The
2,245 on the rerouted nets are the first pass's own, made with the old wires fixed
around them. With later passes of 35 to 40 minutes each that cut the count
by about a quarter, the ECO's routing does not fit a session.

What would route the ECO within the flow: the ECO's repair moves ahead of
detailed routing, as a stage after global routing with the margins found
here (setup 5 ps and more for the step from global to detailed routing,
which cost r17 21.6 ps; hold in scan shift from the second session), so that
the one detailed route of the flow, which converges to no violation in ten
passes, routes the repaired netlist; or the ECO destroys every wire and
routes the block again from the guides (about 75 minutes and 45 GB, as the
first route). Neither was run.

Whole sign-off run and own checks
---------------------------------

Not run on r18: ``make signoff`` stops at the ECO. The last whole sign-off
run is r17's on its database before the ECO (*make signoff end to end*),
and so are the own checks' figures.

Router check of the unchanged database
--------------------------------------

The first pass of ``flow/eco_route.tcl`` (window 5, incremental, five
threads, jemalloc) on r17's ``6_final.odb`` with only the fillers removed,
so that there was nothing to route: ``remove_fillers``, ``detailed_route
-single_step_dr``, one ``drt::detailed_route_step_drt 5 0 3 8 0 8 0.95 3 1``,
``drt::step_end``, in a scratch session::

   [INFO DRT-0267] cpu time = 02:42:35, elapsed time = 00:34:04, memory = 6316.38 (MB), peak = 42360.20 (MB)
   reload pass 0: 43 violations

The pass takes 34 minutes and 42.4 GB with nothing to route, as with the
ECO's nets, so both the time and the memory of the ECO's first pass belong
to the windows of the whole block. Its 43 violations are not a measure of
the old wires' state in the ECO's windows, for the reason given above.
