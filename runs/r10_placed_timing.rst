Placed timing after the RTL fixes
=================================

Run r10 (flow variant ``int2``, commit ``a00a0c1``) places the RTL after the
timing fixes that run r08's failing list called for, and after the bench fix
of ``cm_cn``'s owed count.

Changes and the report lines behind them
----------------------------------------

.. list-table::
   :header-rows: 1

   * - r08 line
     - Change
   * - ``-218.3 u_tx_sched.look_live`` (from ``ln_tx_req``)
     - the calendar lookahead steps from the registered strobe, so the port
       reaches only flops
   * - ``-189.5 u_cm_cn.cn``, ``-166.8 u_cm_cn.owed``
     - a registered table read ahead of the scan sums, a split announce
       stage, and the count pass in step with the scan
   * - ``-132.9 u_jc_io.check_count``
     - the count select is an AND-OR, and each CRC bit one XOR tree
   * - ``-120.2 u_tx_ingress.cl_in_space``
     - the flag is room now unless this word takes the last free word
   * - ``-119.1 u_rx_extract.m_compact``
     - the last shift level of the compaction moves to the next stage
   * - ``-104.5 u_rx_extract.rx_overflow_evt``
     - the overflow is registered per block and decoded to channels a cycle
       later
   * - ``-99.1 u_tx_pack.fifo_raddr``
     - the region base and mask are looked up a cycle ahead
   * - ``-87.9 u_tx_sched.g_marks``, ``-72.6 s3_count``, ``-69.4 e5_rem``
     - one-hot AND-OR choices in the lane marks, the loop's wraps registered
       out of the loop, the engine's last quotient bits side by side

The bench also found a fault that is fixed here: ``cm_cn`` never corrected its
owed byte count after a period that ended early or late, so a later drain
announced the wrong number of bytes (``test=calendar``: ``DRAINED reads
007fffff waiting for 00800000``, 116 bytes left in channel 23).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - cells after synthesis
     - 138,062
     - 139,431
   * - rate_a LCLK_A WNS
     - -218.3 ps
     - -34.5 ps (``u_tx_sched.s2_step``)
   * - rate_a SCLK WNS
     - -120.2 ps
     - -84.2 ps (``u_rx_egress.b_word``)
   * - rate_a TNS
     - -224.9 ns
     - -2.96 ns
   * - rate_b LCLK_B WNS
     - not read
     - +315.9 ps
   * - utilization of the L core
     - not read
     - 51.4%
   * - SLVT share
     - not read
     - 8.3%

LCLK_A is now inside the placement aim of about 5% of the period. SCLK is not:
its failing registers are all in the egress reader's stage B::

   -84.2     7 u_rx_egress.b_word
   -61.1     1 u_rx_egress.b_final
   -56.0    16 u_rx_egress.m_addr_high

The worst path starts at the one-hot grant register (fanout 11, 194 ps to its
output) and goes through about 14 levels into the word select.

The early sign-off run and ``scripts/check_floorplan.tcl`` (8 of 8) pass on
this database. The function checks at the same commit: bench 18 of 18,
coverage 99.7% of lines and 98.9% of branches, mutants 26 of 30 and 18 of 20
in control logic. Six mutants survive::

   gmp_sched.sv:323  u_rx_sched.look_sel[19] inverted in the q read
   jc_io.sv:109      reset value of ln_tx_jc_crc bit 1
   clock_gate.sv:9   clock of u_tx_sched.g_accum[4] inverted
   sync_cell.sv:20   u_ahb_regs.u_sweep_sync one stage short
   tx_ingress.sv:270 count_restart stuck at 1 (control)
   cm_cn.sv:715      b3_valid stuck at 1 in channel 15's count write (control)

Not run on this RTL: the clock tree and routing stages, gate-level simulation,
the crossings check, the scan shift and four-state simulations.

The bench was extended afterwards (commit ``15f4777``) to answer them. Three
now fail with the mutant on, each checked against the mutant's own netlist:
the regions run puts the 25-slot channel on channel 19, so its P / 16 of 225
has bit 7 set (``channel 19: egress byte 15 is 00, demapped 54``); every run
checks that the JC fields are zero while ``ln_tx_jc_valid`` is low, which the
interface now states (``idle JC outputs not zero: channel 0, Cm 0, CRC 02``);
and the calendar run adds an idle transmit-only channel 15 whose Cn must sit
on its lower clamp while channel 23's count is written (``Cn 76920, expected
Cm 0 Cn 76770``). The other three change nothing at the ports: the inverted
clock of one accumulator gate writes the same stage 4 data half a cycle early,
which the stage 4 bypass covers; the one-stage sweep synchroniser only moves
the bounded table-read wait; and ``count_restart`` set during a clear reads as
the same zero count that the clear writes.

The function checks at ``15f4777`` (rx_egress change and the new bench
checks): bench 18 of 18, coverage 99.7% of lines and 98.9% of branches,
mutants 28 of 30 and 18 of 20 in control logic. That draw has four survivors:
the three above that change nothing at the ports, and ``rx_extract.sv:976``,
``u_rx_extract.pub_slot[13]`` stuck at 1, where an idle publish slot sends a
write pointer that was already sent. No test answers that one yet.
