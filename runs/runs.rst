Jabiru-GMP runs
===============

Every run of the flow that decided something, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) in ``rate_a`` with 5% OCV and uncertainty,
with ideal clocks and wires estimated from placement, before any timing
repair, unless the row says otherwise. Run r14 is the first with a routed
database, and its figures come from the whole sign-off run. The area of r14 is
the flow's figure for the routed cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - CHANNELS
     - Cells
     - WNS LCLK_A (ps)
     - WNS SCLK (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - synthesis
     - 32
     - 261,110
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,917
   * - r02
     - synthesis
     - 24
     - 217,074
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,740
   * - r03
     - global placement, stopped in scan insertion
     - 32
     - 261,110
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,195 placed
   * - r04
     - detailed placement
     - 24
     - 208,044
     - -287.0
     - -233.8
     - -800.6
     - not run
     - not run
     - not run
     - 29,240 placed
   * - r05
     - own checks, no flow stage (scan shift on r04's placed database and
       the four-state reset run on a synthesized netlist)
     - 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r06
     - detailed placement, clean checkout
     - 24
     - 218,484
     - -249.9
     - -222.0
     - -686.7
     - not run
     - not run
     - not run
     - 30,923 synthesized
   * - r07
     - clock tree, baseline RTL, stopped in global routing
     - 24
     - 218,484
     - -222.1 (after repair, propagated clocks)
     - n/a
     - n/a
     - met (7,273 hold buffers)
     - not reached
     - not run
     - n/a
   * - r08
     - detailed placement, area rework
     - 24
     - 138,062
     - -218.3
     - -120.2
     - -224.9
     - not run
     - not run
     - not run
     - 24,015 synthesized
   * - r09
     - global routing, detailed routing stopped (memory)
     - 24
     - 138,062
     - -198.3 (global-route parasitics, propagated clocks)
     - -113.2
     - -396.5
     - -57.3 (13,272 hold buffers)
     - 0
     - not reached
     - n/a
   * - r10
     - detailed placement, RTL timing fixes
     - 24
     - 139,431
     - -34.5
     - -84.2
     - -2.96
     - not run
     - not run
     - not run
     - 24,365 synthesized
   * - r11
     - detailed placement, egress stage B
     - 24
     - 138,825
     - -59.0
     - -1.7
     - -0.92
     - not run
     - not run
     - not run
     - 24,298 synthesized
   * - r12
     - detailed placement, region limit ahead
     - 24
     - 140,517
     - -75.5
     - +20.0
     - -16.25
     - not run
     - not run
     - not run
     - 24,482 synthesized
   * - r13
     - global routing with repair, detailed routing stopped (memory)
     - 24
     - 140,508
     - -48.1 placed; -41.5 at global route
     - +9.3 placed; +13.7 at global route
     - -7.18 placed; -0.72 at global route
     - -2.8 at global route (15,991 hold buffers)
     - 0
     - not reached
     - 24,492 synthesized
   * - r14
     - GDS and whole sign-off run, first routing pass only
     - 24
     - 140,508
     - -51.5 routed (SS, sign-off)
     - met routed
     - -9.85 routed
     - -11.7 rate A at FF; -177.0 scan shift
     - 0
     - 102,061 router violations; 4,488 LVS shorts
     - 29,538 routed
   * - r15
     - global routing (repair in progress at the record's commit)
     - 24
     - 140,508
     - -203 after global routing, before repair (``scan_out[5]``)
     - n/a
     - n/a
     - 0 hold buffers at the tree stage (hold repaired after global routing)
     - 0
     - not reached
     - 24,492 synthesized
   * - r16
     - routed, whole sign-off run
     - 24
     - 161,422 routed
     - -27.6 at sign-off (SS, extracted)
     - met
     - -0.61
     - met in every mode (16,197 hold buffers); router peak 45.4 GB at 12 threads
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,052 routed (sign-off cell area)
   * - r17
     - routed by make signoff, ECO stopped in routing (DRT-1231), whole
       sign-off run on the database before the ECO
     - 24
     - 161,418 routed
     - -21.6 at sign-off (SS, extracted)
     - met
     - -0.38
     - -9.2 ps at FF in scan shift, -2.6 ps in both rates (16,646 hold
       buffers); router peak 45.0 GB at 10 threads, ECO router 46.6 GB at 5
     - 0
     - 0 router violations; DRC and LVS pass
     - 24,052 routed (sign-off cell area)
   * - r18
     - ECO on r17's routed database reworked; routing stopped after its
       first pass, no sign-off run
     - 24
     - 161,418 routed before the ECO; 81 and 88 cells new or resized by it
     - +5.3 in the ECO's timer (extraction, rerouted nets from global
       routing)
     - met
     - n/a
     - +2.0 ps in both rates and +5.0 ps in scan shift in the ECO's timers
       (133 hold buffers added); ECO router peak 42.3 GB at 5 threads
     - n/a
     - 4,850 router violations after the first ECO pass, 2,605 naming
       no rerouted net
     - n/a
   * - r19
     - make signoff from r17's global route: ECO after global routing,
       detailed routing, threshold-only routed ECO, whole sign-off run
     - 24
     - 161,756 routed
     - +3.0 at sign-off (SS, extracted)
     - met
     - 0.00
     - -0.56 ps at FF in both rates on one port path; scan shift +1.7 ps
       (16,828 hold buffers); router peak 43.9 GB at 10 threads
     - 218 (incremental global route of the ECO, allowed)
     - 0 router violations; one M3 corner spacing marker at sign-off; DRC
       deck and LVS pass
     - 24,086 routed (sign-off cell area)
   * - r20
     - routed ECO of r19 with the rate sessions (variant ``r17_eco2``),
       whole sign-off run
     - 24
     - 161,756 routed
     - +3.0 at sign-off (SS, extracted)
     - met
     - 0.00
     - +1.5 ps at FF in both rates, +1.7 ps in scan shift; 1 pin of slew at FF 0.3 ps over, clock slew 60.086 ps on 2 pins
     - as r19
     - as r19
     - 24,086 routed (sign-off cell area)
   * - r21
     - make signoff from r17's global route with nets over 100 loads split
       and clock leaf copies from 48 ps; stopped in the routed ECO
     - 24
     - not counted
     - +2.20 after the routed ECO (flow's estimate, SS)
     - not read
     - not read
     - +1.12 ps after the routed ECO (flow's estimate); 247 hold buffers
       in the shift session after global routing; router peak 45.0 GB
     - about 308 (incremental global route of the ECO, allowed)
     - 0 router violations after 10 passes, not judged by sign-off
     - not read
   * - r22
     - as r21 with a second slew repair after the fanout split; lost with
       the machine in the ECO after global routing
     - 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r23
     - make signoff from a clean checkout over two sessions (about ten
       hours of stages), whole sign-off run: SIGNOFF PASS
     - 24
     - 161,899 routed
     - +2.3 at sign-off (SS, extracted)
     - met
     - 0.00
     - +1.1 ps at FF in both rates and in scan shift (16,926 hold
       buffers); router peak 45.0 GB at 10 threads, 2 h 56 min
     - 563 (incremental global route of the ECO, allowed)
     - 0 router violations; routing rules, DRC deck and LVS pass
     - 24,104 routed (sign-off cell area)
   * - t24
     - trial: r23's placement with register file clock feeds at the tree
       stage (4 threads), global routing, and its ECO, which stopped in
       the incremental route with GRT-0183 until unchanged cells were
       held in place; detailed routing stopped after its first pass
     - 24
     - 160,040 after global routing
     - -3.94 after global routing's repair, -0.19 after the ECO's
       (estimate, SS)
     - not read
     - not read
     - 14,920 hold buffers up to global routing (r23: 16,646)
     - 0 at global routing; 419 and 216 in the ECO's incremental routes
       (allowed)
     - 61,043 router violations after pass 0 (r23: 61,779)
     - n/a
   * - t25
     - trial: r23's placement, test clock inputs held off ``tclk`` while
       the trees are built, so that each is balanced under its own clock;
       tree stage only, stopped before its timing repair: 451 delay
       buffers in the trees (r23: 110), LCLK insertion 483.9 ps and skew
       100.6 ps (r23's tree stage: 465.2 and 93.9)
     - 24
     - n/a
     - n/a
     - n/a
     - n/a
     - not known
     - n/a
     - n/a
     - n/a
   * - r24
     - release run 1.0: make signoff from a clean checkout of
       ``63b589c`` over two sessions, every database equal to r23's
       (sha1), whole sign-off run: SIGNOFF PASS; targets check fails on
       the clock trees only
     - 24
     - 161,899 routed
     - +2.3 at sign-off (SS, extracted)
     - met
     - 0.00
     - +1.1 ps at FF (16,926 hold buffers); router peak 45.0 GB at 10
       threads, 2 h 25 min
     - 563 (incremental global route of the ECO, allowed)
     - 0 router violations; routing rules, DRC deck and LVS pass
     - 24,104 routed (sign-off cell area)
   * - r25
     - mended RTL (port faults) and shift constraints: make signoff from
       synthesis; the ECO after global routing routed once large nets
       were split in halves and unchanged cells held; sign-off fails
       electrical (14 slew misses on one net) and crossings (``scan_en``)
     - 24
     - 144,343 synthesized; 165,540 routed nets
     - +2.05 after the routed ECO (from -40.23); slack passes at sign-off
     - +51.6 after the routed ECO
     - n/a
     - +1.09 ps after the routed ECO; 14,706 hold buffers at the tree
       stage, 2,418 at global routing; router peak 45.3 GB, 2 h 24 min
     - 0 (global routing)
     - 0 router violations; DRC deck and LVS pass
     - n/a
   * - r26
     - as r25 from the floorplan, in the outline frozen with the RTL,
       with nets over 200 ps at FF split in the ECO after global
       routing; the ECO's incremental route stopped with GRT-0183 on a
       gated clock's root net, and routed with the tree's rule taken off
       the nets that feed clock slew copies (trial tH); detailed routing
       started
     - 24
     - not counted
     - -34.05 before the ECO after global routing, -16.34 after it
       (estimate, SS)
     - not read
     - -0.208 before the ECO after global routing, -0.053 after it
     - -3.86 ps before the ECO after global routing, +10.00 ps in scan
       shift after it; 11,400 hold buffers at the tree stage
     - 0 (global routing); 393 in the ECO's incremental route (allowed)
     - n/a
     - 66,736.7 um2 die (257.472 x 259.2 um), 52.3% starting utilization
   * - r27
     - RTL with the egress race and same-length switch mends, r26's flow
       with the register file clock pins tapped again after legalisation;
       make signoff from synthesis; sign-off fails routing and DRC (one
       M3 corner spacing marker) and clocks (SCLK port skew, 15 of 790
       port registers)
     - 24
     - 144,432 synthesized; 165,550 placed at sign-off
     - +5.3 at sign-off (rate_a, SS, extracted), from -38.92 before the
       routed ECO
     - +19.5 at sign-off (rate_b, SS)
     - n/a
     - +0.76 ps at FF at sign-off; 16,175 hold buffers; router peak
       45.7 GB, 2 h 11 min
     - 0 (global routing); 225 in the ECO's incremental route (allowed)
     - 0 router violations; sign-off's routing rules and DRC deck each
       find one M3 corner spacing marker; LVS passes
     - 66,736.7 um2 die, 56.2% utilization at final
   * - r28
     - routed ECO on r27's database: five far leaf buffers of the client
       register tree moved to a near feeder, 30 hold buffers removed in
       front of the moved registers, ``_062782_`` routed again (12 nets
       routed in all); the router wrote back every net's wires and broke
       their M2 ends, so these sessions are off by default; sign-off not
       run
     - 24
     - as r27, less 30 hold buffers
     - +4.27 after the routed ECO (merged constraints and both rates,
       extracted, SS), from -10.21
     - not read
     - n/a
     - -25.85 ps in every mode after the routed ECO (two scan paths from
       moved registers); router peak 44.9 GB, 71 min
     - n/a
     - 80 router violations after the incremental pass, 0 after four
       repair passes; the DRC deck finds 53,245 V1.M2.EN.2 markers and
       five more rules across the die, and 53 database shapes missing
       from the GDS
     - as r27
   * - r29
     - r27's RTL, tree stage moving far leaf buffers to a near feeder
       (flow of ``96e95db``); stopped in the timing ECO after global
       routing (GRT-0183 on a Cm leaf clock net after the clock slew
       copies)
     - 24
     - 162,306 at the tree stage
     - -1.37, worst of all clocks, after the tree stage's repair
       (estimate)
     - n/a
     - n/a
     - -7.27 ps after the tree stage's repair; 13,298 + 2,239 hold
       buffers
     - 0 after global routing
     - n/a
     - n/a
   * - r30
     - r27's RTL, flow of ``561532e`` from r29's stamps (clock slew
       copies in a session of their own, run again without the copy on
       the net of a GRT-0183 stop); sign-off: SIGNOFF FAIL, 26 passed,
       failed routing, clocks and record
     - 24
     - 144,432 synthesized; 164,441 routed nets at the routed ECO
     - +2.47 at sign-off (rate_a, SS, extracted), from -12.67 before the
       routed ECO
     - +33.75 at sign-off (rate_b, SS)
     - n/a
     - +1.10 ps at FF at sign-off; router peak 45.6 GB, 1 h 9 min
     - 0 (global routing)
     - 1 router violation (M2 spacing to the notch obstruction), which
       sign-off's routing rules also find; DRC deck and LVS pass
     - 66,737 um2 die

Records: r01 and r02 in *Trial synthesis*, r03 in *Scan insertion stop*, r04
in *First placement*, the scan shift and four-state runs (r05) in *Own checks
on the placed and synthesized netlists*, and the testbench bring-up in *Bench
bring-up*. Run r06 is in *Placement from a clean checkout*, r07 in *Clock tree
trial on the baseline*, r08 in *Area rework and placement*, r09 in *First
pass to GDS*, r10 in *Placed timing after the RTL fixes*, r11 in *Egress
reader stage B*, r12 in *Region limit selected ahead*, r13 in *Second
pass through the tree and global routing*, r14 in *First routed database
and whole sign-off run*, r15 in *Merged modes in the flow, shift domain
clocks and the switch synchronisers*, r16 in *Exclusive clock pairs, scan
wedges and a clean detailed route*, r17 in *make signoff end to end*,
r18 in *ECO rework on run r17's database*, r19 and r20 in *ECO ahead of
detailed routing*, r21 and r22 in *Fanout split and slew margin ahead
of detailed routing*, r23 with trial t23 in *Clean checkout run and
stage times*, trial t24 (the tree stage and global routing) in *Register
file clock feeds*, the release run r24 in *Release run 1.0*, trial t25 in *Trees
balanced per domain*, r25 in *Port fault mends and run r25*, r26 in *Frozen outline and
slew split, run r26*, r27 with trial t27 in *Egress race, same-length
switch and register file taps, run r27*, r28 in *Routed ECO with
clock taps and a routing repair, run r28*, r29 in *Run r29, far leaf
buffers in the tree stage*, and r30 in *Run r30, clock slew copies in a
session of their own*.
