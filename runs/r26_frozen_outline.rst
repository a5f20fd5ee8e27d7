Frozen outline and slew split, run r26
======================================

Run r25's sign-off failed three checks: goals (die area), electrical (slew
at FF on one net) and crossings (``scan_en``). This record gives the cause
of each, the fix, and how far run r26 of the same RTL got with the fixes.

Die area
--------

The goal holds the outline of RTL freeze, at most 66,800 um2 for the L's
box. Run r25's die was 259.2 x 259.2 um (67,184.6 um2), against 257.472 x
259.2 um (66,736.7 um2) for run r23. The floorplan script sized the
outline again from each synthesized netlist, and the mended RTL needs
27,561 um2 of cells, scan swap, hold allowance and macros, which at 52%
no longer fits the frozen box (52,650 um2 of core), so the script took
one more site column::

    Floorplan sizing
      cells             20141.4 um2
      scan swap          1964.7 um2 (26951 flops)
      hold allowance      552.2 um2 (1515 macro inputs)
      macros             4902.9 um2
      L core            52650.4 um2 at 52.3%
      sized at 52%     259.200 x 259.200 um
      die             257.472 x 259.200 um, notch corner at (153.792, 142.560)

The script now keeps the frozen outline (``FLOORPLAN_DIE_SIZE`` in
``flow/floorplan.mk``), prints what it would have sized, and stops if the
starting utilization is more than 2 points from 52%. The lines above are
from run r26's floorplan.

Slew at FF
----------

The 14 loads over the limit were all on ``net18808``: 85 loads in a box of
17 by 23 um driven by a BUFx10 at one corner of it. A probe read every net
of 24 loads or more on r25's database twice at FF, in the estimate of the
globally routed database after the ECO and routed with the flow's SPEF
(the routed figure of ``net18808``'s worst load equals sign-off's, 327.0
ps):

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Box (um)
     - Estimate (ps)
     - Routed (ps)
   * - ``net18808``
     - 85
     - 17.4 x 23.2
     - 237.7
     - 327.0
   * - ``net22726``
     - 24
     - 7.0 x 4.3
     - 207.0
     - 298.0
   * - ``net22109``
     - 99
     - 14.7 x 8.6
     - 197.8
     - 262.1
   * - ``net19009``
     - 76
     - 18.4 x 12.2
     - 237.4
     - 261.0
   * - ``net24478``
     - 50
     - 32.5 x 16.5
     - 174.9
     - 256.1

The routed slew came to up to 1.68 times the estimate, and none of these nets read at
or under 200 ps in the estimate came to more than 262 ps routed. A slew
margin for ``repair_design`` would take every net over 200 ps in either
corner. A first trial of the split with the bound over both corners
picked 100 nets, most of them driven by logic and read at SS, and was
stopped in the setup repair that followed, as too wide a change. So
the ECO after global routing now splits only nets of more than 16 loads
whose worst load reads over 200 ps at FF (``slew_halves`` in
``flow/eco_procs.tcl``), in halves as the fanout split does. On r25's
database before the ECO (trial tG, ``flow/grt_eco.tcl`` of this commit) it
split 15 nets, ``net18808`` among them, and the session ended as r25's
did::

    ECO: 15 nets of more than 16 loads over 200 ps at fast split in two
    ECO: 8 nets of more than 100 loads split in two
    [INFO GRT-0009] rerouting 475 nets.
    ECO at global route, after:
    worst slack max 6.45
    worst slack min -14.08

Run r25's session (trial tB) had read setup +7.38 ps and hold -14.01 ps at
this point, before the scan shift session repaired hold.

Crossings
---------

Sign-off holds ``scan_en`` at 0 for the inserted chains (``[[inserted]]``
in the configuration), so in the two rate modes it reaches nothing, and
scan shift is not searched. The static entry named it, and a name that
matches nothing fails. It was taken out of the entry. ``signoff run
--only crossings`` on r25's routed ECO database then passed 21 of 21 in
330 s.

Run r25's checks after sign-off
-------------------------------

The hand-off views of r25's routed ECO database and their check passed
(GDS, LEF, netlists, SPEF, the three modes' constraints timed on the
netlist, five Liberty views). The targets check failed, as on every run
since r16, on the clock trees (``clock_tree`` in ``signoff/pending``),
and now also on the IR drop share that the specification gives the
block::

    FAIL insertion_rate_a_LCLK_A 496 ps above 350 ps at u_tx_sched.s3_double$_SDFF_PP0_/CLK
    FAIL skew_rate_a_LCLK_A 116 ps over 22164 registers
    FAIL skew_rate_a_SCLK 135 ps over 4904 registers
    FAIL skew_rate_a_HCLK 109 ps over 1728 registers
    FAIL ir_drop_share 1.62% above the block share of 1.5% (limit 3%)

Sign-off's IR check passed against the 3% limit: VSS 1.62% (11.3 mV at
``macro_clkbuf_21``, x = 121.4 um, y = 66.4 um) and VDD 1.49%. Run r23
read 1.36%. The power grid is the same, and the cause of the rise was
not read.

Run r26
-------

Run r26 is ``make grt`` and then ``make eco`` at 10 threads on this
commit's flow, from the floorplan (synthesis was unchanged and kept). The
floorplan check passed on its placed database (257.5 x 259.2 um, 51.7%
of the L core, macros, keep-outs, pins, layers and 16 chains of 26,951
flops). The CI variant, placed with this flow without timing-driven or
routability-driven placement, passed the same check at 53.8%; its early
sign-off run was not run here. Run r26 then read worse than r25 at every
stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - r25
     - r26
   * - Placement (elapsed)
     - 77 min
     - 80 min
   * - Tree stage: setup before its repair, after it
     - -88.3, -1.68 ps
     - -194.9, -1.22 ps
   * - Tree stage: hold buffers, hold after them
     - 14,706, +5.43 ps
     - 11,400, -35.02 ps (``RSZ-0064``)
   * - Global routing: overflow
     - 0
     - 0
   * - Global routing: setup after its repair
     - -2.94 ps
     - -34.84 ps, 39 endpoints
   * - Global routing: elapsed
     - 83 min
     - 131 min (hold repair 103 min)
   * - ECO after global routing: clock slew at the reference pin
     - 34.8 ps
     - 64.0 ps
   * - ECO: clock slew copies
     - 87 buffers, 573 clock pins
     - 123 buffers, 946 clock pins
   * - ECO: nets split for slew, for fanout
     - 15, 8 (trial tG)
     - 19, 3
   * - ECO: incremental route
     - 469 nets, ended
     - 664 nets, stopped with GRT-0183

The tree stage's hold repair stayed at -34.8 ps on
``u_tx_count.u_macro/wdata_in[9]`` through one pass of its 10,079
endpoints. The global routing stage's hold repair stayed at -37.5 ps on
the scan input of ``u_ahb_regs.ch_base[159]`` for most of its pass over
3,581 endpoints and ended at +7.7 ps. The buffer count in its table fell
from 3,575 to 352 during the pass, so its closing total (61) is not the
number inserted. At the tree stage that scan input's clock arrives 84 ps
after its launching flop's (262 against 177 ps, FF, placement estimate).
The ECO after global routing started at setup -34.05 ps
(TNS -208.3 ps) and hold -3.86 ps, and its incremental route stopped::

    [INFO GRT-0009] rerouting 664 nets.
    [ERROR GRT-0183] Net clknet_0_u_ahb_regs.g_line_copy\[15\].line_channel_clk: heap underflow during 3D maze routing.

That net is the root net of a gated line-copy clock of the AHB
registers. The clock slew copies hang on the input net of the buffer they
copy, so copies of that tree's first-level buffers add loads to it, and
r26's trees gave 946 clock pins over the 48 ps bound against 573 on r25.
Why r26's trees have more slew than r25's on a placement in nearly the
same outline was not read.

Trial tH ran the same session on r26's database before the ECO, with the
tree's non-default rule taken off every clock net that feeds a copy (16
nets, all root nets of gated trees in ``u_ahb_regs`` and
``u_rx_extract``). The incremental route then ended, and so did the scan
shift session after it::

    [INFO GRT-0009] rerouting 664 nets.
    Total          6683129       2332507           34.90%             7 /  6 / 393
    ECO at global route, after:
    worst slack max -16.34
    worst slack min -9.83
    tns max -52.98
    ...
    [INFO RSZ-0032] Inserted 428 hold buffers.
    [INFO GRT-0009] rerouting 616 nets.
    worst slack min 10.00

``flow/grt_eco.tcl`` now takes the rule off those nets. The trial's two
databases were copied into the ``base`` variant (the logs there are the
trial's, which print the change as ``TRIAL:``), the ECO's stamps were
written by make's own input hash, and detailed routing started from them
at 21:50 UTC. Setup reads -16.34 ps in the estimate where r25 read
+7.38 ps, and r25 lost 47.6 ps from this estimate to the routed database,
so r26 is not expected to close setup by threshold swaps alone.

Not run
-------

Detailed routing of r26 was stopped by the end of the session in its
first pass (40% of the pass, 16,836 violations so far), so r26 has no
routed database, and the routed ECO and sign-off did not run on it. Two
more faults at the ports were then mended in the RTL (the egress's
final-word record after a client reset, and the period check across a
rate switch to a period of the same length), so the layout was started
again from synthesis as run r27, with r26's flow.
