Trial synthesis
===============

The first synthesis of the full RTL (runs r01 and r02, ORFS with ABC, SLVT,
LVT and RVT, DFFHQx4 kept out) was far above the planned 50,000 cells::

   r01  32 channels   261110 cells   34809 DFFHQNx1   35917.1 um2   35798 buffers
   r02  24 channels   217074 cells   29065 DFFHQNx1   30740.1 um2   29803 buffers

The flops and their enable and reset gates make up most of it. The report
shows 35,952 OA211x2 and 33,856 NAND2x1 cells beside the 34,809 flops, which
is the enable and synchronous reset mux of each flop, because the kit has no
flop with either. A count by module on the elaborated RTL put the largest
shares in ``rx_extract`` (8,705 flop bits), ``ahb_regs`` (4,227), ``cm_cn``
(4,177) and the two ``gmp_sched`` copies (about 3,500 each with their state
tables).

Going from 32 to 24 channels removed 5,744 flops, about 710 a channel, so
about 12,000 flops do not scale with the channel count. We set ``CHANNELS`` to
24, the lowest count that the requirements accept and so the nearest to
50,000. The requirements' ceiling on the synthesized netlist (1.5 times the
planned size, buffers aside) is missed as well: 187,250 logic cells at 24
channels against 150,000. Both stay open.

What was not done: no area reduction of the RTL. The candidates we see are
the marks delay of ``rx_extract`` (the schedule could deliver the marks two
cycles earlier, 512 flops), the RX byte counters (the count equals Cm in force
when nothing is dropped, about 3,000 cells), the duplicate P tables of the two
``gmp_sched`` copies, and clock gates in place of the enable muxes on the
per-channel state.
