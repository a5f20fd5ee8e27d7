Clock tree trial on the baseline
================================

Run r07 took the placed database of the committed RTL (``e91fc7c``, 218,000
cells, rebuilt from a clean cache as in r06) through the new clock tree stage
and stopped during global routing. It tried the stage's hooks on a full-size
database before the reworked RTL was ready: SLVT tree buffers (BUFx4, BUFx8,
BUFx12f), clock wires estimated on M5, the 40 register file clock pins taken
off before the tree and joined to the nearest leaf of their own tree after it,
and the constraints read again with ``::clock_tree_built`` set before timing
repair.

The tree builder itself took under a minute. The line tree under the AO222
serves 22,373 sinks, clustered to 2,761, with a path depth of 8 to 9 and 81
delay buffers. The clock figures from ``scripts/check_clock_tree.tcl`` in
``rate_a`` with estimated parasitics::

   FAIL rate_a LCLK_A: 22382 pins, skew 109.0 ps (limit 80), insertion 330.0 to 439.0 ps (limit 350)
   FAIL rate_a SCLK: 4778 pins, skew 222.6 ps (limit 80), insertion 395.0 to 617.6 ps
   FAIL rate_a HCLK: 2102 pins, skew 123.0 ps (limit 80), insertion 232.5 to 355.6 ps

On SCLK and HCLK the latest pin is a register file clock pin, so joining the
macros to the nearest leaf is not enough: the leaf nearest the pin is not the
earliest, and the pin's own load adds to it.

Timing repair after the tree was limited to the worst 10% of endpoints
(``TNS_END_PERCENT=10``) to keep the trial short. It took 805 s and moved the
worst setup slack from -393.1 to -222.1 ps (``u_tx_sched.s2_step_less_q``),
with 7,273 hold buffers, most of them on register file inputs and scan paths.
Global routing was stopped in pin access after 20 minutes, because the
reworked RTL had arrived and the baseline would not be routed.

What follows: the tree settings are tuned on the reworked design, which has
clock gates, and the register file pins need a leaf chosen by latency. The
scheduler's step subtract, the worst path here, was reworked in the RTL.
