Jabiru-GMP design review
========================

The plan was reviewed twice against the requirements, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now
in the design or the reason for none, and the bench run (by its plusargs) or
physical run (by stage) that covers it. Sections named below are those of
*Jabiru-GMP interface* unless another document is given.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Rate A, 32 channels of 4-word regions. Software stops a client in
       mid-frame, and about 1,400 data positions already announced in Cm have
       no client byte, so the far end takes stale bytes as data.
     - high
     - The block drains each channel itself: it keeps accepting until the
       announced Cm is covered, announces the rest and then 0, and only then
       closes the space flag and sets ``DRAINED`` ("Drain and resume"). A
       client that stops on its own is an underflow.
     - ``test=switch_ab``, ``test=switch_ba``
   * - 2
     - One channel on all 40 slots at rate A has P of about 30,000 bytes a
       frame, while G.709 stuffs in groups of ts or 16 x ts bytes and carries
       a narrower Cm over a multiframe.
     - high
     - Byte stuffing (m = 8) over a GMP period of 5 or 8 frames and the full
       Cm on the JC sideband are interface definitions of the block. The
       integration notes list the differences for the framer.
     - ``test=calendar``, ``test=jc``
   * - 3
     - Rate B with 32 ODU0 on OPU4 slots 1 to 32. Byte interleaving puts one
       byte of every channel in one word, which needs 32 region reads and
       accumulator updates per cycle.
     - high
     - The framer presents rate B, like rate A, as 16-byte slot blocks
       ("Payload word layout"), to be confirmed with the framer. A
       byte-interleaved datapath would need about 8,000 more flops.
     - ``test=calendar``, ``test=workload``
   * - 4
     - Rate B, 32 channels. ``hrst_n`` alone resets rate select, calendar and
       regions at one ``hclk`` edge, the line clock falls back to ``lclk_a``
       in mid-frame and the ingress writes into other regions.
     - high
     - Line and client domains take the settings through an apply handshake
       into their own registers, reset by their own resets. ``hrst_n`` alone
       resets only the AHB slave, status and interrupts ("Resets alone").
     - ``test=resets``, ``test=reset_min``
   * - 5
     - ``scan_shift`` with a toggling pattern (0101) through the scanned
       select flop of the line clock switch, which then swallows most shift
       edges of the line domain.
     - high
     - The switch cell takes ``tclk`` as a third input, and ``test_mode``
       clears both line enables and sets the ``tclk`` one. Its select flops
       are synchroniser stages and are not scanned.
     - scan shift simulation, line clock switch bench
   * - 6
     - A test mux and a glitch-free mux before the line tree cost 107 to
       122 ps at SS, which with a 260 to 300 ps tree gives 382 to 407 ps
       against 350 ps.
     - high
     - One AO222 stage for all three clocks (about 60 ps with its input
       buffer), a 270 ps tree of SLVT buffers on M5 and above, flops in LVT
       or RVT, macro clock pins on the register tree (*Jabiru-GMP
       specification*, "Clock tree").
     - clock tree stage, latency in ``rate_a`` and ``rate_b`` at SS
   * - 7
     - The schedulers alone hold about 5,600 scan flops at 32 channels
       against 6,000 cells planned, so the area under the notch reaches about
       75% before buffers.
     - high
     - Estimates redone per unit and per channel (60,000 cells), outline
       recomputed to 202.5 um, scheduler state allowed to spread into the
       lower band (*Jabiru-GMP specification*, "Units and their size",
       "Floorplan").
     - synthesis stage (cell and flop count), placement stage (utilization by
       region, hold buffers after repair)
   * - 8
     - Rate B. The line writes table entry 3 about 4.8 ns after a period
       boundary while an AHB read of entry 3 arrives at 5 ns, and a 46-bit
       entry read in two AHB accesses can straddle two periods.
     - medium
     - Sweep flag raised 32 writer cycles before each sweep, AHB table reads
       wait while it is seen (at most 96 ``hclk`` cycles), and the ``*_LO``
       read captures the whole entry.
     - ``test=tables``
   * - 9
     - Egress region of 4 words, empty at pointers 6 and 6. ``lrst_n`` alone
       moves the write pointer to 0 in the same cycle as the flush flag, and
       the client side may see the pointer first and send stale words.
     - medium
     - The flush flag's synchroniser is one stage shorter than the pointers',
       and the reader masks its fill count with it.
     - ``test=resets``, ``test=reset_min``
   * - 10
     - A 1-word ingress region read at byte offset 20 needs bytes 20 to 35,
       but the word holding 32 to 35 can only be written over the word being
       read, so bytes repeat or are lost.
     - medium
     - Regions of at least 4 words, larger for fast channels as derived in
       *Jabiru-GMP specification*, "Region sizes".
     - ``test=regions``
   * - 11
     - Calendar lookup and per-channel state read in one stage give about
       920 ps (966 ps derated) against 913 ps.
     - medium
     - The calendar entries of the next word are looked up one cycle ahead,
       so the stage holds only the state read (about 725 ps).
     - synthesis stage (early timing at SS with 5% derate),
       ``test=workload`` (latency of 8)
   * - 12
     - Each FIFO holds 128 distinct words, 4 per channel at 32 equal
       regions, not the 256 that the plan assumed.
     - medium
     - No fix in the memory: two accesses per cycle at any byte offset need
       the second row or about 8,000 flops. The integration notes state 128
       words, and the specification sizes each region.
     - ``test=workload`` (sustained rate-A RX on all 24 channels)
   * - 13
     - At the old size, four flat macros are 134 um wide against an upper
       arm of 105 um, and two standing rows leave 2.9 um halos with about
       1,150 RX nets to cross.
     - medium
     - Upright macros 5 um apart in a 48 x 72 um array, outline of 202.5 um,
       pointer synchronisers on one side of each FIFO.
     - CI floorplan check (halos, keep-outs), global route stage (overflow in
       the upper arm)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Rate B with ten ODU2 of eight slots. If the calendar restarted every
       frame, each slot would get 950 / 80 = 11.875 blocks a frame, and some
       slots would come out short.
     - high
     - The calendar position is carried across frames, and the GMP period is
       ``N x S`` blocks, 5 frames at rate A (S = 238) and 8 at rate B
       (S = 95) ("GMP period and calendar").
     - ``test=calendar``
   * - 2
     - Rate A with 31 one-slot channels and one nine-slot channel. The
       smallest regions (31 x 4 + 4 words) fill the 128-word FIFO, and the
       nine-slot channel underflows on ingress and overflows on egress.
     - high
     - Fits in this build. With 24 channels the same shape is 23 one-slot
       channels and one 17-slot channel, which need ``23 x 4 + 32 = 124``
       words. The specification derives each region from the channel's rate
       and pointer round trip and states which calendars are supported
       (*Jabiru-GMP specification*, "Region sizes"). The tightest accepted
       calendar, with an 11-slot channel in 16 words (116 words in all),
       runs with no underflow or egress overflow and 51 bytes of margin to a
       full egress region.
     - ``test=regions`` (both calendars, sign-off bench at ``760ad29``)
   * - 3
     - Cm derived from a byte count that Cm itself limits never finds the
       client's real rate, for instance after a channel starts.
     - high
     - Cn starts from ``CH_NOMINAL``, is clamped to nominal plus or minus
       1/1024, and the ingress opens at once on resume ("Transmit Cm and
       Cn", "Drain and resume").
     - ``test=startup``
   * - 4
     - Drain closes the ingress after the final count has been announced, so
       the bytes for that count never arrive.
     - high
     - The ingress closes only once the announced Cm is covered, the
       remainder is announced next, then 0, and ``DRAINED`` rises after the
       last byte has left ("Drain and resume").
     - ``test=switch_ab``, ``test=switch_ba``
   * - 5
     - A partial word in an egress region never leaves, so the channel never
       shows empty and the next rate switch hangs.
     - high
     - When a received Cm of 0 takes effect, the rest leaves as a final word
       with ``cl_out_tkeep`` and ``cl_out_tlast`` ("Client egress").
     - ``test=jc``
   * - 6
     - A port at rate B. ``lrst_n`` alone clears the applied rate, moving the
       line domain to ``lclk_a`` while the framer stays on ``lclk_b``.
     - high
     - The applied rate clears only while ``lrst_n`` and ``hrst_n`` are both
       low ("Resets alone").
     - ``test=resets``, with the framer model on its own clock

Closure findings
----------------

These faults were found in the routed databases of runs r14 and r16 and the
checks that followed them, not in a review. Rows 1 to 5 were fixed for run
r15 and measured on the routed run r16. Rows 6 and 7 were found in r15 and
r16, rows 8 to 10 in r16 and r17, rows 11 and 12 in r17 and r18, rows
13 to 15 in r19, and rows 16 and 17 in r23.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The flow optimised ``rate_a`` only. Shift paths under ``TCLK`` were
       never repaired (hold -177 ps at SS on 1,695 endpoints), and
       ``lclk_b`` reached the switch outside the clock network, so the tree
       builder put seven delay buffers (145 ps) on it ahead of the switch.
     - high
     - Placement, the clock tree, every repair and the ECO read one merged
       constraint set in which all three modes hold at once (*Jabiru-GMP
       specification*, "Constraints for the flow").
     - Sign-off slack in all three modes, run r16: every hold check passes,
       rate A setup misses by 27.6 ps on 89 endpoints
   * - 2
     - In ``scan_shift`` every domain runs on ``TCLK``, so the crossings
       become paths of one clock and their hold compares two trees. The
       line tree arrived about 240 ps after the AHB tree (-177 ps). A first
       fix cut hold into plain flops by cell master, but the flow reads the
       constraints before scan insertion, when every flop is plain, and
       28,612 registers lost their ``TCLK`` hold check in the flow.
     - high
     - A generated clock on each test clock mux output (``TCLK_LINE``,
       ``TCLK_CLIENT``, ``TCLK_AHB``), with the paths between them bounded
       and cut for hold as crossings. Every chain stays in one domain. The
       r14 netlist then holds in shift at SS with 24 ps to spare.
     - ``make check-shift-exceptions`` (passes on the r14 netlist with
       26,780 links and 16 ports, fails on
       ``tests/cases/shift_exception_bad.v``), sign-off hold in
       ``scan_shift``, which passes in run r16
   * - 3
     - The tree builder's latency balancing put 15 delay buffers ahead of
       the ``lclk_a`` synchroniser of the line clock switch. The enable then
       changed 540 ps after ``lclk_a`` fell at the AO222 and cut a 71.8 ps
       high phase at SS against 423 ps.
     - high
     - ``flow/cts_post.tcl`` feeds each synchroniser clock mux from the
       AO222's own input net again and removes the unloaded delay buffers.
     - ``make check-switch`` at SS and FF on the routed switch: run r16
       passes with 451.1 ps at SS and 462.7 ps at FF
   * - 4
     - Each register file clock buffer took its tap from the tree net with
       the best arrival, up to 267 um away. Its input slew reached 400 ps at
       SS against 320 ps (``macro_clkbuf_11/A``, 42 pins over the limit).
     - medium
     - A tap counts only within 40 um of the macro clock pin, or the nearest
       one where none is that close.
     - Sign-off electrical check: no register file clock pin is over in run
       r16, which has 3 other pins over (worst 331 ps on a scan input)
   * - 5
     - Four scan ports (``scan_en``, ``scan_in[2]``, ``scan_in[3]``,
       ``scan_out[0]``) reached logic without a port buffer, because the
       flow buffers its ports before the chains are stitched.
     - low
     - Every scan port gets a buffer after stitching
       (``flow/scan_insert.tcl``).
     - Sign-off electrical check, run r16 (no scan port listed)
   * - 6
     - The common constraints bound every pair of clocks, and in the merged
       flow constraints these bounds outranked the clock groups, so the flow
       timed paths between clocks that are never active together. A scan
       port budgeted against ``LCLK_B`` and fed from a flop under ``LCLK_A``
       had 141 ps in place of 470 ps, and the repair after global routing
       of run r15 never ended (1,018 endpoints).
     - high
     - The merged constraints list their exclusive pairs, which get no
       bound, and a scan port takes the fastest clock of its end flop. The
       chains are stitched in wedges around the scan ports.
     - Run r16: 903 endpoints at global routing with WNS -27.3 ps, repaired
       to +0.005 ps in the flow's estimate
   * - 7
     - The tree builder cloned the client test clock mux to split its loads
       and left the clone's ``TCLK`` input unconnected, so 1,362 client flops
       had no clock in scan shift.
     - high
     - ``flow/cts_post.tcl`` joins each input of a clone to its original's
       net, and the shift constraints define each domain clock on every copy
       of its mux.
     - Sign-off structure, equivalence and RTL checks, ``make check-scan``
       (chains 2 and 5) and ``make check-shift-exceptions``, all of which
       fail on run r16
   * - 8
     - Leaf nets below clock gates whose registers lie far apart left the
       far register clock pins at up to 70.3 ps of slew at TT against
       60 ps (22 pins in r16), most of them on the largest clock buffer
       already.
     - medium
     - The ECO after global routing copies the leaf buffer for the sinks
       over 48 ps in the estimate's slow corner (54 ps up to run r20) and
       places the copy at their centre, so they keep their depth in the tree
       (19 copies for 80 pins in r19, 42 copies for 224 pins in r21). Routed
       TT slew was at most 1.154 times the estimate on r19's clock pins, so
       48 ps ends at about 55 ps.
     - Sign-off clocks check (slew at TT), run r19: 2 pins over, at
       60.086 ps (r17: 28 pins, 79.9 ps); they read 52.98 ps in the
       estimate. Run r23, with the 48 ps threshold: clocks 33 of 33
       pass, clock slew 48.9 ps at worst
   * - 9
     - The ECO's detailed routing outgrew the machine: 28 GB a tenth of the
       way into its first pass with glibc's allocator on four threads, and
       48 GB a fifth of the way in with jemalloc on ten.
     - high
     - It runs in a session of its own under jemalloc on five threads, in
       the first route's smaller windows (42.3 GB peak in r18). DRT-1231
       came from a window edge between a wire's end on an M2 pin and the
       pin's access point (r17's record first blamed a new neighbour); the
       routing now routes the new nets first, then only windows with
       violations, and a pass that stops on DRT-1231 hands on to the next.
     - ``make eco`` within ``make signoff``, run r18: passes stopped on
       DRT-1231 and the next went on from where they ended; the routing as
       a whole did not converge (row 12). Since run r19 the routed ECO
       routes nothing (row 12)
   * - 10
     - The scan shift timing model held no scan port arc:
       ``write_timing_model`` drops arcs to clocks on internal pins, and
       ``scan_en`` held high stops the clock gates' rising edge in OpenSTA.
     - medium
     - The model lets ``TCLK`` stand in for the domain clocks and frees the
       scan flops' SE pins.
     - ``make check-views`` (requires 50 scan port arcs, fails on the old
       model)
   * - 11
     - The merged flow constraints cut hold under ``TCLK``, because below
       each test clock mux ``TCLK`` takes the functional tree. The tree
       builder's copy of the client mux breaks that: ``TCLK`` reaches copy
       and original by different paths, and 28 chain paths from below the
       copy to below the original missed hold by up to 9.2 ps at FF in
       ``scan_shift`` (r17), unseen by the flow.
     - high
     - The ECO repairs hold in scan shift in sessions of their own, after
       global routing (``flow/grt_eco_shift.tcl``, buffers) and on the
       routed database (``flow/eco_shift.tcl``, threshold swaps): fast
       corner only, the scan flops' SE pins free, ports left out of hold (reasons in the
       scripts and the specification).
     - Sign-off slack in scan shift, run r19: hold +1.7 ps at FF (159
       buffers after global routing, none needed on the routed database)
   * - 12
     - The detailed router's incremental pass on the routed database, with
       the ECO's nets removed, left 4,850 violations, 2,605 of them naming
       no rerouted net, on wires unchanged since r17 (the same pass on r17's
       database with nothing to route reports 43); later passes took 35 to
       40 minutes each and cut about a quarter.
     - high
     - The repair moved ahead of detailed routing (``make grt_eco``), and
       the routed ECO makes threshold swaps only, which keep every wire
       (*Jabiru-GMP specification*, "Routing"). The incremental pass's
       violations on untouched wires were not explained.
     - ``make signoff``, run r19: detailed routing 0 violations after 10
       passes (63 min, 43.9 GB), routed ECO with no routing, LVS passes
   * - 13
     - The resizer's threshold move (``repair_timing -sequence vt_swap``)
       on the routed database dropped the routed wires of every net on each
       cell that it swapped: 37 nets open in sign-off's LVS on run r19's
       sixth start.
     - high
     - Threshold swaps are made by the project's own procedures with
       ``replace_cell``, which keeps the wires; every routed ECO session
       fails if a routed net lost its wires.
     - ``tests/cases/eco_wire_check_fails.tcl`` (the check fails on a
       database with one wire removed); sign-off LVS, run r19: pass
   * - 14
     - A client port path missed hold at FF by 0.56 ps in both rates (run
       r19): the mode constraints count its input delay from a reference
       register on the routed tree, the flow's merged constraints from one
       chosen after the clock tree, so the routed ECO saw 3.0 ps to spare.
     - medium
     - Routed ECO sessions on each rate's own constraints, loaded in
       sign-off's order with the tree marked built (``flow/eco_modes.tcl``);
       without the mark the port budgets counted from the clock source and
       the session saw 2,308 endpoints short by up to 381 ps, so a session
       whose worst hold is below -50 ps now stops before any swap.
     - Run r20: hold +1.5 ps at FF in both rates at sign-off (the ``rate_a`` session read -0.28 ps and swapped one cell for it, and three slew drivers; ``rate_b`` needed none)
   * - 15
     - Seven loads of one 101-load net (``place18299``, BUFx10) exceeded
       Liberty's 320 ps slew at FF by up to 3 ps (run r19), and two
       register clock pins exceeded 60 ps at TT by 0.086 ps.
     - low
     - The rate sessions swap the driver of any load over 95% of the limit
       to its faster variant. The far load of the 101-load net read 191 ps
       in the global route's estimate, so no slew margin at global routing
       takes it. Since run r21 the ECO after global routing splits nets of
       more than 100 loads and, since r22, repairs slew again after the
       split, because run r21 left two of the new fanout buffers at BUFx2
       with 100 loads (341.7 ps in the routed ECO's reading). Clock pins
       are copied from 48 ps (row 8).
     - Run r20: one load at 320.3 ps (0.3 ps over) after the driver's swap
       to SLVT; the two clock pins stay at 60.086 ps. Run r23, with the
       fixes of runs r21 and r22: electrical 19 of 19 and clocks 33 of 33
       pass at sign-off
   * - 16
     - Register file clock pins arrive late, not early. On run r23's global
       route the write clock of ``u_egress_r0_c1`` came 74 ps after the
       register that writes ``wdata_in[15]`` (plan: 40 ps ahead of the
       median register), through 25 ps of wire to its buffer and 35 ps
       from the buffer to the pin. The buffers of the inner macros in each
       row of four are legalised past the row's end (16 um to 30 um from
       their pins), their taps lie up to 82 um away, and the arrival model
       of ``flow/cts_post.tcl`` (30 ps plus 0.3 ps per um) leaves out both
       wires.
     - medium
     - Fix tried in trial t24 up to global routing and its ECO, not in
       the signed-off flow. The trial's flow changes did not land in the
       repository, and its record describes them. Each pin is
       measured after legalisation and its tap chosen again for the
       buffer's real place; where no near tap is early enough, a feed
       buffer beside an earlier tree terminal drives the wire. Trial t24:
       the 40 pins from -2.6 to +128.4 ps against the aim went to -15.0 to
       +21.5 ps, SCLK skew at the tree stage from 126 to 69 ps and HCLK
       from 104 to 83 ps (LCLK from 100 to 118 ps), and the hold buffers
       up to global routing from 16,646 to 14,920.
     - Probe of run r23's tree and global route databases
       (*Clean checkout run and stage times*); trial t24's tree stage
       (*Register file clock feeds*)
   * - 17
     - The hold repair of the global route stage takes most of the
       stage's time: 69 minutes for 2,036 buffers in run r23, about
       2 seconds each, for 1,812 endpoints under its 10 ps margin. Its
       table stays at -9.758 ps and -29.587 ps from iteration 360 to
       1,810, which was first read as a stall. The table's figures are
       slacks against zero, though (its last row reads +10.000 ps): in
       those iterations the buffers lift endpoints between 0 and 10 ps
       to the margin, and ``wdata_in[15]`` is repaired near the end.
     - medium
     - None yet. A bound on the repair's iterations would leave endpoints
       under the margin and is not taken. Fewer endpoints inside the
       margin (row 16, and the clock trees of row 1) shorten the stage;
       trial t24 had 5% fewer hold endpoints at the tree stage (9,168
       against 9,632) and 8% fewer at global routing (1,674 against
       1,812, with 1,588 buffers against 2,036), but its repair took
       5,083 s on four threads beside another run.
     - Run r23's global route stage log, read to its last row; the fix
       has had no run

Faults at the ports
-------------------

These faults break rules of *Jabiru-GMP interface* with legal input. They
were found by directed runs at the ports after release 1.0, not in a
review. Each was mended where its cause lay, and ``test=port_faults`` fails
on every item with the RTL of release 1.0 and passes with the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A draining channel announced Cm 0 while the region did not yet cover
       the bytes owed, and a visit read the stream offset and the data
       positions sent from different cycles, so the JC entries read 0, 14,
       0 or 66, 0, 4, 0. The far end took the first 0 as the end of the
       stream, and a rate switch with the receive side a period or more
       behind lost bytes (55 of 11,904 on one channel).
     - high
     - Until the region covers the bytes owed, a draining channel announces
       its regular Cm limited to half the region and at least 1. Cm 0
       follows only when nothing is left over and the space flag stayed
       closed since the previous visit. A visit subtracts its own cycle's
       block counts ("Drain and resume").
     - ``test=port_faults`` (``drain_cover``)
   * - 2
     - While the scheduler's q still read 0 after a calendar copy, block 1
       of a word owned by one channel counted a wrap and took a data
       position at Cm 0: UNDERFLOW, a byte consumed and never sent, and
       stuff demapped as data on receive.
     - high
     - The double-word path is guarded against q = 0 like the single
       block path.
     - ``test=port_faults`` (``tx_start``)
   * - 3
     - ``hrst_n`` shortly after an APPLY cleared the settings while the line
       and client domains were still copying them, so every channel
       stopped.
     - high
     - The copied settings are cleared 16 ns after the AHB reset has dropped
       the apply requests, and no write is taken during the reset.
     - ``test=port_faults`` (``resets_alone``)
   * - 4
     - After ``srst_n`` alone the egress read words with the cleared client
       BASE and SIZE_LOG2 and sent bytes never demapped for the channel.
     - high
     - A channel whose client copy of RX_EN is low is not served, and its
       read pointer follows the write pointer, so what is demapped for it
       is dropped until the next APPLY ("Resets alone").
     - ``test=port_faults`` (``resets_alone``)
   * - 5
     - ``lrst_n`` and power-up left the four tables with the macro content,
       unknown in a four-state run.
     - medium
     - Every entry has a written flag, cleared with the writer's side, and a
       read of an entry not written since reads 0.
     - ``test=port_faults`` (``resets_alone``)
   * - 6
     - A channel enabled without a calendar entry accepted client words it
       could never send, and its drain never ended.
     - medium
     - The space flag needs the line copy of TX_EN and a P in the calendar
       in force, and waits ``CHANNELS + 8`` cycles after a new calendar or
       rate until every P is current.
     - ``test=port_faults`` (``tx_start``)
   * - 7
     - A channel started with DRAIN set showed ``DRAINED`` while it still
       held a client word.
     - medium
     - Such a channel takes no word, and its drained status waits for its
       first visit.
     - ``test=port_faults`` (``tx_start``)
   * - 8
     - The scan shift constraints held ``scan_en`` at 1, so OpenSTA passed
       no rising edge through the ICG and every register behind a clock
       gate went untimed in shift (13,949 scan inputs in run r17's count).
     - high
     - The shift case is held on the scan flops' SE pins and the clock
       gates' SE is left free. ``make check-views`` times every handed-over
       mode and fails on an output or register input without a setup check.
     - ``tests/cases/shift_gated_flops.tcl`` (old constraints fail, new
       pass), ``make check-views`` on the bad constraints in
       ``tests/cases/shift_gated_flops_bad.sdc``; the layout run has not
       reached sign-off
