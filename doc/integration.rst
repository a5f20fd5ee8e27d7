Jabiru-GMP integration notes
============================

Jabiru-GMP sits between one 200G framer port and the client fabric. The chip
carries four copies, one per line port, each with its own framer and FEC in
the notch of its L-shaped outline. These notes give what the chip, the framer
and the software around the block must provide or confirm. Port and register
behaviour is defined in *Jabiru-GMP interface*, and the derivations behind the
figures are in *Jabiru-GMP specification*.

The block is signed off: the whole sign-off run of r23 (``make signoff``
from a clean checkout, flow variant ``base_eco``) gave SIGNOFF PASS in
``rate_a``, ``rate_b`` and ``scan_shift`` at every corner. The clock trees
miss their own skew and insertion targets, which the chip's clock plan must
allow for; that and the other open rows are listed under "Open items", and
every measured figure below names the run that made it.

Outline and pins
----------------

The outline is an L, a box of 257.5 x 259.2 um with the upper-right notch of
103.7 x 116.6 um (0.403 of the width by 0.450 of the height) left to the
framer and FEC. The inside corner of the notch is at (153.8, 142.6) um. The
block routes signals on M1 to M7, and M8 and M9 are free for the chip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Ports
     - Layers
   * - Notch inner vertical edge (x = 153.8)
     - y 145.6 to 200.9
     - ``ln_tx_*``, 291 pins, next to the inside corner
     - M4, M6
   * - Notch inner vertical edge (x = 153.8)
     - y 200.9 to 256.2
     - ``ln_rx_*``, 290 pins
     - M4, M6
   * - Notch inner horizontal edge (y = 142.6)
     - x 156.8 to 160.8
     - ``lclk_a``, ``lclk_b``
     - M5
   * - West edge, lower part
     - y 3.0 to 129.6
     - ``cl_in_*``, 287 pins
     - M4, M6
   * - West edge, upper part
     - y 129.6 to 256.2
     - ``cl_out_*`` and ``cl_cn_*``, 346 pins
     - M4, M6
   * - South edge
     - x 12.9 to 25.8
     - ``sclk``, ``srst_n``
     - M5
   * - South edge
     - x 38.6 to 141.6
     - ``ahb_*``, ``hclk``, ``hrst_n``, 89 pins
     - M5, M7
   * - South edge
     - x 154.5 to 254.5
     - ``lrst_n``, ``tclk``, ``test_mode``, ``scan_en``, ``scan_in*``,
       ``scan_out*``, 36 pins
     - M5

Both line buses land on the notch's inner vertical edge, a pin about every
0.19 um with M4 and M6 in turn, so the framer should place its own line pins
straight across from them. The spans are those of the floorplan used since
run r14.

Framer interface
----------------

The payload word layout and the JC sideband are interface definitions of this
block and differ from ITU-T G.709, Annex D (generic mapping procedure) and the
ODTU4.ts and ODTUCn.ts mappings. The framer must translate between the two,
and the framer's owner must confirm each point below.

.. list-table::
   :header-rows: 1

   * - Point
     - This block
     - G.709
   * - Tributary slot layout in the payload word
     - 16-byte slot blocks at both rates, lanes 0 to 15 and 16 to 31 of a
       word, so a word carries at most two channels
     - OPU4 slots interleaved byte by byte, so one word can touch up to 32
       channels
   * - Stuffing unit
     - one byte (m = 8) at both rates
     - groups of ts bytes (ODTU4.ts) or 16 x ts bytes (ODTUCn.ts)
   * - GMP period
     - ``N x S`` blocks, 5 server frames at rate A (S = 238) and 8 at rate B
       (S = 95), marked by ``ln_tx_pstart`` and ``ln_rx_pstart``
     - one server frame or multiframe, depending on the mapping
   * - Cm transport
     - full 18-bit Cm per channel and period on ``ln_tx_jc_*`` and
       ``ln_rx_jc_*``, with a CRC-8 of the block's own
     - narrower Cm fields in the JC overhead (10 bits for ODTUCn.ts), spread
       over a multiframe

The framer must also:

* mark the first word of every GMP period with ``ln_tx_pstart`` and
  ``ln_rx_pstart``, and request at most one word a cycle,
* take the 24 TX JC entries that start 64 cycles after the ``ln_tx_pstart``
  request, and present the received entries no later than 64 cycles before
  the next ``ln_rx_pstart``,
* run from the same line clock that the block has selected (``lclk_a`` at
  rate A, ``lclk_b`` at rate B), and keep both line clocks running during a
  rate switch,
* send and accept nothing on ``ln_*`` from the APPLY that changes
  ``RATE_SEL`` until ``STATUS.RATE_ACTIVE`` shows the new rate, because the
  block's line clock is being handed over in that window.

Clocks and the line clock switch
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``lclk_a``
     - 1.0625 GHz
     - line PLL, for OTUC2 ports (rate A)
   * - ``lclk_b``
     - 625 MHz
     - line PLL, for OTU4 ports (rate B)
   * - ``sclk``
     - 900 MHz
     - client fabric
   * - ``hclk``
     - 250 MHz
     - system fabric
   * - ``tclk``
     - 100 MHz
     - scan, used only while ``test_mode`` is high

All clocks are mutually asynchronous, and the block synchronises every
crossing itself. The two line clocks enter the block separately and are
switched inside it by one AO222 cell, so the chip must not switch them
outside. The switch changes its output only while both line clocks are low,
and no high or low phase of the line domain clock may be shorter than 423 ps
(45% of the ``lclk_a`` period). A handover waits for two falling edges of
the old clock and then two of the new one, through the two-stage enable
synchronisers of the switch, so it takes about 5 ns (2 x 0.94 ns plus
2 x 1.6 ns). ``test_mode`` is a static input and must not change while the
line clocks run.

.. list-table::
   :header-rows: 1

   * - Line clock switch, shortest phase
     - Run r19
     - Limit
   * - RTL
     - 470.4 ps
     - 423 ps
   * - Routed switch, SS
     - 451.0 ps
     - 423 ps
   * - Routed switch, FF
     - 462.7 ps
     - 423 ps

The figures come from ``make check-switch``, which runs 32 seeds of 800
switches each on the RTL and on the switch cut from the routed netlist. In
run r14 the routed switch showed a runt high phase of 71.8 ps at SS, because
the tree build had put delay buffers ahead of the ``lclk_a`` synchroniser.
Since run r15 each synchroniser clock mux is fed from the AO222's own input
net, which keeps those buffers out.

The port budgets below count from the mean clock arrival at the block's
registers of each clock. The specification allows 350 ps of insertion from
either line pin, and the routed tree of run r19 has 469 ps from either pin
(``make check-targets``). The Liberty views carry the latency of the run
they are built from. The framer's clock must reach its own registers with
the same latency, or the chip budget must cover the difference within the
framer's share.

Resets
------

``lrst_n``, ``srst_n`` and ``hrst_n`` are asynchronous, active low and
synchronised inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Longest need inside the block
   * - ``lrst_n``
     - 100 ns
     - 12 ns (3 ``hclk`` cycles)
   * - ``srst_n``
     - 100 ns
     - 12 ns (3 ``hclk`` cycles)
   * - ``hrst_n``
     - 100 ns
     - 4.8 ns (3 ``lclk_b`` cycles)
   * - ``lrst_n`` and ``hrst_n`` together
     - 100 ns of overlap
     - 11 ns (handing the line clock back to ``lclk_a``)

The 100 ns figure would still hold for an ``hclk`` as slow as 30 MHz, so the
reset controller can use it for all three. The resets may come in any order
and at any time. At power-up, hold ``lrst_n`` and ``hrst_n`` low together,
since only that returns the line clock to rate A.

The framer and the AHB master must keep their first request or transfer
until the edge that *Jabiru-GMP interface*, "Clocks and resets", gives, since
the synchronisers hold the domain in reset for three edges. The client bus
needs no such care, since ``cl_in_tready`` and ``cl_out_tvalid`` stay low
until then.

A reset of one domain alone leaves the others running, as defined in
*Jabiru-GMP interface*, "Resets alone". After ``lrst_n`` alone the line
domain's copies of the calendar and channel settings are cleared, so software
must apply them again. The block gives no sticky indication of that reset,
only the level ``STATUS.LINE_IN_RESET``, so the reset controller should tell
software.

Port budgets
------------

Every ``ln_*`` and ``cl_*`` port is registered at its pin inside the block,
and the AHB-Lite slave answers from registers. The block is signed off with
the following share of each period outside it. Input and output delays count
from the mean clock arrival at the block's registers of that clock, with a
minimum delay of 0. Inputs are driven by a ``BUFx4`` and outputs drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``rate_a``
     - ``rate_b``
     - ``scan_shift``
   * - ``ln_*``
     - 40% of ``LCLK_A`` (376 ps)
     - 40% of ``LCLK_B`` (640 ps)
     - 50% of ``TCLK_LINE`` (5 ns)
   * - ``cl_*``
     - 50% of ``SCLK`` (556 ps)
     - 50% of ``SCLK`` (556 ps)
     - 50% of ``TCLK_CLIENT`` (5 ns)
   * - ``ahb_*``
     - 55% of ``HCLK`` (2,200 ps)
     - 55% of ``HCLK`` (2,200 ps)
     - 50% of ``TCLK_AHB`` (5 ns)
   * - ``scan_in*``, ``scan_out*``
     - 50% of the clock of the flop at the port's end of the chain
     - 50% of the clock of the flop at the port's end of the chain
     - 50% of the chain's ``TCLK`` domain clock (5 ns)
   * - ``lrst_n``, ``srst_n``, ``hrst_n``
     - one period of the domain clock, no hold check
     - one period of the domain clock, no hold check
     - one ``TCLK`` period, no hold check
   * - ``test_mode``, ``scan_en``
     - 5 ns, no hold check
     - 5 ns, no hold check
     - 5 ns, no hold check

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The
hand-off SDC of each mode holds these constraints with the reason for every
exception.

Client interface
----------------

The client bus carries whole 32-byte words of one channel each, at most one
per ``sclk`` cycle, so the sum of the channels' data rates must stay below
230 Gb/s. An OTUC2 payload of about 209 Gb/s fits.

The region sizes assume that the client sends the next word of a channel
within 32 ``sclk`` cycles after ``cl_in_space`` rises, which a round-robin
client over the 24 channels does. A client with a longer answer needs larger
regions than the specification's table gives. The egress side is sized for
``cl_out_tready`` being low only briefly, and a long stall on egress is an
overflow risk for fast channels.

FIFO capacity and regions
-------------------------

Each FIFO holds 128 distinct words of 32 bytes (4 KiB), not the 256 words
that its eight macros could hold, because the second row of macros serves
the second access per line cycle. Software must lay out the regions by these
rules:

* A region is ``2^SIZE_LOG2`` words, 4 to 128, starting at ``BASE``, and the
  same base and size apply in the ingress and the egress FIFO.
* Regions must not overlap and must lie inside the 128 words. The block does
  not check this.
* Each channel's region must be at least the size that *Jabiru-GMP
  specification*, "Region sizes" gives for its number of tributary slots
  (for example 4 words for one slot and 16 words for five to eleven slots
  at rate A).
* A calendar whose regions, so sized, add up to more than 128 words is not
  supported.

.. list-table::
   :header-rows: 1

   * - Calendar
     - Words
     - Supported
   * - Rate A, 24 channels of one slot
     - 96
     - yes
   * - Rate A, 16 channels of one slot and 8 of three slots
     - 128
     - yes
   * - Rate A, 23 channels of one slot and one of 17 slots
     - 124
     - yes
   * - Rate A, 21 of one slot, two of four slots and one of 11 slots
     - 116
     - yes
   * - Rate B, 24 channels of one to four slots
     - 96
     - yes
   * - Rate A, 20 channels of one slot and four of five slots
     - 144
     - no

The 11-slot row of the region table sits just past its formula (16.03 words
for a 16-word region). In the testbench the 116-word calendar runs with no
underflow or egress overflow, and the 11-slot channel's egress region holds
at most 461 of its 512 bytes (sign-off bench ``test=regions``, run r20).
That 51-byte margin is the one a slow client or a stalled egress sink will
use up first.

Rate switch
-----------

The switch from rate A to rate B and back is drain, switch and resume, by
the register sequence in *Jabiru-GMP interface*, "Rate switch". No byte is
lost or repeated on any channel. The clients must keep delivering bytes
until the block closes ``cl_in_space`` for the channel, because the Cm
already announced to the far end has to be covered. A client that stops on
its own leaves underflow, which the far end receives as 0x00 bytes.

A drain takes about three GMP periods: the rest of the period in which it
is applied, the period whose Cm was already announced, and the period that
carries the leftover bytes. A GMP period spans 5 server frames at rate A and
8 at rate B, each of about 1.17 us, so a drain takes about 17 us at rate A
and 28 us at rate B. Then the far end's egress empties and the clock is
handed over. The framer side of the chip must switch its own clock and
overhead format in the same window.

Power grid and IR drop
----------------------

The block's supplies are VDD and VSS straps on M7, 0.544 um wide, one pair
every 10.8 um over the whole L, and these straps are its supply pins. The
chip grid should run M8 straps across every M7 pin pair of the block.

The static drop limit is 3% per rail from the chip's bumps to the cells.
Because the drop in the chip grid and the drop inside the block add, the
limit is divided between the levels. The block keeps its own drop, from its
M7 pins down to the cells, within 1.5% (10.5 mV at 0.7 V), and the chip grid
must keep its drop from the bumps to the block's M7 pins within the other
1.5%.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Supply
     - 0.7 V nominal, 0.63 V at SS
     -
   * - Power on the testbench's workload activity
     - 165.8 mW, about 237 mA per rail at 0.7 V
     - r20, whole sign-off run
   * - Block's static drop, fed at the M7 pins
     - 1.36% (9.5 mV) against the 1.5% share (TT, workload power)
     - r20, whole sign-off run

The register files are the kit's typical-only models, so the power and drop
figures are estimates.

Scan
----

Scan replaces every flop except the synchroniser stages and stitches 16
chains, each inside one clock domain. The chains are shifted by ``tclk`` at
100 MHz with ``test_mode`` and ``scan_en`` high, and the chip's test
controller should hold ``test_mode`` high for the whole test, capture
included. ASAP7 scan flops have only an inverted output, so every chain
inverts between its flops, and the pattern generator must allow for that.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains (run r17)
     - Scan flops a chain (run r17)
   * - line
     - ``scan_in[0]``, ``[3]``, ``[4]``, ``[6]`` and ``[8]`` to ``[15]``
     - 1,771 (1,769 on chain 0)
   * - client
     - ``scan_in[1]``, ``[2]`` and ``[5]``
     - 1,315
   * - AHB
     - ``scan_in[7]``
     - 1,601

That is 26,796 scan flops, and one load of the longest chain takes 17.7 us.
Each chain ends on the ``scan_out`` of the same index.

In ``scan_shift`` ``TCLK`` reaches each domain through that domain's test
clock mux (the line clock switch for the line domain), and the constraints
put a generated clock on each mux output: ``TCLK_LINE``, ``TCLK_CLIENT`` and
``TCLK_AHB``. The paths between them are the functional crossings, which are
bounded and cut for hold as in the rates, since nothing captures them while
``scan_en`` is high. The domain trees differ in shift (the line tree arrived
about 240 ps after the AHB tree in run r14, with ``TCLK`` insertion up to
686 ps), so a chip chain that joins two of the block's chains of different
domains must be timed for hold across the join.

Hand-off views
--------------

``make views FLOW_VARIANT=name`` builds the views from the variant's final
database and GDS into ``build/views/name/``, and ``make check-views`` opens
each of them once with OpenROAD, OpenSTA or KLayout and fails on a missing or
unreadable one. It also reads each mode's constraints onto the netlist with
OpenSTA and fails when an output or a register input has no setup check. ``make signoff`` builds and checks them on the database of
the timing ECO.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``jabiru_gmp.gds``
     - the full layout, with the register files as empty cells
   * - Netlist
     - ``jabiru_gmp.v``
     - the final netlist, scan inserted, without fill, decap and tap cells
   * - Netlist with supplies
     - ``jabiru_gmp_supplies.v``
     - the same with the supply connections
   * - LEF
     - ``jabiru_gmp.lef``
     - the abstract of the L with the notch left free and the supply pins
       on M7
   * - SPEF
     - ``jabiru_gmp_nominal.spef``
     - the extracted parasitics. The kit has one extraction model, so one
       SPEF serves the SS and FF corners alike.
   * - SDC
     - ``jabiru_gmp_rate_a.sdc``, ``jabiru_gmp_rate_b.sdc``,
       ``jabiru_gmp_scan_shift.sdc``
     - the constraints of each mode, with the reason for every exception
   * - Liberty
     - ``jabiru_gmp_rate_a_ss.lib``, ``jabiru_gmp_rate_a_ff.lib``,
       ``jabiru_gmp_rate_b_ss.lib``, ``jabiru_gmp_rate_b_ff.lib``,
       ``jabiru_gmp_scan_shift_ss.lib``
     - timing models of the block, each made in a session of its own with
       one corner loaded and without the port driving cell, which the chip
       adds itself

The shift model relates every arc to ``tclk``. ``write_timing_model`` keeps
only arcs to clocks defined on ports, so the domain clocks of the shift
constraints are replaced there by ``TCLK``, which reaches the same registers
through the muxes. The shift constraints hold the scan flops' SE pins at 1
and leave ``scan_en`` and the clock gates' SE free, because with SE held high
OpenSTA passes no rising edge through the kit's ICG and the registers behind
the clock gates would go untimed. The model frees the scan flops' SE pins as
well, so ``scan_en`` keeps its arcs to every scan flop. The model then
carries setup and hold arcs for every ``scan_in`` and for ``scan_en`` and a
clock-to-output arc for every ``scan_out``, which ``make check-views``
requires. The chip's own shift constraints decide how ``scan_en`` is timed,
and a chip that times shift must hold the block's scan flop SE pins rather
than ``scan_en``, or the registers behind the block's clock gates go
untimed.

In run r23 the 13 views were built from the signed-off database (variant
``base_eco``) by ``make signoff`` and all opened by ``make check-views``.

The 128x64 and 32x46 memories are the kit's fakeregfile macros, which have an
abstract layout and a typical-only timing view. Their GDS cells are empty,
and every timing and power figure that involves them is an estimate. The
chip must replace them with real two-clock register files of the same size
and port timing, and check timing again.

Open items
----------

Run r23's whole sign-off run passed every check. Its own targets check
misses the clock tree row below, which ``signoff/pending`` holds.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure (run r23)
   * - Clock tree
     - Insertion 469 ps from ``lclk_a`` and 468 ps from ``lclk_b`` against
       350 ps, and skew ``LCLK`` 88, ``SCLK`` 135, ``HCLK`` 123 ps against
       80 ps (scan shift: line 88, client 157, AHB 123 ps; ``make
       check-targets`` on r23). Three attempts with the tree builder
       missed, and the scripted trunk is not built. Port register skew and
       clock slew pass at sign-off.
   * - Release
     - Release 1.0 is not made: ``signoff run --release`` allows nothing
       open and has not been run, and a clean ``make signoff`` took about
       ten hours on its machine against six.
