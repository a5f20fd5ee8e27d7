Area rework and placement
=========================

The trial synthesis (r01, r02) gave four times the planned cell count, and
the flow took close to an hour to place it. Run r08 (flow variant ``int1``,
commit ``94d720e``) is the first synthesis and placement after the area work
on every unit.

Cause and fix
-------------

Most of the area was per-channel state with an enable and a synchronous
reset on every flop, because the kit has no flop with either: each such flop
took an AND-OR and a NAND beside it. The wide 24-to-1 read multiplexers of the
same tables came next. We moved each table entry behind its own clock gate
(``clock_gate``, enable = write of that entry or reset, test enable =
``scan_en``), so the entries of a table share one data bus with the reset
folded in once. Reads use registered one-hot selects. Beyond that, the RX
schedule takes P from the TX schedule instead of keeping its own copy, each
lane mark group keeps four starts instead of eight bounds, ``jc_io`` no longer
keeps an unused copy of the received Cm, status events cross to the AHB
domain as batches instead of one toggle synchroniser per event, and the egress
reader forms ``cl_out_tkeep`` at its output.

Figures of each unit alone (``scripts/module_cells.sh``, 24 channels, RVT,
with buffers), before and after:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
   * - ``gmp_sched`` (one copy, lane marks included)
     - 37,913
     - 23,538
   * - ``rx_extract``
     - 46,586
     - 36,973
   * - ``cm_cn``
     - 28,276
     - 16,357
   * - ``ahb_regs``
     - 16,533
     - 11,530
   * - ``rx_egress``
     - 17,590
     - 11,131
   * - ``tx_pack``
     - 13,591
     - 11,504
   * - ``tx_ingress``
     - 10,669
     - 8,958
   * - ``jc_io``
     - 6,117
     - 2,939

The whole design in the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (``9d7d727``)
     - r08 (``94d720e``)
   * - cells after synthesis
     - 218,484
     - 138,062
   * - logic cells (sign-off ``size``, buffers and ties aside)
     - 187,250
     - 124,710
   * - flops
     - 29,065
     - 28,214
   * - clock gates
     - 0
     - 443
   * - synthesized area
     - 30,923 um2
     - 24,015 um2
   * - die (L, 52% utilization)
     - 286.8 x 289.4 um
     - 255.7 x 254.9 um
   * - synthesis to detailed placement
     - about 65 min
     - 37 min
   * - rate_a LCLK_A WNS at placement
     - -249.9 ps
     - -218.3 ps
   * - rate_a SCLK WNS at placement
     - -222.0 ps
     - -120.2 ps
   * - rate_a TNS at placement
     - -686.7 ns
     - -224.9 ns

The sign-off ``size`` check now passes (124,710 logic cells against at most
150,000). The count is still 2.8 times the planned 50,000, because the flops
barely moved: 28,214 remain, and the clock gates only removed the logic in
front of them.

The new worst paths at placement are listed by register below (ideal clocks,
slow corner, OCV and uncertainty, before timing repair)::

   -218.3    48 u_tx_sched.look_live     from the ln_tx_req port
   -205.7    48 u_tx_sched.look_sel
   -189.5   624 u_cm_cn.cn
   -166.8   264 u_cm_cn.owed
   -132.9     4 u_jc_io.check_count
   -120.2     7 u_tx_ingress.cl_in_space  (SCLK)
   -119.1   224 u_rx_extract.m_compact
   -104.5    24 u_rx_extract.rx_overflow_evt
    -99.1    19 u_tx_pack.fifo_raddr

The scheduler's calendar lookahead now steps straight from the port strobe,
which arrives 40% of the period after the edge, and ``cm_cn`` fans its
arithmetic out to every channel entry. These registers are the next RTL
changes.

What was run: the bench after every unit's change and after the merge (18 of
18, figures unchanged), ``size``, and the flow to detailed placement. Not run
on this RTL yet: mutants, coverage, gate-level simulation, crossings, the scan
shift and four-state simulations.
