Register file clock feeds
=========================

The trial ran on a branch of its own, which did not land in the
repository. Its changes are described here, and no flow file holds them.

Trial t24 takes up closure finding 16 of *Jabiru-GMP design review*: the
register file clock pins arrive late, where the tree plan in *Jabiru-GMP
specification* ("Clock tree") asks for 40 ps ahead of the median register.
It reran only the tree stage (``do-cts``, variant ``t24``) on run r23's
placed database, with four threads on cores 10 to 13 beside run r23's
detailed routing, so its repair figures are compared with run r23's tree
stage at ten threads. Global routing and later stages have not run with
the change.

Cause
-----

The register file clock pins are held out of the tree build and then each
gets a BUFx8 of its own beside the macro, fed from the tree net whose
arrival should put the pin 40 ps ahead of the median register. The tap was
chosen once, for a buffer beside the pin, with 30 ps for the buffer and
0.3 ps per um of wire, and never measured. Trial t24 printed each pin
after legalisation, from the tree stage's timer (``4_1_cts.log``):

- The channels between the macros of a row have no rows, so the buffers
  of the inner macros are legalised 9 um to 30 um from their pins.
- A BUFx8 with its 25 fF register file pin takes 41 to 65 ps from its
  input to the pin, not 30 ps.
- For most read clocks (SCLK and HCLK) and several write clocks, every
  tree net within the 40 um reach is a leaf that arrives 10 to 40 ps after
  the pin's aim already, so no choice among the near taps can meet it.

Against the aim, the pins read from 2.6 ps early to 128.4 ps late, with a
mean distance of 45.3 ps (``u_egress_r0_c2.u_macro/rclk`` latest).

Fix
---

``flow/cts_post.tcl`` now, after the first legalisation:

1. measures each pin and the delay through its buffer, and chooses the tap
   again for the buffer's legalised place, taking each tree net at its
   terminal nearest the buffer (the driver or a tree buffer that it
   feeds), not at its driver;
2. where that leaves a pin more than 5 ps from its aim, puts a BUFx12f feed
   beside an earlier terminal of the same tree, within 200 um, which drives
   the wire to the register file's buffer, so that the tap net itself
   carries no long wire (run r14's 400 ps input slew came from a long wire
   on a leaf net);
3. legalises, measures, and chooses the feeds' taps again, taking back any
   change that left its pin further from the aim.

.. list-table:: Register file clock pins against the aim (40 pins)
   :header-rows: 1

   * - Step
     - Earliest
     - Latest
     - Mean distance
   * - Legalised, first taps (as in run r23)
     - -2.6 ps
     - +128.4 ps
     - 45.3 ps
   * - Taps chosen again near the buffers (18 changes, 1 taken back)
     - -23.7 ps
     - +127.6 ps
     - 41.1 ps
   * - 28 feeds from further up the tree
     - -15.0 ps
     - +36.2 ps
     - 10.4 ps
   * - Feeds' taps chosen again (14 changes, 1 taken back)
     - -15.0 ps
     - +21.5 ps
     - 6.1 ps

Slew in the estimate stays at most 66.9 ps at a register file pin and
93.5 ps at a buffer input, against Liberty's 320 ps. The farthest feed
stands 184.5 um from its register file pin.

Tree stage
----------

.. list-table:: Tree stage with its setup and hold repair
   :header-rows: 1

   * - Figure
     - r23 (10 threads)
     - t24 (4 threads)
   * - Worst setup and hold before repair
     - -100.50 ps, -54.22 ps
     - -95.77 ps, -51.36 ps
   * - Setup endpoints, hold endpoints before repair
     - 1,174, 9,632
     - 1,289, 9,168
   * - Hold buffers
     - 14,610
     - 13,332
   * - Worst setup and hold after repair
     - -0.03 ps, -2.05 ps
     - +0.10 ps, -3.95 ps
   * - Repair, whole hook
     - 2,068 s, 2,564 s
     - 2,372 s, 3,441 s

The change saved 1,278 hold buffers (8.7%) at the tree stage and met
setup there. More setup endpoints start below zero, as the write clocks
now come earlier. Hold after repair stays a few ps under zero in both, as
the repair leaves it (``RSZ-0064``) and global routing's repair takes it up.
The change adds feeds to the register tree but does not rebuild it.

Clock figures at the tree stage
-------------------------------

``scripts/check_targets.tcl`` (the targets check of ``make
check-targets``) read both tree-stage databases with placement estimates
at SS, one mode to a session:

.. list-table:: Skew and insertion at the tree stage (SS, placement estimates)
   :header-rows: 1

   * - Figure
     - r23
     - t24
   * - LCLK skew, earliest and latest pin
     - 100 ps, ``u_ingress_r0_c3.u_macro/rclk`` and
       ``u_ingress_r0_c2.u_macro/rclk``
     - 118 ps, ``u_ingress_r0_c3.u_macro/rclk`` and
       ``u_jc_io.rx_jc_error_count[46]``
   * - SCLK skew, latest pin
     - 126 ps, ``u_egress_r1_c2.u_macro/rclk``
     - 69 ps, a register
   * - HCLK skew, latest pin
     - 104 ps, ``u_rx_count.u_macro/rclk``
     - 83 ps, a register
   * - Insertion from ``lclk_a`` and ``lclk_b``
     - 496 and 497 ps
     - 497 and 497 ps
   * - Client domain skew in scan shift
     - 130 ps
     - 71 ps

SCLK now meets 80 ps and HCLK misses it by 3 ps, because no register file
pin is the latest any more. LCLK got worse: its latest pin is now a
register, and its earliest is a register file write clock that the feeds
brought 17 ps earlier, towards its aim of 40 ps ahead of the median
register. With that lead planned, the registers of a domain may spread by
only about 40 ps after the median for the domain to meet 80 ps, so the
lead itself is part of the clock tree row of ``signoff/pending``. The
insertion does not move, as the feeds hang below the tree.

Global routing stage
--------------------

The stage ran on the tree-stage database above (``do-5_1_grt``, four
threads on cores 10 to 13, beside the release run r24) after the port
budgets (``flow/cts_budgets.tcl``).

.. list-table:: Global routing with its repair
   :header-rows: 1

   * - Figure
     - r23 (10 threads)
     - t24 (4 threads)
   * - Overflow
     - 0
     - 0
   * - Setup endpoints, worst setup after its repair
     - 1,158, +0.02 ps
     - 1,179, -3.94 ps on 3 endpoints (a clock gate enable,
       ``u_rx_egress.g_buffer[1].u_gate.u_icg/ENA``)
   * - Hold endpoints under the 10 ps margin
     - 1,812
     - 1,674
   * - Hold buffers
     - 2,036
     - 1,588
   * - Hold buffers, tree stage and global routing
     - 16,646
     - 14,920
   * - Repair time (``Took``)
     - 4,126 s
     - 5,083 s
   * - Whole stage
     - 98 min 29 s
     - 141 min 35 s, of which pin access 42 min

The feeds save 1,726 hold buffers (10.4%) up to global routing.

ECO after global routing
------------------------

The ECO (``flow/grt_eco.tcl``) found 28 slew and 6 fanout violations (61
buffers on 34 nets), repaired 546 setup endpoints to -0.19 ps on 3
endpoints (the same clock gate enable) and 12 hold endpoints with 12
buffers, and made 39 clock slew copies for 204 pins. Its incremental route
of 963 changed nets then stopped::

    [INFO GRT-0009] rerouting 963 nets.
    [ERROR GRT-0183] Net net35260: heap underflow during 3D maze routing.

``net35260`` joins two hold buffers of the global routing stage
(``hold35261`` to ``hold37097``), 0.4 um apart. It was rerouted only
because the ECO's legalisation had shifted them. GRT-0183 is the router's
fault in incremental 3D maze routing (*Fanout split and slew margin ahead
of detailed routing*), so the change cannot go on to detailed routing with
this ECO as it is.

ECO with unchanged cells held in place
--------------------------------------

Each of the ECO's two sessions legalises its changes with
``detailed_placement``, which also shifted cells that the ECO had not
touched, and every net on a shifted cell joins the incremental route. On
the branch, both sessions now set every unchanged placed cell (same place,
same footprint) to ``LOCKED`` for that legalisation and back to ``PLACED``
after it (``legalise_changed_cells`` in ``flow/eco_procs.tcl``), so that
only new cells and cells of another footprint move. The ECO was run again
on the same global route (22 minutes, then 4 for the shift session):

.. list-table:: ECO after global routing
   :header-rows: 1

   * - Figure
     - r23
     - t24, first ECO
     - t24, cells held
   * - Nets in the first incremental route
     - not logged
     - 963, stopped with GRT-0183
     - 338, routed, overflow 419
   * - Setup and hold after the first session (estimate)
     - -0.06 ps, -7.64 ps
     - n/a
     - -1.92 ps, -10.06 ps
   * - Scan shift hold endpoints, buffers
     - 220, 257
     - not reached
     - 223, 247
   * - Nets in the shift session's incremental route
     - not logged
     - not reached
     - 367, routed, overflow 216
   * - Shift hold after the session (estimate)
     - +9.97 ps
     - n/a
     - +9.78 ps

The shift session was first run on the retry's first session with its
legalisation still unrestricted, and its incremental route of 708 nets
stopped with GRT-0183 on ``_025759_``. Held in place, it routed 367 nets.
Both incremental routes now end, and the branch's database is ready for
detailed routing.
The legalisation that holds unchanged cells is on the branch
``t24-feeds`` with the feeds, since on the main line it would change the
ECO that run r23 signed off and the release run r24 repeats.

Detailed routing, first pass
----------------------------

Detailed routing ran on the branch's database with ten threads on cores 0
to 9 (``do-5_2_route`` with jemalloc, as the flow runs it) while the
release run r24 was stopped, and was stopped itself after its first pass,
since the whole step takes about three hours:

.. list-table:: Detailed routing up to the first pass
   :header-rows: 1

   * - Figure
     - r23
     - t24
   * - Pin access
     - 729 s
     - 665 s
   * - Violations after pass 0
     - 61,779
     - 61,043
   * - Pass 0 wall time, peak memory
     - 58 min 11 s, 42.1 GB
     - 48 min 59 s, 41.9 GB

The first pass left 1.2% fewer violations than run r23's, with shorts on
M2 (4,407) and spacing on M3 (2,966) the largest classes, so the feeds and
the held legalisation leave the router's load where it was.

The change stays on the branch until a whole run has used it. It has not
been through the later passes of detailed routing or through sign-off, so
its effect on the routed ECO and on sign-off's clock checks is not known.
