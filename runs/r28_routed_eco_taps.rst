Routed ECO with clock taps and a routing repair, run r28
=======================================================

Run r27's sign-off failed three checks (*Egress race, same-length switch
and register file taps, run r27*): routing and drc on one M3
corner-to-corner spacing marker, and clocks on the SCLK port register
skew. Run r28 tried to repair both on r27's routed database, in two new
sessions ahead of the routed ECO's threshold swaps (``make eco
ECO_ROUTE=1`` as committed now, flow variant ``base_eco``, from r27's
``base`` variant, whose stages did not run again). The router left no
violation, but the DRC deck found the written wires broken across the
die, so the sessions are off by default.

Causes read on r27
------------------

SCLK port skew (0.149 ns at SS against 0.0556 ns, 15 of 790 port
registers, all ``u_tx_ingress.overflow_evt[*]``): the clock path of
``overflow_evt[6]`` runs from ``clkbuf_5_10__f_s_clk_regs`` at
(120.3, 51.8) um to ``clkbuf_leaf_303_s_clk_regs`` at (51.7, 51.6) um.
That wire took 96 ps, with 290 ps of slew at the leaf buffer's input, and
the register's clock arrived at 547 ps where the port registers' mean is
364 ps. Five leaf buffers (303, 305, 306, 307, 310) hang on that far
branch; the feeder ``clkbuf_5_9__f_s_clk_regs`` stands 2 to 7 um from
them. The tree has ten more leaf buffers more than 40 um from their
feeder with another feeder within 10 um; they clock no port register
outside the limit.

The late clock had also made the hold checks of the client input ports
to ``overflow_evt[*]`` hard to meet: the path from ``cl_in_tvalid`` to
``overflow_evt[15]/D`` carried nine hold buffers, and its setup slack in
``rate_a`` at SS was 20.9 ps. Moving the leaf alone would have taken
about 127 ps of clock from it.

Corner spacing: the marker lies between ``_062782_`` (a two-pin net
between ``_200840_`` and ``_200842_``) and the scan enable net
``net25028``.

Sessions
--------

``flow/eco_retap.tcl`` (timing, merged constraints, r27's extracted
parasitics) moved the five leaf buffers of ``clknet_5_10__leaf_s_clk_regs``
to ``clknet_5_9__leaf_s_clk_regs``, estimated the clock each move takes
(126 to 130 ps at SS, 103 to 106 ps at FF), and removed 30 hold buffers
from the chains right in front of the moved registers' data pins where the
setup slack needed them back, keeping the estimated hold slack at FF at
least 8 ps. 60 fillers went into the freed sites. It wrote 23 nets without
wires (12 after the removals). One data pin stayed short in the estimate,
``overflow_evt[15]/D`` at -16.6 ps against the database before the
threshold swaps, where the chain ends after five buffers.

``flow/eco_route.tcl`` (detailed router, jemalloc, 8 threads) removed the
wires of ``_062782_`` and routed the 12 nets in the flow's windows of
5 gcells: one incremental pass (ripup mode 3), which routes only nets
without wires, then repair passes. The violations went 80, 3, 3, 4, 0;
pin access took 15 min, the incremental pass 46 min, the session 71 min
in all, with a peak of 44.9 GB. Extraction as in the final report gave
the swap sessions their parasitics. Two earlier tries with the router's
own pass sequence (windows of 7 gcells) were stopped by the kernel at
20% of the first pass, at 47 and 49 GB, without jemalloc and with it.

Timing sessions after it (threshold swaps only; every one of the 164,798
routed nets kept its wires):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup before / after (ps)
     - Hold before / after (ps)
     - Swaps
   * - merged constraints
     - -10.21 / +4.27
     - -34.39 / -25.85
     - 24
   * - scan shift, FF
     - +2,436 after
     - -25.85 / -25.85
     - 0
   * - ``rate_a``
     - +4.27
     - -25.85 / -25.85
     - 3
   * - ``rate_b``
     - +4.27
     - -25.85 / -25.85
     - 0

Two scan paths miss hold in every mode, and no threshold variant mends
them:

- ``u_ahb_regs.client_pending[12]`` (clocked by moved leaf 306) to
  ``u_tx_ingress.cl_in_space[3]/SI`` (leaf 308, still on the far branch
  of ``clknet_5_11__leaf_s_clk_regs``, 73 um from its feeder): -25.85 ps;
- a like path to ``u_tx_ingress.overflow_evt[3]/SI``: -14.08 ps.

Cause: the launching registers now get their clock about 104 ps earlier
at FF, while leaf 308 is still late. The taps session estimated the hold
of the moved registers' data pins only, not of the paths that start at
them. Leaf buffers 308, 309 and 278 of ``clknet_5_11__leaf_s_clk_regs``
stand 2 to 9 um from the ``clknet_5_9`` feeder; moving them as well, with
the same removal of hold buffers in front of their data pins, and a
launch-side hold estimate in the taps session, is the next run.

Layout rule check of r28
------------------------

``signoff run --only clocks,drc`` with its own output folder, on r28's
database (the run is no sign-off). drc fails, 2 of 9 items::

    fail gds/wires: 53 wires, vias or pins of the database are missing from the GDS: on M2 at 193.794 10.305 um, ...
    fail rule/V1.M2.EN.2: 53245 of 'enclosure of V1 by M2 on one side : 5nm' at (137.10, 17.70) ...
    fail rule/M3.S.6: 4259 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (136.90, 12.86) ...
    fail rule/M2.S.6: 1105 ..., rule/V1.S.3: 73 ..., rule/M4.S.2: 4 ..., rule/M2.S.2: 3 ...

r27's database had one M3.S.6 marker in the same 136 windows. The
markers lie across the die, far from the 12 routed nets (the first at
(137.1, 17.7) um), and the GDS writer joined 89 M2 paths of the final
DEF "because of short-edged begin or end segments" (r27: none). The
router's totals barely moved (1,335,524 um of wire and 1,945,594 vias
against r27's 1,335,604 um and 1,945,853), so the wires were not routed
anew: the detailed router read every net's wires into its own model and
wrote them all back at the end, and the written wires differ from the
ones read at their ends. Which part of the read and write loses the M2
ends was not looked into further.

The routing sessions are therefore off by default (``ECO_ROUTE=1`` turns
them on), and ``make eco`` is the threshold swaps alone, as in r27,
whose database lost only to the corner spacing marker and the port skew.
A routing session that keeps the unchanged nets' own wires (writing back
only the routed nets, or copying the others' wires from the database it
read) is the next step for both repairs.

The clocks check of this folder had not ended when the session landed.

Taps with the second far branch (probe)
---------------------------------------

The taps session was then given the far leaf buffers of
``clknet_5_11__leaf_s_clk_regs`` as well, and an estimate of the hold of
the paths that start at the moved registers (less the clock that the
move takes from the launch at FF, plus what it takes from the capture
where that register moves too); the session fails if one is under 8 ps.
Run alone on r27's database, it moved 10 leaf buffers (308, 309 and 278
to the ``clknet_5_9`` feeder 38 to 44 ps earlier at FF, 194 and 195 to
the ``clknet_5_27`` feeder 62 ps earlier), removed 33 hold buffers, and
found no path from a moved register short of hold in its estimate;
``overflow_evt[15]/D`` stays at -16.6 ps in the estimate before the
swaps. Nothing was routed from it.

Not done
--------

- Whole sign-off was not run on r28's database: its drc fails, and the
  two hold misses would fail slack.
- The taps session's estimates are not compared with the routed figures
  register by register.
