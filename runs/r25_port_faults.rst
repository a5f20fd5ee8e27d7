Port fault mends and run r25
============================

Seven faults at the ports and one fault of the scan shift constraints were
mended after release 1.0 (*Jabiru-GMP design review*, "Faults at the
ports"). This record gives what the mended RTL cost and what its checks
showed, and how far its layout, run r25, came in its first session.

What changed
------------

In the RTL, ``cm_cn`` announces a draining channel's leftover only once the
region covers the bytes owed, and Cm 0 only once the space flag has stayed
closed for a scan round. Until then it announces the regular Cm limited to
half the region. A visit now also takes the block counts of its own cycle.
The space flag needs the line copy of TX_EN and a P in the calendar in
force, and it waits ``CHANNELS + 8`` cycles after a new calendar or rate.
``gmp_sched`` counts no wrap of a double word while q reads 0.
``ahb_regs`` clears the copied settings 16 ns after an AHB reset and takes
no write during it, and flags a line copy that changes the calendar.
``rx_egress`` drops what is demapped for a channel whose client RX_EN is
low, and each of the four tables reads 0 for an entry that no sweep has
written since its writer's reset. In the scan shift constraints the case is
held on the scan flops' SE pins instead of ``scan_en``, so the clock gates
pass the rising edge in OpenSTA, and ``make check-views`` times every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r23)
     - r25
   * - Cells after synthesis
     - 140,508 (r13)
     - 144,343
   * - Cell area after synthesis
     - not recorded
     - 24,874 um2
   * - Bench runs
     - 11
     - 12 (``test=port_faults`` added, sign-off's limit)
   * - Mutants caught, all and control draws
     - 96.7% and 95.0%
     - 96.7% and 95.0% (90.0% before ``test=jc`` took a stream end
       through block 0)
   * - Coverage, lines and branches
     - 99.7% and 98.9%
     - 99.7% and 99.1%

Checks on the RTL
-----------------

``signoff run signoff/jabiru_gmp.toml --only
lock,design,bench,coverage,mutants`` on the merged RTL and bench passed
all five checks (SIGNOFF PARTIAL, 5 passed). The first such run found a
new surviving mutant of the control draw::

    survivor 102 (control): rtl/rx_extract.sv:473: u_rx_extract.c_slot[45] stuck at 0
    in 'c_slot[k].active && c_slot[k].chan == 5'(c)', in the logic of u_rx_extract.rx_final_len

It drops channel 3's final-word record when the stream ends through block
0 of a word, and every calendar of the bench put channel 3 on odd entries
only. ``test=jc`` now ends a stream of channel 3 on the even entries, and
the run again gave 95.0% with survivors 9 and 109, which ``make
check-formal`` proves to change no output. That check passed with all six
tasks, after its time-out went from 20 to 40 minutes: the proof of
mutant 109 took 1,423 s beside the flow (1,397 s alone), where it had
taken 15 to 18 minutes on run r17's faster machine.

``signoff run --only gatesim`` on the synthesized netlist passed all 12
runs and failed the final netlist's item, which needs the routed
database. The four-state reset run (``make check-xprop``) passed 12 of 12.
``test=port_faults`` fails in every item on the RTL of release 1.0 (seed
4: 4,053 errors in the reset part, 87,747 in the transmit start part, 12
in the drain part) and passes on the mended RTL for seeds 1 to 6.

Layout
------

``make signoff SIGNOFF_ARGS=--record`` started at 22:05 UTC on ten
threads (cores 0 to 9), with the RTL checks and testbench runs on the other
cores.

STAGE_TABLE

An early sign-off run on the placed database (``--early``) passed lock,
placement (taps on all 141,530 cells), exceptions, sdc and constrained.
The crossings check, pointed at the placed database through a variant
of its own, passed 20 of 21 items, with the four table flags found as
the new qualified crossing. The one item it failed is the listing of
``scan_en`` under the static entry, which matched no crossing on the
placed database, since sign-off takes ``scan_en`` as 0 in the rate modes.
Whether the final database matches it, as run r23's did, is judged by the
whole run.

Not run
-------

Detailed routing, the routed ECO, sign-off and the own checks beside it
did not fit the session, so the mended RTL has no sign-off verdict and
the README keeps release 1.0's figures.
