make signoff end to end
=======================

Run r17 (flow variant ``r17``, ECO variant ``r17_eco``) is the first run of
``make signoff`` from synthesis onwards. It rebuilds the frozen RTL
(``c62258b``) with the flow of ``668150f`` at ten threads on cores 0 to 9.
Every stage up to the final report ran from make, none by hand. The make
was started three times with the same target: the first was stopped after
the final stage so that the ECO's detailed routing would run in its own
session under jemalloc (``d9a640a``), the second failed when that routing
outgrew the machine on ten threads, and the third ran it on five
(``07c482f``) and stopped in its second pass on a pin without an access
point. Make rebuilt only the ECO each time. The whole sign-off run and the
own checks were then run by hand on the database before the ECO.

What changed since r16
----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Commit
   * - The tree hook joins every input of a cloned clock cell to its
       original's net
     - the tree builder copied the client test clock mux and left the
       copy's ``TCLK`` input undriven (1,362 flops without a shift clock)
     - ``ae37dfd``
   * - The shift constraints define each domain clock on every copy of its
       mux
     - the same copy
     - ``af2dbd6``
   * - The ECO runs ``repair_design`` first and reads the SPEF for each scene
     - 3 slew pins in r16; ``sta::corners`` is gone from this OpenROAD
     - ``af2dbd6``
   * - The ECO gives far register clock pins a copy of their leaf buffer
     - clock slew at TT over 60 ps on 22 pins in r16
     - ``ed512b3``
   * - The ECO's detailed routing runs in its own session under jemalloc
     - see below
     - ``d9a640a``
   * - Ten threads by default
     - the whole target must fit one session
     - ``668150f``

The tree hook's line in this run::

   clone_1_u_sclk_mux.u_clock_ao/B1 joined to delaynet_72_TCLK as on u_sclk_mux.u_clock_ao


Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Setup endpoints failing at the tree stage before repair
     - 1,174 (WNS -100.5 ps)
     - 1,174 (WNS -100.5 ps)
   * - Tree stage after repair, setup and hold WNS
     - -0.03 ps and -2.05 ps
     - -0.03 ps and -2.05 ps
   * - Hold buffers at the tree stage
     - 14,611
     - 14,610
   * - Setup endpoints after global routing, before repair
     - 903 (WNS -27.3 ps)
     - 1,158 (WNS -62.1 ps)
   * - After repair at global routing, setup WNS
     - +0.005 ps
     - +0.016 ps
   * - Hold buffers at global routing
     - 1,586
     - 2,036
   * - Global routing wire
     - 1,585,205 um, no overflow
     - 1,588,202 um, no overflow
   * - Detailed routing, first pass
     - 60,750 in 16 min 45 s (12 threads)
     - 36,143 in 26 min 47 s (10 threads)
   * - Detailed routing, second pass
     - 1,325 in 22 min 59 s
     - 871 in 30 min 23 s
   * - Detailed routing, end
     - 0 after 10 passes
     - 0 after 10 passes (76, 33, 22, 22, 1, 1, 1, 0 after passes 2 to 9)

The tree stage is the same as r16's to the buffer, so the clone fix changed
nothing else there. Global routing started from a slightly different
netlist (the clone's input is now a real load on the ``TCLK`` tree) and
found more setup endpoints, which its repair met all the same.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Peak memory
   * - Synthesis
     - 10
     - 5 min 33 s
     - 1.2 GB
   * - Floorplan
     - 10
     - 1 min 14 s
     - 1.8 GB
   * - Global placement (timing driven)
     - 10
     - 31 min 51 s
     - 3.0 GB
   * - Resize and detailed placement
     - 10
     - 4 min 3 s
     - 2.2 GB
   * - Tree, with setup and hold repair
     - 10
     - 27 min 50 s
     - 5.0 GB
   * - Global routing with repair (pin access 10 min)
     - 10
     - 63 min 49 s
     - 7.1 GB
   * - Detailed routing
     - 10
     - 75 min 36 s
     - 45.0 GB
   * - Fill, final report and GDS
     - 10
     - 10 min 32 s
     - 8.4 GB

Ten threads did not shorten placement or global routing, whose repair runs
on one thread, and detailed routing took longer than r16's on twelve. Its
peak of 45.0 GB is again within 3 GB of the machine.

Clock slew at the register clock pins
-------------------------------------

The 22 pins over 60 ps at TT in r16 were all on leaf nets below clock gates
whose registers lie far apart, for example::

   clknet_2_1_0_u_ahb_regs.g_line_copy[14].line_channel_clk  BUFx12f  10 pins  worst 74.4 ps (slow scene)
   clknet_1_0__leaf_u_ahb_regs.g_settings[1].nominal_clk     BUFx8    15 pins  worst 69.4 ps

Most leaf drivers were already the largest clock buffer, and a buffer in
front of the far sinks would add a stage to registers that are already the
latest of the line tree. The ECO now copies the leaf buffer instead: the copy
hangs on the same input net, sits at the centre of the sinks over 56 ps in
the flow's slow scene (about 53 ps at TT) and drives only them. On r16's
database this took 13 copies for 66 pins.

ECO
---

The ECO read the final report's parasitics, in which r17 missed setup in
the flow's slow scene and hold by less than the flow's margin::

   worst slack max -21.61
   worst slack min -2.63
   tns max -380.17

It then made these changes, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
   * - Clock slew (56 ps in the slow scene)
     - 19 copies of leaf buffers for 84 register clock pins, 18 of them
       below ``u_ahb_regs`` clock gates
   * - ``repair_design``
     - 14 slew violations, 13 buffers and 3 resized cells
   * - Setup repair
     - 38 endpoints, 15 threshold swaps, WNS +0.54 ps
   * - Hold repair to the 10 ps margin
     - 9 buffers, WNS +9.1 ps

797 cells were new, resized or moved, and 1,635 nets were rerouted.

The repair took 8 minutes. Its detailed routing then ran on five threads
under jemalloc. The first pass left 4,132 violations after 27 min 43 s with
a peak of 46.6 GB, within a gigabyte of the machine, and the second pass
stopped 11 minutes in::

   [ERROR DRT-1231] Pin u_tx_pack.r7_window\[220\]$_SDFF_PP0_/SE does not have access point
   Error: eco_route.tcl, 11 DRT-1231

The ECO ended there, and ``make signoff`` with it. This record first put
it down to an access point lost to a cell that the ECO placed beside the
flop; that was wrong, and the record of run r18 gives the cause found
later (a window edge between the end of the flop's old wire on its M2 pin
and the pin's access point). The whole sign-off run below was therefore made by hand on r17's database
before the ECO, and its misses in slack, slew and clock slew are those that
the ECO was to repair.

A ``pin_access`` run on the ECO's database before routing (40 minutes on
two threads) left that pin with the one preferred access point it had
before, so the database did not lack the point. Of the cells within a
micrometre of the flop, none was new or moved.

ECO memory
----------

A trial of the ECO on r16's database held 28 GB a tenth of the way into the
first router pass on four threads and was stopped before it could take the
machine from the main run. The ECO's detailed routing had run in the same
session as the repair, with glibc's allocator, which was the cause of run
r13's memory growth too. It now writes its database after incremental global
routing, and ``flow/eco_route.tcl`` routes it in a session of its own under
jemalloc, as the main detailed routing does.

A second finding of that trial: OpenROAD reads its script as it runs, so a
script that is edited during a run breaks it (``STA-0341 incomplete command
at end of file``). Scripts are now copied before a trial runs them.

Clock tree trials
-----------------

Two trials built the tree again on r17's placement with other settings of
the tree builder, to test the plan's claim that larger leaf clusters and
fewer, stronger stages would bring the insertion under 350 ps. Both were
measured by ``make check-targets`` at the tree stage (placement parasitics,
slow corner), as was r17's own tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (stock clustering, BUFx4 to BUFx12f)
     - A (30 sinks within 25 um, BUFx16f added)
     - B (buffers every 100 um, none at branches under 40 um, BUFx16f added)
   * - Insertion from ``lclk_a``
     - 496 ps
     - 492 ps
     - 575 ps
   * - Skew, LCLK, SCLK, HCLK
     - 100, 126, 104 ps
     - 113, 127, 115 ps
     - 138, 167, 95 ps
   * - Delay buffers from latency balancing
     - 110
     - 121
     - 150
   * - Hold buffers at the tree stage
     - 14,610
     - 13,406
     - 14,551
   * - Setup and hold WNS after the tree stage's repair
     - -0.03 and -2.05 ps
     - -0.13 and -29.90 ps
     - -0.11 and -38.37 ps

Neither trial moved the insertion. The clock path to a late register of
r17's tree shows where it goes (slow corner, placement parasitics)::

   lclk_a (in)                                          5.1
   clkbuf_0_lclk_a, clkbuf_1_1__f_lclk_a (BUFx8)       49.4
   u_line_clock_mux.u_line_clock_ao (AO222x2)          94.4
   delaybuf_43_TCLK, delaybuf_44_TCLK (BUFx8)         158.9
   clkbuf_regs_1_TCLK (BUFx8)                         181.2
   eight register tree stages (BUFx8, BUFx12f)        429.5
   u_rx_extract.m_tail_forward[0] CLK                 430.1

The tree builder makes a binary H-tree whose depth follows the number of
clusters, and it balances the register tree against the branches behind the
443 clock gates with two delay buffers at its root (64 ps). Larger clusters
left the depth as it was, and fewer buffers on short branches made the
stages slower. The plan in the specification needs the trunk and the upper
levels placed by script and the clock gates fed one level higher, which the
builder's settings can't give.

Hand-off views
--------------

``make views check-views FLOW_VARIANT=int7`` built and opened all 13 views
of r16's routed database in about 26 minutes (the slowest, a Liberty model,
took 173 s and 2.7 GB). Every view opened, but the scan shift model held
only 4 timing groups against 2,006 in each rate model. Two causes were
found in scratch sessions on that database. ``write_timing_model`` relates
arcs only to clocks defined on ports, and drops the rest without a message,
while the shift constraints put the domain clocks on the test clock mux
outputs. With ``scan_en`` held at 1, OpenSTA also disables the clock gates'
rising-edge arc, so the registers behind them have no clock. The view flow
now lets ``TCLK`` stand in for the domain clocks and leaves ``scan_en`` free
in the shift model, and ``make check-views`` requires a setup and a hold
arc against ``tclk`` on every ``scan_in`` and on ``scan_en`` and a
clock-to-output arc on every ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Model
     - Timing groups before
     - After
   * - ``rate_a`` and ``rate_b``, SS and FF
     - 2,006 each
     - 2,006 each, the files unchanged
   * - ``scan_shift``, SS
     - 4, no scan port arc
     - 1,666, 50 scan port arcs

The check fails on the old model::

   FAIL jabiru_gmp_scan_shift_ss.lib Error: liberty.tcl, 46 50 scan port arcs
   against tclk missing, such as scan_in[15] setup, scan_in[15] hold, ...

The second cause is also a limit of the flow's own timing in shift: with
the shift constraints as written, 13,949 scan inputs behind clock gates are
unconstrained endpoints in OpenSTA. Sign-off times them itself (it passed
every shift hold check in r16), so only the views depended on it.

Surviving mutants
-----------------

Mutants 9 and 109 survive every bench run. ``make check-formal`` now proves
each equivalent by k-induction with SymbiYosys (``tests/formal``), and shows
with three visible mutants in the same models that the comparison catches a
difference. One run on cores 12 to 14 took 17 minutes::

   mutants_accum_gate              DONE (PASS)   mutant 9
   mutants_publish                 DONE (PASS)   mutant 109
   mutants_unused_block            DONE (PASS)   the receive schedule's guarantee that 109 assumes
   mutants_swap_gate_visible       DONE (FAIL)   expected
   mutants_publish_visible         DONE (FAIL)   expected
   mutants_unused_block_visible    DONE (FAIL)   expected

The proofs rest on a behavioural model of the ASAP7 clock gate and on the
environment rules given in *Mutant equivalence proofs*, "Model", with scan
off. The proof of 109 takes 15 to 18 minutes against its 20-minute limit, so
a slower machine can fail it by time-out. Sign-off's mutants check still counts both
as survivors.

Checks on the routed netlist
----------------------------

Run by hand on r17's database before the ECO, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - r17
   * - ``make check-scan``
     - chains 2 and 5 never shift (the undriven copy of the client test
       clock mux)
     - all 16 chains flush, 26,796 scan flops (18 of 18 after the check
       learned that the copy ``clone_1_u_sclk_mux.u_clock_ao`` is its
       original's domain; the first run counted chains 2 and 5 as two
       domains)
   * - ``make check-shift-exceptions``
     - 1,400 scan inputs fed from flops without a shift clock
     - pass, 26,780 links inside their domain and 16 from ``scan_in``
   * - ``make check-xprop``
     - 12 of 12
     - 12 of 12
   * - ``make check-switch`` (32 seeds of 800 switches)
     - RTL 470.4 ps, SS 451.1 ps, FF 462.7 ps
     - RTL 470.4 ps, SS 451.0 ps, FF 462.7 ps (limit 423.4 ps)
   * - ``make views check-views``
     - 13 of 13 (the shift model without scan arcs)
     - 13 of 13 in 20 minutes, the shift model with 50 scan port arcs

Whole sign-off run
------------------

``signoff run signoff/jabiru_gmp.toml -D variant=r17 -j 12 --out
build/signoff/r17`` on ``6_final.odb`` before the ECO, by hand, 57 minutes.
The pending rows of slack, electrical and clocks had been written from the
flow's figures before the run, and the record row had been removed ahead of
the ECO's result::

   SIGNOFF FAIL jabiru_gmp (not signed off): 25 passed; failed: record; open:
   slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - r17 before the ECO
   * - structure, equiv, rtl, constrained
     - fail, each for the undriven copy of the client test clock mux
     - pass
   * - routing, drc, lvs
     - pass
     - pass (0 router violations)
   * - slack
     - rate A setup -27.6 ps on 89 endpoints; every hold check passes
     - rate A setup -21.6 ps on 38 endpoints (TNS -0.38 ns); hold -2.6 ps
       at FF in both rates (5 endpoints into ``u_ingress_r1_c3.u_macro``),
       -9.2 ps at FF in scan shift (28 endpoints)
   * - electrical
     - 3 slew pins, worst 331 ps
     - 18 slew pins at SS, worst 353 ps (5 at TT, 15 at FF)
   * - clocks
     - clock slew 70.3 ps at TT on 22 pins
     - clock slew 79.9 ps at TT on 28 pins (``u_ahb_regs.ln_size_log2[64]``);
       port register skew passes
   * - record
     - open
     - error, no row (none is written before a run passes)
   * - bench, coverage, mutants, gatesim, crossings, power, ir, the rest
     - pass
     - pass (power 165.7 mW, IR drop 1.36%)

The setup miss, its 38 endpoints and the TNS equal what the ECO's timer read
on the same database, which it repaired to +0.54 ps. The hold misses at FF
lie inside the 10 ps margin that the ECO repairs to. Slew and clock slew are
the ECO's first two steps. Everything that fails is therefore waiting on the
ECO's routing.

``make check-targets`` on the routed database, with the IR drop of this run:

.. list-table::
   :header-rows: 1

   * - Target
     - r16 routed
     - r17 routed
   * - Insertion from ``lclk_a`` and ``lclk_b`` (350 ps)
     - 468 ps
     - 468 ps (``u_cm_cn.rx_live[9]``)
   * - Skew LCLK, SCLK, HCLK (80 ps)
     - 85, 133, 93 ps
     - 87, 133, 99 ps
   * - Skew in scan shift, line, client, AHB (80 ps)
     - not taken
     - 87, 155, 99 ps
   * - Hold buffers
     - 16,650 by the check's count
     - 16,646 (10.3% of the cells)
   * - Utilization, SLVT share, IR share
     - 55.3%, 11.2%, 1.36%
     - 55.3%, 11.2%, 1.36%
