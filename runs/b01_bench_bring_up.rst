Bench bring-up
==============

The first runs of the top-level bench on the integrated RTL failed in every
sequence. These faults were found and fixed in the RTL, each against the
interface page:

.. list-table::
   :header-rows: 1

   * - Symptom in the bench
     - Cause
     - Fix
   * - Cn entry "Cm 0 Cn 0, expected Cm 0 Cn 39205"
     - ``cm_cn`` forced RX Cn to 0 while Cm was 0 or RX_EN low
     - the filter always runs and restarts only when Cm leaves 0
   * - Cm announced outside the range from the nominal Cn
     - TX_EN and CH_NOMINAL were copied in one cycle, so Cn loaded the old nominal
     - enables and drain are copied in the cycle after the settings
   * - rate B from reset: "transmit byte 0 is 3d, expected 80"
     - a period start came before P was known, and P = 0 gave a base of 16 at Cm 0
     - base is 0 while P is 0
   * - restart after ``lrst_n`` one byte late
     - with P = 0 the accumulator wrapped on every block
     - no wrap while P is 0
   * - "DRAINED reads 00fffffe", channel 0 never drained
     - the announce round read channel 0's counts one cycle before the last visit wrote them
     - the round waits one cycle when channel 0 is being visited
   * - ``test=backpressure`` at seeds 2, 5, 6, 7 and 11: data positions with no client byte after a drain
     - a drain that arrived between the two cycles of an announce visit closed the space flag against the owed count from before that visit's Cm
     - only a visit that saw the drain in its first cycle may close the flag
   * - PERIOD_ERROR set after a new SLOT_BLOCKS
     - the first period was measured against the old length
     - the check starts afresh after a new rate or SLOT_BLOCKS

Two failures were not RTL faults. The bench wrote DRAIN without APPLY and read
TX_TABLE_HI without its LO read, both against the interface page, and was
corrected. The ``resets`` and ``reset_min`` runs failed on requests and AHB
reads in the first three edges after a reset pin rose, while the reset
synchroniser still held the domain. The interface page now says that a port
is live from the fourth edge of its clock after the pin rises, and the bench
waits for it. With that, all eleven runs pass (272 and 160 Gb/s each way,
mapper latency 8 cycles), and so do ``test=backpressure`` at seeds 1 to 40 and
``test=switch_ab`` and ``test=switch_ba`` at seeds 1 to 8, run beside the
bench.

One more race is known and not fixed: when a resume and an announce visit fall
in the same cycle, the carried fraction is cleared while the next Cm keeps its
old value. After a completed drain both are 0, so it matters only if software
resumes a channel before DRAINED is set, which no run does.

The line clock cell's enable synchronisers had no reset, so in a four-state
simulation the line clock, and the rate register that it clocks, never left
X. The enables now come up on ``lclk_a`` while both ``lrst_n`` and ``hrst_n``
are low, the same state in which the applied rate clears.
