Placement from a clean checkout
===============================

Run r06 is ``.ci/run`` in a fresh clone of commit ``9d7d727``, with an empty
HOME, as CI runs it. It is the first placement with both FIFO arrays facing
east and with the RTL fixes of the bench bring-up.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - cells after synthesis
     - 217,074
     - 218,484
   * - scan flops in 16 chains
     - 27,040
     - 27,136
   * - global placement
     - 2,021 s
     - 2,107 s
   * - utilization of the L core
     - 50.0%
     - 50.4%
   * - SLVT share
     - 5.5%
     - 6.0%
   * - rate_a LCLK_A WNS
     - -287.0 ps
     - -249.9 ps
   * - rate_a SCLK WNS
     - -233.8 ps
     - -222.0 ps
   * - rate_a TNS
     - -800.6 ns
     - -686.7 ns
   * - rate_b LCLK_B WNS
     - +289.0 ps
     - +265.9 ps

The worst line path has moved to the row map write in ``rx_extract``::

   LCLK_A u_rx_extract.rx_row_map[341]/D   875.65  1125.55  -249.91 (VIOLATED)
   SCLK   u_tx_ingress.word_count[271]/D  1048.95  1270.95  -222.00 (VIOLATED)

The lock, design and bench checks passed in the clone (bench 18 of 18). The
floorplan check of that commit still held the egress macros to the old
orientation and failed that one item. The corrected check (commit
``efb2d1f``) passes all eight items on the r06 database, and the target script
reports 50.4% utilization and 6.0% SLVT.
