Egress reader stage B
=====================

Run r11 (flow variant ``int3``, commit ``32ae4c0``) places the RTL after the
egress reader change that run r10's SCLK list called for
(``-84.2 u_rx_egress.b_word``). The arbiter now starts at eligibility flops of
its own instead of the one-hot grant register, the word, channel and final
flag are selected by the search result without the credit check, and the
grant is held twice so that the address selects have their own copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - cells after synthesis
     - 139,431
     - 138,825
   * - rate_a LCLK_A WNS
     - -34.5 ps
     - -59.0 ps (``u_rx_extract.p_limit``)
   * - rate_a SCLK WNS
     - -84.2 ps
     - -1.7 ps (``u_tx_ingress.cl_in_space``)
   * - rate_a TNS
     - -2.96 ns
     - -0.92 ns
   * - rate_b LCLK_B WNS
     - +315.9 ps
     - +325.3 ps
   * - utilization of the L core
     - 51.4%
     - 51.1%
   * - SLVT share
     - 8.3%
     - 8.5%

SCLK is now inside its aim. LCLK_A moved the other way by 24 ps with no change
to the line logic: the worst path is again the RX region limit, 10 endpoints
of ``u_rx_extract.p_limit`` at -59.0 to -5.5 ps, which was at -5.5 ps in
r10. It runs from ``u_rx_sched.blk_chan`` through the 24-way select of the
decoded read pointers and a ripple add of 14 levels::

   -59.0    10 u_rx_extract.p_limit
   -26.3    10 u_tx_sched.s2_step
   -24.6    14 u_tx_sched.s2_step_less_q
   -21.8     1 u_rx_extract.c_slot

The early sign-off run (lock, placement, sdc, constrained and exceptions in
all three modes) and ``scripts/check_floorplan.tcl`` (8 of 8: outline 257.5 x
259.2 um, 16 chains of 26,774 scan flops) pass on this database.
