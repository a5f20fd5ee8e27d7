Register file clock feeds
=========================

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
The change adds feeds to the register tree but does not rebuild it; the
skew between registers, behind most of the 13,332 buffers, is the clock
tree row of ``signoff/pending`` and was not measured in this trial.

The change is kept on the branch ``t24-feeds``, not in the flow on the
main line: run r23 signed off the flow without it, and the main line keeps
that flow so that ``make signoff`` rebuilds the signed-off database. It has
not been through global routing, detailed routing or sign-off, so its
effect on the later hold repairs, on routing and on sign-off's clock
checks is not known. The next whole run judges it.
