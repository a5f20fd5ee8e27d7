Jabiru-GMP integration notes
============================

Jabiru-GMP sits between one 200G framer port and the client fabric. The chip
carries four copies, one per line port, each with its own framer and FEC in
the notch of its L-shaped outline. These notes list what the chip, the framer
and the software around the block must provide or confirm. Port and register
behaviour is defined in *Jabiru-GMP interface*, and the derivations behind the
figures below are in *Jabiru-GMP specification*.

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
* take the 32 TX JC entries that start 64 cycles after the ``ln_tx_pstart``
  request, and present the received entries no later than 64 cycles before
  the next ``ln_rx_pstart``,
* run from the same line clock that the block has selected (``lclk_a`` at
  rate A, ``lclk_b`` at rate B), and keep both line clocks running during a
  rate switch,
* send and accept nothing on ``ln_*`` from the APPLY that changes
  ``RATE_SEL`` until ``STATUS.RATE_ACTIVE`` shows the new rate, because the
  block's line clock is being handed over in that window.

Port timing
~~~~~~~~~~~

Every ``ln_*`` port is registered at its pin inside the block. The block is
signed off with 40% of the line period outside it for ``ln_*``, 50% of the
``sclk`` period for ``cl_*`` and 55% of the ``hclk`` period for ``ahb_*``,
counted from the mean clock arrival at the block's port registers. That
arrival lies up to 350 ps after the clock pin. The framer's clock must reach
its own registers with the same latency, or the chip budget must cover the
difference within the framer's 40%. The clock tree run reports the block's
latency at SS in ``rate_a`` and ``rate_b``, and the Liberty view carries it.

The line pins sit on the inner vertical edge of the notch: ``ln_tx_*`` on its
lower half next to the inside corner, ``ln_rx_*`` on its upper half. The line
clocks sit on the notch's inner horizontal edge next to the corner.

Client interface
----------------

The client bus carries whole 32-byte words of one channel each, at most one
per ``sclk`` cycle, so the sum of the channels' data rates must stay below
230 Gb/s. An OTUC2 payload of about 209 Gb/s fits.

The region sizes assume that the client sends the next word of a channel
within 32 ``sclk`` cycles after ``cl_in_space`` rises, which a round-robin
client over 32 channels does. A client with a longer answer needs larger
regions than the specification's table gives. The egress side is sized for
``cl_out_tready`` being low only briefly. A long stall on egress is an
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
* Each channel's region must be at least the size that the specification
  derives from its number of tributary slots (for example 4 words for one
  slot and 16 words for five to eleven slots at rate A).
* A calendar whose regions, so sized, add up to more than 128 words is not
  supported. For example 31 one-slot channels and one nine-slot channel at
  rate A need 140 words and are not supported.

Rate switch
-----------

The switch from rate A to rate B and back is drain, switch and resume, by
the register sequence in *Jabiru-GMP interface*, "Rate switch". No byte is
lost or repeated on any channel. The clients must keep delivering bytes
until the block closes ``cl_in_space`` for the channel, because the Cm
already announced to the far end has to be covered. A client that stops on
its own leaves underflow, which the far end receives as 0x00 bytes.

A drain takes about three GMP periods (about 14 us at rate A and 18 us at
rate B), then the far end's egress empties and the clock is handed over in
about 5 ns. The framer side of the chip must switch its own clock and
overhead format in the same window.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``lclk_a``
     - 1.0625 GHz
     - line PLL, for OTUC2 ports
   * - ``lclk_b``
     - 625 MHz
     - line PLL, for OTU4 ports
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
crossing itself. The two line clocks are switched inside the block by a
glitch-free cell, so the chip must not switch them outside. ``test_mode`` is
a static input and must not change while the line clocks run.

Resets
------

``lrst_n``, ``srst_n`` and ``hrst_n`` are asynchronous, active low and
synchronised inside the block. Each must be held low for at least 100 ns,
and they may be applied in any order and at any time. At power-up, hold
``lrst_n`` and ``hrst_n`` low together, since only that returns the line
clock to rate A.

The framer and the AHB master must wait for the fourth rising edge of their
clock after the reset pin rises before the first request or transfer, because
the synchronisers hold the domain in reset for three edges. The client bus
needs no such care, since ``cl_in_tready`` and ``cl_out_tvalid`` stay low
until then.

A reset of one domain alone leaves the others running, as defined in
*Jabiru-GMP interface*, "Resets alone". After ``lrst_n`` alone the line
domain's copies of the calendar and channel settings are cleared, so software
must apply them again. The block gives no sticky indication of that reset,
only the level ``STATUS.LINE_IN_RESET``, so the reset controller should tell
software.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Supply
     - 0.7 V nominal, 0.63 V at SS
   * - Macros
     - 26 mW (16 x 1.5 mW and 4 x 0.5 mW, the specified allowance)
   * - Logic and clocks
     - 65 mW (plan estimate)
   * - Current per rail
     - about 130 mA at 0.7 V
   * - Supply pins
     - VDD and VSS straps on M7, 0.544 um wide, one pair every 10.8 um over
       the whole L
   * - Layers left to the chip above the block
     - M8 and M9

The power run on the workload's activity replaces the estimates.

The static drop limit is 3% per rail from the chip's bumps to the cells.
Because the drop in the chip grid and the drop inside the block add, the
limit is divided between the levels. The block keeps its own drop, from its
M7 pins down to the cells, within 1.5% (10.5 mV at 0.7 V), and the chip grid
must keep its drop from the bumps to the block's M7 pins within the other
1.5%. The chip grid
should run M8 straps across every M7 pin pair of the block. The block's IR
drop run is fed at its M7 pins and reports the block's share.

Hand-off views
--------------

The Makefile builds these views from the routed design:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the full layout, with the SRAM macros as empty cells
   * - LEF
     - the abstract of the L outline, pins and obstructions
   * - Liberty
     - one timing view at SS and one at FF, each written in its own session
   * - Netlist
     - the final Verilog netlist, scan inserted
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - one file per mode (``rate_a``, ``rate_b``, ``scan_shift``), each
       exception with its reason

The 128x64 and 32x46 memories are the kit's fakeregfile macros, which have an
abstract layout and a typical-only timing view. Their GDS cells are empty,
and every timing and power figure that involves them is an estimate. The
chip must replace them with real two-clock register files of the same size
and port timing, and check timing again.

The scan ports are 16 chains within single clock domains, shifted by
``tclk`` at 100 MHz with ``scan_en`` high. The chip's test controller should
hold ``test_mode`` high for the whole test, capture included.
