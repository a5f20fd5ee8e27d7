Clean checkout run and stage times
==================================

Run r23 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with
an empty ``build/``, on the flow of runs r21 and r22 (*Fanout split and slew
margin ahead of detailed routing*) with the own checks moved beside the
sign-off run. It started at commit ``060d96f``. Global placement was
stopped 17 minutes in and the run started again at ``dad4385``, because
the new recipe ran the targets check beside sign-off, and that check reads
the static drop from sign-off's report, which does not exist until
sign-off ends. Make found synthesis and the floorplan current and carried
on from placement.

**Verdict: SIGNOFF PASS** in ``rate_a``, ``rate_b`` and ``scan_shift`` at
every corner, on the routed ECO's database (variant ``base_eco``): 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. The own checks beside it passed; the targets check after
it failed on the clock tree's skew and insertion only (``clock_tree`` in
``signoff/pending``), so ``make signoff`` ended with an error from that
check. The stages took 1.4 to 1.9 times as long as in run r17 on the same
inputs and thread count, and the whole chain about ten hours, over two
sessions. Every stage up to global routing reproduced run r17's database:
the ECO after global routing started from the same worst setup (-2.22 ps)
and hold (+2.21 ps) as in run r19, and its slew passes made the same
changes as run r22's start.

Stage times
-----------

Ten threads on cores 0 to 9, as in run r17. The processor ran at 2.0 GHz.

.. list-table::
   :header-rows: 1

   * - Stage
     - r17
     - r23
     - Peak memory (r23)
   * - Synthesis
     - 5 min 33 s
     - 7 min 35 s
     - 1.2 GB
   * - Floorplan
     - 1 min 14 s
     - 1 min 47 s
     - 1.8 GB
   * - Global placement (timing and routability driven)
     - 31 min 51 s
     - 60 min 0 s
     - 3.0 GB
   * - Resize and detailed placement
     - 4 min 3 s
     - 5 min 35 s
     - 2.2 GB
   * - Tree, with setup and hold repair
     - 27 min 50 s
     - 45 min 39 s, and 3 min 34 s for the port budgets
     - 5.0 GB
   * - Global routing with repair
     - 63 min 49 s
     - 98 min 29 s
     - 7.1 GB
   * - ECO after global routing, merged and shift sessions
     - 12 min and under 2 min (run r19)
     - 23 min 43 s and 3 min 34 s
     - not logged

The ECO after global routing made the same changes as run r21's (6 fanout
nets split, 42 clock leaf copies for 224 pins over 48 ps) and the second
slew pass of run r22 (4 violations, 4 cells resized, 8 buffers). Its
incremental route did not stop, and after it the estimate read setup
-0.06 ps and hold -7.64 ps (830 cells changed, 74 threshold swaps). The
shift session repaired 220 hold endpoints with 257 buffers to +9.97 ps,
with 320 gcells of overflow left in the incremental route (allowed, as in
run r19). Detailed routing then started on the ECO's database. Its pin
access took 13 min 40 s (``Took 820 seconds``), and its first pass left
61,779 violations after about 50 minutes (run r21: 61,486). That router
process stopped with the session in its second pass. In the next session
``build/`` was still there, and the same command carried on from the
stamps: make found every stage up to the ECO after global routing current
and started detailed routing again from its beginning.

.. list-table:: Detailed routing, second start (10 threads, ``5_2_route.log``)
   :header-rows: 1

   * - Step
     - Wall time
     - Violations after it
     - Peak memory
   * - Pin access
     - 12 min 9 s (``Took 729 seconds``)
     - n/a
     - 5.5 GB
   * - Pass 0
     - 58 min 11 s
     - 61,779
     - 42.1 GB
   * - Pass 1
     - 75 min 5 s
     - 1,299
     - 43.9 GB
   * - Pass 2
     - 8 min 57 s
     - 118
     - 43.9 GB
   * - Passes 3 to 9
     - 19 min 37 s
     - 34, 22, 22, 1, 1, 1, 0
     - 43.9 GB
   * - Whole step
     - 2 h 56 min 26 s
     - 0
     - 45.0 GB (process)

The first pass left the same count as in the first start, so the router
repeats at a fixed thread count across sessions. Run r19 routed in 63
minutes on the previous machine. Fill and the final report took
16 min 21 s.

Global placement ran 1,238 routability iterations and reverted to its
least congested snapshot 14 times (final weighted congestion 1.10), most
of it on one thread.

Hold repair at global routing
-----------------------------

The stage's own repair took 69 minutes (``Took 4126 seconds``), most of it
in hold, where it started from 1,812 endpoints under the 10 ps margin
(``RSZ-0046``)::

    Iteration | Resized | Buffers | ... |   WNS   |   TNS     | Endpoint
            0 |       0 |       0 | ... | -36.350 | -1761.202 | u_rx_cmcn.u_macro/raddr_in[2]
           80 |       0 |     224 | ... |  -9.758 |  -396.304 | u_egress_r0_c1.u_macro/wdata_in[15]
          360 |       0 |     588 | ... |  -9.758 |   -29.587 | u_egress_r0_c1.u_macro/wdata_in[15]
         1810 |       0 |   2,001 | ... |  -9.758 |   -29.587 | u_egress_r0_c1.u_macro/wdata_in[15]
         1820 |       0 |   2,016 | ... |   1.440 |     0.000 | u_egress_r0_c1.u_macro/wdata_in[26]
        final |       0 |   2,036 | ... |  10.000 |     0.000 | u_tx_sched.g_swap[12].cm_entry[13]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 2036 hold buffers.

The table's WNS and TNS are slacks against zero: the last row reads
+10.000 ps, the margin. The total counts only endpoints below zero, so the
table stays at -9.758 ps and -29.587 ps from iteration 360 to 1,810 while
about 1,450 buffers lift endpoints that lie between 0 and 10 ps to the
margin, and the endpoint at ``wdata_in[15]`` is repaired only near the
end. This was first read as a stall (the previous version of this section,
and review finding 17 as first written); the last rows of the table show
that it is not. So the buffer count follows from the number of endpoints
inside the margin, and each buffer costs about 2 seconds of the stage's
time. A bound on the iterations would leave endpoints under the margin;
fewer endpoints inside it is the way to a shorter stage. On the stage's
database, after its last incremental route, ``wdata_in[15]`` reads +7.97 ps
at FF. The ECO after global routing meets the same endpoints when it makes
the whole repair itself (trial t23 below).

The path to that pin at FF on the stage's database shows why register file
inputs need so much hold delay. The register file's write clock arrives
74 ps after the launching register's clock, where the tree plan asks for
40 ps ahead of the median register:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival at FF (ps)
   * - ``u_rx_extract.eg_wdata[79]`` clock pin (leaf ``clkbuf_leaf_525``)
     - 242.7
   * - ``macro_clkbuf_2/A``, 65 um from its tap ``clkbuf_5_20_0_lclk_regs``
       (25 ps of wire, 75 ps slew)
     - 258.7
   * - ``u_egress_r0_c1.u_macro/wclk``, 30 um from ``macro_clkbuf_2``
       (35 ps of wire, 81 ps slew)
     - 317.0
   * - Data at ``wdata_in[15]`` after four hold buffers
     - 364.7 (hold slack +7.97 ps against the register file's 50 ps)

A probe of the tree stage's database lists the 40 register file clock
buffers. Those of the second and third macro in each row of four stand
16 um to 30 um from their pins, because the 13.3 um pitch of the macros
leaves no row for them where the script puts them, and legalisation moves
them past the fourth macro. Their taps lie up to 82 um away, beyond the
script's 40 um reach, because no nearer tap existed. The script predicts
the pin's arrival as 30 ps plus 0.3 ps per um of distance to the tap,
which leaves out both wires. Of the 16,646 hold buffers on the database
after global routing, 511 drive a register file pin directly.

Trial t23: global routing without the stage's repair
----------------------------------------------------

The ECO after global routing repeats the stage's repairs with its own
margins, so the stage's repair was left out (``SKIP_INCREMENTAL_REPAIR``)
in a trial on run r23's tree database, on four threads beside the run.

.. list-table::
   :header-rows: 1

   * - Figure at the ECO's start
     - r23 (stage repaired)
     - t23 (stage not repaired)
   * - Global routing stage
     - 98 min 29 s (ten threads)
     - 51 min 21 s (four threads), no overflow
   * - Worst setup, TNS
     - -2.22 ps, -2.76 ns
     - -62.05 ps, -17.46 ns
   * - Worst hold
     - +2.21 ps
     - -36.35 ps
   * - Slew repair, first and second pass
     - 25 and 4 violations, 62 buffers
     - 42 and 6 violations, 96 buffers
   * - Setup endpoints after the fanout split
     - 618, worst -133.7 ps
     - 2,035, worst -187.8 ps
   * - Hold endpoints after the setup repair
     - 23 (23 hold buffers)
     - 1,811 (2,038 hold buffers; the table again stays at
       ``wdata_in[15]`` while endpoints under the margin are repaired)
   * - Incremental route of the changes
     - routed, overflow 563; then setup -0.06 ps, hold -7.64 ps
       (830 cells changed, 74 threshold swaps)
     - stopped with GRT-0183 on
       ``clknet_0_u_ahb_regs.g_line_copy[1].line_channel_clk``

Left without the stage's repair, the ECO has to make the whole repair
itself, and so took the stage's time over, with as many hold buffers. Its
incremental route then stopped with the router's heap underflow on a long
clock net, which keeps the tree's non-default rule (nets under 60 um lose
it ahead of global routing). The trial gives no shorter chain, and the
stage's repair stays.

Routed ECO and sign-off
-----------------------

The routed ECO (``make eco``, variant ``base_eco``, about 33 minutes) read
setup -4.45 ps and hold -2.86 ps in its merged session with the routed
parasitics, and made 12 threshold swaps for setup and 5 for hold; the
shift session made none (hold +1.08 ps); the ``rate_a`` session swapped
the drivers of two loads over 95% of the slew limit (to 303.9 ps and
307.7 ps); the ``rate_b`` session made none. No wire changed.

``signoff run`` took 2 h 5 min on ten jobs (``routing`` ended at 7,479 s),
with the own checks on the other five cores:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2312 s
   PASS  electrical   19 of 19 items passed, 2280 s
   PASS  clocks       33 of 33 items passed, 5862 s
   PASS  drc          3 of 3 items passed, 3237 s
   PASS  lvs          7 of 7 items passed, 1761 s
   PASS  routing      5 of 5 items passed, 7479 s
   PASS  ir           2 of 2 items passed, 6090 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jabiru_gmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (``report.json``), against run r20
   :header-rows: 1

   * - Figure
     - r20
     - r23
   * - Worst setup, ``rate_a`` at SS
     - +3.0 ps
     - +2.3 ps
   * - Worst setup, ``rate_b`` at SS
     - +27.2 ps
     - +27.0 ps
   * - Worst hold (FF, both rates and scan shift)
     - +1.5 ps
     - +1.1 ps
   * - Slew
     - 1 pin 0.3 ps over at FF
     - pass
   * - Clock slew
     - 60.086 ps on 2 pins
     - pass, 48.9 ps
   * - Routing rules
     - one M3 corner spacing marker
     - pass
   * - Static IR drop
     - 1.36%
     - 1.36% (9.53 mV)
   * - Power on the workload
     - 165.8 mW
     - 165.8 mW
   * - Cells placed
     - 161,756
     - 161,899

Own checks on the same database: ``make check-scan`` 18 passed (16 chains,
26,796 scan flops), ``make check-xprop`` 12 of 12, shift exceptions pass,
``make check-switch`` shortest phase 451.0 ps at SS and 462.7 ps at FF
against 423.4 ps (32 seeds each), and all 13 views built and opened.
``make check-targets``:

.. code-block:: text

   FIGURE hold_buffers 16926 of 161899 cells (10.5%), 347892 instances in all
   FAIL insertion_rate_a_LCLK_A 469 ps above 350 ps at u_cm_cn.rx_live[9]$_DFF_P_/CLK
   FAIL skew_rate_a_LCLK_A 88 ps over 22040 registers, earliest u_ingress_r1_c0.u_macro/rclk, latest u_cm_cn.rx_live[9]$_DFF_P_/CLK (above 80 ps)
   FAIL skew_rate_a_SCLK 135 ps over 4879 registers, earliest u_tx_ingress.word_count[100]$_DFF_P_/CLK, latest u_egress_r1_c2.u_macro/rclk (above 80 ps)
   FAIL skew_rate_a_HCLK 123 ps over 1722 registers, earliest u_ahb_regs.u_client_status_sync.sync_stage[0][43]$_DFF_P_/CLK, latest u_rx_count.u_macro/rclk (above 80 ps)
   FAIL insertion_rate_b_LCLK_B 468 ps above 350 ps at u_cm_cn.rx_live[9]$_DFF_P_/CLK
   FAIL skew_scan_shift_TCLK_client 157 ps over 4879 registers, earliest u_rx_egress.buffer_word[350]$_DFF_P_/CLK, latest u_egress_r1_c2.u_macro/rclk (above 80 ps)
   PASS slvt_share 11.3%
   PASS ir_drop_share 1.36%

The latest SCLK and HCLK pins are register file read clocks, which trial
t24 (*Register file clock feeds*) addresses at the tree stage.

What was not run
----------------

The release run and ``signoff run --release`` were not run: the clock tree
row is open, and the release allows nothing open.
