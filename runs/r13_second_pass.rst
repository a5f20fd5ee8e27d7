Second pass through the tree and global routing
===============================================

Run r13 (flow variant ``int4``, commit ``c62258b`` for the RTL and
``30116cc`` for the clock tree hook) places the RTL after the TX schedule's
stage 4 change and takes it through the clock tree, global routing with timing
repair, and the first pass of detailed routing.

Stage 4 of the schedule
-----------------------

Run r12's LCLK_A list was led by the TX schedule's stage 4
(``-75.5 u_tx_sched.blk_offset``, 312 offset table endpoints at -66.6 ps).
The bypass select (``s3_hit``) picked the offset first, and the subtract, the
add and the limit compare came after it, all inside the one-cycle offset loop.
We now form the room, the end and the short flag for each of the three offsets
that a word can see (either end written by stage 4 in the last cycle, or the
table's value), all from flops, and select afterwards. No register changed, so
``scripts/equiv_rtl.sh 6ca699f gmp_sched CHANNELS=24 LIMITED=1`` (and
``LIMITED=0``) proves the new stage equivalent to the old one (12,451 of
12,451 points). The same script fails on a copy with the short compare turned
into ``<=`` (2 unproven points, ``short_gold`` against ``short_gate``).

.. list-table::
   :header-rows: 1

   * - Figure, placement, ideal clocks
     - r12 (``3ca2b9a``)
     - r13 (``c62258b``)
   * - cells after synthesis
     - 140,517
     - 140,508
   * - rate_a LCLK_A WNS
     - -75.5 ps (``u_tx_sched.blk_offset``)
     - -48.1 ps (``u_rx_extract.eg_wdata``)
   * - rate_a SCLK WNS
     - +20.0 ps
     - +9.3 ps
   * - rate_a HCLK WNS
     - +423.8 ps
     - +490.7 ps
   * - rate_a TNS
     - -16.25 ns
     - -7.18 ns
   * - rate_b worst slack
     - +20.0 ps
     - +9.3 ps (SCLK, every clock met)
   * - utilization of the L, SLVT share
     - 51.7%, 7.8%
     - 51.4%, 8.4%

The stage 4 registers left the list. The new worst LCLK_A path is the line
reset's synchroniser fanning out through six placement buffers to the
synchronous reset of ``u_rx_extract.eg_wdata`` (-48.1 ps, 5.1% of the period),
which timing repair after the tree buffers away (worst LCLK_A after the tree
was -0.8 ps in the flow's own report).

Register file clock pins
------------------------

The first tree of this run, with the register file pins hung bare on the
nearest leaf, clocked them 120 to 210 ps after the registers that write them
(fast corner: ``u_rx_cmcn.u_macro/rclk`` at 500.3 ps against 288.7 ps at
``u_cm_cn.rx_cmcn_raddr``). The 50 ps input hold of the register files then
took 13,351 hold buffers, and hold still ended at -99.3 ps. The hook now gives
each pin a BUFx8 of its own beside the macro and feeds it from the tree net
whose arrival puts the pin about 40 ps ahead of the median leaf.

.. list-table::
   :header-rows: 1

   * - After the tree, flow's report
     - pins on leaves
     - own buffers
   * - setup after repair
     - -10.5 ps
     - -0.8 ps
   * - hold after repair
     - -99.3 ps
     - -45.7 ps
   * - hold buffers
     - 13,351
     - 12,558

Hold improved, but the buffer count hardly moved. The tap choice used the
M5 wire estimate of the tree stage, and ``scripts/check_clock_tree.tcl`` on
the global-routed database still names a register file pin as the latest of
each domain, so the lead is not reached with real wires.

Global routing
--------------

With clocks on M2 to M7 global routing finished with no overflow (M3 at
45.9%, M2 at 44.3%), 1,588,405 um of wire. Timing repair at global route took
67 minutes (1,839 setup endpoints at the start, 3,433 more hold buffers,
164,472 cells at the end). Slack with global-route parasitics and propagated
clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (``94d720e``)
     - r13
   * - rate_a setup
     - -198.3 ps
     - -41.5 ps (``u_rx_extract.g_tail``)
   * - rate_a SCLK setup
     - -113.2 ps
     - +13.7 ps
   * - rate_a hold
     - -57.3 ps
     - -2.8 ps (``u_ingress_r0_c0`` wdata)
   * - rate_a TNS
     - -396.5 ns
     - -0.72 ns
   * - rate_b setup
     - not run
     - -76.2 ps (``u_line_clock_mux.sync_stage_b[0]``)
   * - rate_b hold
     - not run
     - -12.9 ps (``u_rx_extract.data_pipe``)

The rate B miss is the clock switch's own synchroniser. The select leaves
``u_ahb_regs.ln_rate_b`` on the switched tree (604.6 ps of insertion at rate
B) and is caught half a cycle later on the falling edge of the raw
``lclk_b`` pin (138.5 ps), across 345 ps of wire and gates from the register
block to the switch. The switch synchronises the select because it may
arrive at any phase, and the clock switch bench switches at random times, so
this path is now bounded like a crossing (``set_max_delay
-ignore_clock_latency 941`` to the first stage of the running clock's
synchroniser, hold cut), with the reason in the rate A and rate B
constraints. Timed again on the same database with those constraints, rate B
setup is met (worst +13.7 ps, SCLK) and rate A is unchanged (-41.5 ps).

Clock trees (``scripts/check_clock_tree.tcl`` on the global-routed database):

.. list-table::
   :header-rows: 1

   * - Domain
     - Skew
     - Insertion
     - Status
   * - LCLK_A
     - 123.4 ps
     - 368.4 to 491.8 ps
     - fails 80 and 350 ps
   * - LCLK_B
     - 123.4 ps
     - 506.1 to 629.5 ps
     - fails 80 and 350 ps
   * - SCLK
     - 289.2 ps
     - 388.1 to 677.4 ps
     - fails 80 ps
   * - HCLK
     - 72.2 ps
     - 327.5 to 399.7 ps
     - passes
   * - TCLK (scan_shift)
     - 295.9 ps
     - 511.4 to 807.3 ps
     - fails 80 ps

Detailed routing
----------------

Detailed routing of this database again ran out of memory in its first
pass. On six threads it held 36.1 GB at 30%, 39.7 GB at 50%, 41.7 GB at 70%
and was stopped at 46.1 GB, 52 minutes in, before the machine ran out. The violation
count moved only at 30% and 60% (0, then 16,962, then 34,632), so the router
reports its regions' results in large batches, and the memory grows fastest
inside a batch (about 1.4 GB per percent up to 20%) and slowly after one
ends. We read this as each region's working data being held until its batch
ends, with the heap not shrinking afterwards. This was not confirmed in the
router's source.

A second attempt on the same database ran with 40 GB of swap enabled on the
cache disk, and with the machine otherwise idle it moved faster (50% in 24
minutes) along the same curve: 36.0 GB at 30%, 40.0 GB at 50%, 42.9 GB at
70%. The kernel never moved a page to swap, so the router's resident memory
reached 48.7 GB with 0.4 GB of the machine free, and the run was stopped
there, 52 minutes in. Swap on this machine does not help, so the next step
has to cut the router's own memory: fewer routing regions held at once (a
smaller die area per batch is not a setting of the router), fewer layers or
tracks in each region, or fewer cells and nets.

Function checks at ``c62258b``: bench 18 of 18, coverage 99.7% of lines and
98.9% of branches, mutants 28 of 30 and 18 of 20 in control logic (the same
four survivors as at ``3ca2b9a``), and gate-level simulation 11 of 12 items
(the twelfth needs the final netlist).

The survivor ``rx_extract.sv:1004``, ``pub_slot[13]`` stuck at 1, was
studied again. Bit 13 is ``pub_slot[0].active``. With it stuck, an idle
block 0 writes its channel's Gray pointer again, and that value always equals
the one already held, because an unused block has a count of 0 in
``gmp_sched`` and the pointer read in ``rx_extract`` already covers every
earlier word. A probe in a scratch copy counted 1,135 to 13,175 such writes
per bench run and none that changed ``rx_wp_gray``, and a bounded model check
of ``rx_extract`` alone (SymbiYosys, 24 channels to depth 20) holds the
property "an idle slot 0 carries the pointer already held" under the
assumption that an unused block has a count of 0, and fails at step 8
without it. k-induction did not close, so this is not a full proof. No test
can answer a mutant that changes nothing at the ports, so the survivor stays
listed with this reason, and the gate stays in the RTL. The early sign-off run on the placed
database passes lock, placement, sdc, constrained and exceptions in all three
modes, and the floorplan check passes 8 of 8 (L outline 257.5 x 259.2 um,
notch 0.403 W x 0.450 H, 51.4% of the L core, 16 chains of 26,796 scan
flops).

Not run: the crossings check and gate-level simulation of a final netlist
(both need a routed database), the whole sign-off run, scan shift and
four-state simulation of a routed netlist, and static IR drop.
