Region limit selected ahead
===========================

Run r12 (flow variant ``int4``, commit ``3ca2b9a``) places the RTL after the
region limit change that run r11's LCLK_A list called for
(``-59.0 u_rx_extract.p_limit``): the read pointer and region size of each
block's channel are now selected a cycle ahead from the RX schedule's next
block channels and registered, so only the add is left.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
     - r12
   * - cells after synthesis
     - 139,431
     - 138,825
     - 140,517
   * - rate_a LCLK_A WNS
     - -34.5 ps
     - -59.0 ps
     - -75.5 ps (``u_tx_sched.blk_offset``)
   * - rate_a SCLK WNS
     - -84.2 ps
     - -1.7 ps
     - +20.0 ps
   * - rate_a TNS
     - -2.96 ns
     - -0.92 ns
     - -16.25 ns
   * - rate_b worst slack
     - -84.2 ps (SCLK)
     - -1.7 ps (SCLK)
     - +20.0 ps (every clock met)
   * - utilization of the L core
     - 51.4%
     - 51.1%
     - 51.7%
   * - SLVT share
     - 8.3%
     - 8.5%
     - 7.8%

The region limit left the list, and SCLK and rate B now meet timing at
placement. LCLK_A did not improve: the worst registers are now the stage 4
offset logic of the TX schedule, which was at -24.7 ps in r10 and is not
changed since::

   -75.5    11 u_tx_sched.blk_offset
   -66.6   312 u_tx_sched.g_offset_table
   -55.4    10 u_tx_sched.blk_bytes
   -44.7    17 u_tx_sched.s4_end
   -16.9    59 u_rx_extract.g_tail

The path starts at the stage 3 bypass hit (``s3_hit``), picks the offset,
adds the span, clamps it against the written-stream limit and fans the result
out to all 24 offset entries. Across r10 to r12 the worst LCLK_A register
moved between three places (``s2_step``, ``p_limit``, ``blk_offset``) by 20 to
40 ps with each new placement, so each of them sits close to the aim and the
next fix must take more than one of them below it. For stage 4 that means
registering the clamped end once before its fanout to the table, with the
bypass taken from that register; it was left open because ``cm_cn`` reads the
offsets for fill and drain and the extra cycle has to be checked there.

The early sign-off run (lock, placement, sdc, constrained and exceptions in
all three modes), the floorplan check (8 of 8, 16 chains of 26,796 scan
flops) and the target script (utilization 51.7%, SLVT 7.8%) pass on this
database. The function
checks at this commit: bench 18 of 18, coverage 99.7% of lines and 98.9% of
branches, mutants 28 of 30 and 18 of 20 in control logic.
