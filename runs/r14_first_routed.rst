First routed database and whole sign-off run
============================================

Run r14 takes the global-routed database of run r13 (flow variant ``int4``,
RTL ``c62258b``, clock tree hook ``30116cc``, constraints of ``23d4f46``)
through detailed routing, fill, the final report and the GDS, and runs
``signoff`` on it whole. The stages after global routing were started by hand
with the flow's own targets (``do-5_2_route`` and on), because a ``make
route`` of ``int4`` at ``717e8a1`` rebuilds from synthesis: the rate
constraints changed in ``8d43e14``.

Router memory
-------------

Run r13 stopped twice in the first pass at 46 to 49 GB. This run tried three
more times on the same database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Allocator, threads, window
     - Memory in the first pass
     - End
   * - r13, first
     - glibc, 6, 7 gcells
     - 17.6 GB at 10%, 36.1 at 30%, 41.7 at 70%
     - stopped at 46.1 GB
   * - r13, second
     - glibc, 6, 7 gcells, swap on
     - 36.0 GB at 30%, 42.9 at 70%
     - stopped at 48.7 GB
   * - r14, first
     - jemalloc, 8, 7 gcells
     - peaks of 33, 39 and 46 GB, 5 to 7 GB between batches
     - stopped at 47.8 GB near 95%
   * - r14, second
     - jemalloc, 14, 5 gcells
     - peaks of 35 to 38 GB, 9 to 19 GB between batches
     - first pass done in 45 min (102,061 violations); stopped in the second
       pass, which would have taken about an hour
   * - r14, third
     - jemalloc, 14, 5 gcells, first pass only
     - as the second
     - see below

With jemalloc the router's memory fell back to 5 to 7 GB each time a batch of
windows ended. That confirmed the reading of run r13: each batch of 1,024
windows is held until it ends, and glibc kept the freed memory, so it piled
up from batch to batch. Held per batch, the last batch at 7 gcells still
needed 47.8 GB of the 48. A window of 5 gcells with its 2 um halo covers 27%
less than one of 7, and the first pass then peaked at 38 GB.

The second pass at 5 gcells (repair of violations only) took 7 minutes for
its first 10% of windows, so the sixteen passes of the schedule would not have
ended in reasonable time. The third attempt runs the first pass only
(``DETAILED_ROUTE_END_ITERATION=0``) and leaves its violations in the
database for the sign-off run to count.

Routing, fill and GDS
---------------------

The first pass at 5 gcells took 45 minutes on 14 threads and left 102,061
violations (77,031 in the pass, the rest from the connectivity check that
follows it). It routed 1,311,013 um of wire with 2,015,046 vias on 163,809
nets. The final report then stopped at the stock deletion of obstructions::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

A new hook (``flow/final_pre.tcl``, PRE_FINAL_REPORT_TCL) releases those
obstructions first, and the report, the parasitics and the GDS followed. The
flow's own drop analysis gave 1.50% on VDD and 1.65% on VSS.

Whole sign-off run
------------------

``signoff run signoff/jabiru_gmp.toml -D variant=int4 -j 8`` ran every check
on this database in all three modes at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants
     - pass (bench 18 of 18, coverage 99.7% and 98.9%)
   * - gatesim, equiv, rtl
     - pass on the final netlist (their only failed item was the pending row
       that said no routed database existed)
   * - placement, macros, grid, antenna, power, parasitics, corners
     - pass, same remark
   * - structure
     - ``ahb_hresp`` constant and ``ahb_htrans[0]``, ``ahb_hwdata[29]``,
       ``ahb_hwdata[30]`` unread, all by design; now listed under
       ``[[allow]]`` with their reasons
   * - crossings
     - 72 unlisted crossings per mode: ``u_cm_cn.tx_hold`` and
       ``u_cm_cn.tx_drained`` (24 bits each, status levels) and
       ``u_tx_ingress.wp`` (the top bit of each binary pointer, merged by
       synthesis with the equal Gray bit); now listed
   * - slack
     - rate A setup -51.5 ps at SS (``u_line_reset.sync_stage[2]`` to
       ``u_rx_extract.eg_wdata[359]``, 786 endpoints, -9.85 ns); hold -11.7 ps
       at FF in rate A and B (``u_tx_pack.fifo_raddr[6]`` to
       ``u_ingress_r0_c0`` raddr, 19 and 27 endpoints); scan shift hold
       -177.0 ps at SS (``u_ahb_regs.line_batch_taken`` into its
       synchroniser, 1,695 endpoints); rate B and scan shift setup met
   * - electrical
     - slew over the limit on 42 pins at SS, led by the register file clock
       buffers (``macro_clkbuf_11/A`` 400 ps against 320 ps); four scan ports
       without a port buffer (``scan_en``, ``scan_in[2]``, ``scan_in[3]``,
       ``scan_out[0]``)
   * - drc
     - 17 of 20 rule groups fail in the sampled windows, mostly M4 spacing and
       bends (M4.S.2 571, M4.AUX.3 422, M4.S.1 343)
   * - lvs
     - 4,488 shorts, the router's unrepaired violations; no open and every
       port on its net
   * - clocks
     - port register skew on LCLK_A 74.8 ps at SS against 47.1 ps (2 of 620
       port registers, ``u_tx_sched.pstart_sel1``); clock slew 81.8 ps at TT
       against 60 ps on 25 register clock pins
   * - ir
     - pass: VDD 1.36%, VSS 1.31% at TT with the workload's power, within
       the block's 1.5% share
   * - exceptions, sdc, constrained
     - pass in all three modes

Own checks on the routed netlist
--------------------------------

``make check-scan`` first stopped on the final netlist with a Python
``KeyError: 'Y'``: it follows the line clock through buffers to find a probe
flop, and the final netlist leaves out the pins of clock tree buffers whose
output has no net. The trace now skips such buffers. Then it flushed all 16
chains (26,796 scan flops, 1,891 line clock edges at the probe), 18 of 18
items. ``make check-xprop`` on the final netlist passed 12 of 12 control
outputs.

What this run did not do
------------------------

- The repair passes of detailed routing, so the routing, drc and lvs
  results describe a first-pass layout.
- The scripted ECO (``make eco``), so the slack, slew and hold figures are
  those of the flow's repair at global route.
- Hold repair in scan shift: the flow times rate A only, and its shift paths
  under ``TCLK`` were never repaired.
- ``make signoff`` as one command. Its stages ran one after another by hand,
  with the same targets.

``make check-targets`` on the routed database: utilization 56.1% of the L
(judged at the floorplan, where it is 51.4%), SLVT share 11.0%, LCLK skew
137 ps over 22,040 registers and insertion 510 ps (rate A) and 655 ps (rate
B) against 80 and 350 ps, SCLK skew 132 ps, HCLK skew 67 ps. Its IR share item
failed the first time, because the whole run had not yet written its report
(4 passed, 7 failed). Run again after the report was written, it read 1.36%
against the 1.5% share (5 passed, 6 failed: skew and insertion). The early
sign-off run on the placed database of r13 with the new configuration entries
passes (lock, placement, exceptions, sdc, constrained).
   * - routing
     - 38 of 41 items fail: 66,836 markers by the router's checker run afresh
       (cut shorts on V2 467, corner spacing on M2 to M5 and more)
   * - goals
     - pass (throughput and mapper latency from the bench)

The verdict line::

   SIGNOFF FAIL jabiru_gmp (not signed off): 7 passed; failed: gatesim, equiv,
   rtl, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
   constrained, exceptions; open: structure, crossings, routing, drc, lvs,
   slack, clocks, electrical, record

Every check in the "failed" list failed only on its pending row, which still
said that no routed database existed; their own items passed. The run took
about 90 minutes on 8 jobs. Power on the workload was 166.6 mW, and the report
counts 164,485 placed cells and 127,104 logic cells.
