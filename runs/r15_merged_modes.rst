Merged modes in the flow, shift domain clocks and the switch synchronisers
==========================================================================

Run r15 (flow variant ``int6``) rebuilds the frozen RTL (``c62258b``) from
synthesis with the fixes that the r14 records pointed to, and is judged at
global routing. It did not reach detailed routing: the setup repair after
global routing had worked through 180 iterations on 1,018 endpoints, without
moving the worst (``scan_out[5]``, -203 ps), when this record was written,
most of the time in incremental global routing
(``grt::GlobalRouter::updateDirtyRoutes`` under ``repairSetup``). The tree
stage ran with ``flow/cts_post.tcl`` as committed in ``2775fd0`` except for one
comment.

What changed and why
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - r14 record
     - Cause found
     - Change
   * - One flow for three modes
     - shift hold -177.0 ps at SS on 1,695 endpoints; rate B insertion
       655 ps against 510 ps from ``lclk_a``
     - the flow read rate A only; the tree builder put seven delay buffers
       (``delaybuf_42_LCLK_B`` to ``delaybuf_48_LCLK_B``, 145 ps) on
       ``lclk_b`` ahead of the switch
     - merged flow constraints (``constraints/jabiru_gmp_flow.sdc``) with
       ``TCLK``, both line clocks through the switch and exclusive groups
   * - Shift hold
     - 1,694 of the 1,695 endpoints are D inputs of registers fed from
       another domain
     - under one ``TCLK`` the crossings became same-clock paths, timed
       across two domains' trees
     - a generated clock below each test clock mux in ``scan_shift``;
       ``make check-shift-exceptions`` proves no chain link crosses domains
   * - Line clock switch
     - runt high phase of 71.8 ps at SS on every switch (``make
       check-switch`` on the r14 netlist)
     - latency balancing put 15 delay buffers ahead of the ``lclk_a``
       synchroniser clock mux
     - ``flow/route_pre.tcl`` feeds each synchroniser clock mux from the
       AO222's own input net
   * - Electrical
     - 400 ps input slew at ``macro_clkbuf_11/A``; four scan ports without a
       buffer
     - register file clock buffers took taps up to 267 um away; the scan
       ports had no load when ``buffer_ports`` ran
     - taps within 40 um; a buffer on every scan port after stitching;
       10% slew and capacitance margin in ``repair_design``
   * - Routing
     - 80% of the first pass's 49,863 reported markers on M2 and M3, spread
       over the whole standard cell area; M5 to M7 at 3% to 21% use
     - the global router's flat 0.25 adjustment gave the lower layers more
       capacity than the detailed router found
     - adjustments 0.5, 0.4, 0.3 and 0.2 on M2, M3, M4 and M5 to M7

Tool lines met on the way
-------------------------

Four attempts stopped before the tree stage finished. They are recorded
because each changed a script.

- The first plain-flop hold cut selected ``DFFHQN*`` cells. The flow reads
  its constraints before scan insertion, when every flop is plain, so the
  cut named 28,612 registers, and reading the constraints again after the
  tree spent more than ten minutes in ``Tag::to_string`` sorting that list.
  The domain clocks replaced the cut, and the placed database's constraint
  file was edited to the new ``-from TCLK -to TCLK`` hold cut by hand. Placement
  was not repeated: it repairs no hold.
- Reading the merged constraints again in the tree hook, whole or only their
  common part, was followed each time by::

     Signal 11 received
     4# sta::ConcreteParasitics::deleteParasitics()
     6# est::EstimateParasitics::estimateWireParasitics(sta::SpefWriter*)

  Read in the global routing hook instead, before any parasitics existed,
  they were followed by the same signal in ``repair_design`` after global
  routing (55,000 nets into its pass). The tree hook now sets propagated
  clocks only and repairs setup only, and a session of its own
  (``flow/cts_budgets.tcl``) reads the common constraints after the tree and
  writes ``4_cts.sdc`` again with 2,666 port delays referenced to the tree's
  mean arrival. Later stages only load that file. Hold is repaired after
  global routing. For this run the budget session was run on the existing
  tree database and the tree stage's stamp was renewed by hand, so the tree
  was not built again.
- The first global routing attempt stopped in the router's design reader::

     [ERROR DRT-0106] Component pin _133783_/A not found.

  The database was sound (the pin exists), the same hook on a copy read the
  design four times without error, and the second attempt passed. The cause
  is not known.

Tree stage
----------

``make check-targets`` on ``4_cts.odb`` (placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 tree stage
     - r15 tree stage
   * - Insertion from ``lclk_a``
     - 522 ps
     - 505 ps
   * - Insertion from ``lclk_b``
     - 668 ps
     - 505 ps
   * - LCLK skew
     - 128 ps
     - 123 ps
   * - SCLK skew
     - 303 ps
     - 165 ps
   * - HCLK skew
     - 77 ps
     - 106 ps (latest pin a register file clock)
   * - Hold buffers
     - 12,558
     - 0 (hold is repaired after global routing in r15)

The two line clocks now give the same insertion, so the 145 ps gap is closed.
The 350 ps target is still missed by the tree itself. HCLK skew grew because
the register file clock pins of ``u_rx_count`` and ``u_tx_cmcn`` now take a
near tap, which arrives later than the distant one that r14 chose.

Global routing
--------------

Global routing (before repair) with the new layer adjustments, against r13's
global routing of the same RTL:

.. list-table::
   :header-rows: 1

   * - Layer
     - r13 demand (usage)
     - r15 demand (usage)
   * - M2
     - 542,731 (44.3%)
     - 400,538 (49.3%)
   * - M3
     - 791,076 (45.9%)
     - 668,026 (50.6%)
   * - M4
     - 432,354 (32.7%)
     - 464,609 (39.3%)
   * - M5
     - 249,988 (18.9%)
     - 325,813 (24.5%)
   * - M6
     - 187,422 (21.1%)
     - 272,092 (27.0%)
   * - M7
     - 25,875 (2.9%)
     - 66,145 (6.5%)
   * - Wire
     - 1,588,405 um
     - 1,562,590 um
   * - Overflow
     - 0
     - 0

M2 carries 26% less and M3 16% less, and the wire is 1.6% shorter. The
usage percentages rise because the lower layers now offer the global router
less capacity. Whether the detailed router's first pass leaves fewer
violations is not known until r15 is routed.

The first setup repair after global routing found 1,018 endpoints with the
worst at ``scan_out[5]`` (-203 ps): the scan outputs are budgeted at half the
functional period against the clock of the last flop of their chain, and the
chains end far from their ports.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis
     - 5 min 25 s
     - 1.1 GB
   * - Floorplan
     - 2 min 17 s
     - 1.7 GB
   * - Global placement (timing driven, merged constraints)
     - 35 min 18 s
     - 2.8 GB
   * - Resize and detailed placement
     - 3 min 38 s
     - 2.1 GB
   * - Clock tree with setup repair
     - 15 min 26 s
     - 4.8 GB

Global placement took 35 minutes against 24 in r13, because its timing
iterations time five clocks. CI therefore places a variant of its own
without timing-driven global placement (17 minutes on four cores from
synthesis to detailed placement).

Not done in this run
--------------------

- Detailed routing, fill, the final report and the GDS, so no sign-off run
  and no ``make check-switch`` on the routed switch.
- The scripted ECO.
- The reset distribution of the rate A setup miss. A copy of the third reset
  synchroniser stage for each unit was tried in Yosys first: synthesis
  merged the copies into one register even with ``keep`` on each, so the
  RTL was left unchanged, and the path stays for the ECO.
