First placement
===============

Run r04 took the 24-channel netlist through floorplan, global placement, scan
insertion, repair_design and detailed placement on 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - floorplan
     - about 1 min
     - 286.8 x 289.4 um, notch 0.398 W x 0.448 H, L core 66,020 um2
   * - global placement
     - 2,021 s
     - placed cell area 29,240 um2
   * - scan insertion
     - 38 s
     - 27,040 scan flops in 16 chains (12 line, 3 client, 1 AHB)
   * - repair_design
     - 187 s
     - 1,382 buffers in 22 nets
   * - detailed placement
     - 219 s
     - 208,044 cells

The floorplan check passed outline, utilization (50.0% of the L core),
macro legality, keep-outs, pin sides, layers and scan, and failed macro
orientation: the egress macros stood in R0 with their pins facing west, away
from ``rx_extract``. Both FIFO arrays are now mirrored so that their pins face
east towards the line-side logic. The early sign-off run passed lock and the
tap rule on this database.

Timing at the slow corner with ideal clocks and placement parasitics, before
any repair (``flow/report_placed.tcl``)::

   rate_a  LCLK_A  u_cm_cn.v2_idle                872.49  1159.45  -286.96 (VIOLATED)
   rate_a  SCLK    u_tx_ingress.word_count[10]   1047.93  1281.75  -233.83 (VIOLATED)
   rate_a  HCLK    ahb_hrdata[4] (output)        1680.00  1447.69   232.31 (MET)
   rate_b  LCLK_B  scan_out[4] (output)           752.00   463.03   288.97 (MET)
   rate_b  SCLK    u_tx_ingress.word_count[10]   1047.93  1281.75  -233.83 (VIOLATED)

TNS is -800.6 ns in ``rate_a`` and -69.1 ns in ``rate_b``. The line domain
meets 1.6 ns with margin and misses 941 ps by 287 ps, against the aim of
about -47 ps after placement. The two long paths are in the RTL: the visit
stage of the ``cm_cn`` announce scan, which reads the channel's owed and sent
counts and decides in one cycle, and the ``tx_ingress`` byte counter update,
which adds and selects 24 counters from the channel tag at the port. Both want
another pipeline stage. That RTL work, and timing repair in the flow, have
not been done.

The placed picture (doc/images/jabiru_gmp_placed.png) shows the flops (dark)
spread over the whole L, with the densest areas at the west edge and along
the lower band, and the FIFO arrays standing in the west half of both bands.
