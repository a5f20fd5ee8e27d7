Jabiru-GMP interface
====================

Jabiru-GMP maps up to ``CHANNELS`` client streams (24 in this build) into the
256-bit payload words of one line port and demaps them again on receive. This
page defines what is seen at the ports and in the registers, fully enough to
verify the block from. Sizes and the floorplan are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``lclk_a``
     - Line clock for rate A (OTUC2 ports), 1.0625 GHz
   * - ``lclk_b``
     - Line clock for rate B (OTU4 ports), 625 MHz
   * - ``sclk``
     - Client fabric clock, 900 MHz
   * - ``hclk``
     - System fabric clock for the AHB-Lite slave, 250 MHz
   * - ``tclk``
     - Scan clock, 100 MHz, used only while ``test_mode`` is high
   * - ``lrst_n``
     - Line domain reset, active low, asynchronous assertion
   * - ``srst_n``
     - Client domain reset, active low, asynchronous assertion
   * - ``hrst_n``
     - AHB domain reset, active low, asynchronous assertion

All clocks are mutually asynchronous. The line domain runs on ``lclk_a`` or
``lclk_b``, selected by the applied rate (``CTRL.RATE_SEL``) through a
glitch-free switch inside the block. Every framer port (``ln_*``) is sampled
and driven on the rising edge of the selected line clock. The framer must
therefore run from the same line clock that the block has selected.

The switch changes its output only while both line clocks are low, so no high
or low phase of the line domain clock is shorter than 45% of the ``lclk_a``
period (423 ps) at any phase relation of the two sources. Both line clocks must
keep running while the rate is switched.

Each reset is synchronised inside the block to its own domain and must be held
low for at least 100 ns. That covers the three-stage synchronisers and the
flush handshakes to the other domains at the slowest clock (``hclk``).

Each domain leaves reset three edges of its own clock after its pin rises,
so the fourth rising edge of its clock after the pin rises is the first that
may sample a request or transfer. The framer must make no request, and the
AHB master no transfer, that an earlier edge samples. The client bus has its own
handshake, because ``cl_in_tready`` and ``cl_out_tvalid`` stay low until then.

Framer transmit port
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``ln_tx_req``
     - in
     - Request for one payload word
   * - ``ln_tx_pstart``
     - in
     - With ``ln_tx_req``: the request is for the first word of a GMP period
   * - ``ln_tx_valid``
     - out
     - ``ln_tx_data`` holds the word for the request made 8 cycles before
   * - ``ln_tx_data[255:0]``
     - out
     - Mapped payload word
   * - ``ln_tx_jc_valid``
     - out
     - One JC entry is presented this cycle
   * - ``ln_tx_jc_chan[4:0]``
     - out
     - Channel of the entry
   * - ``ln_tx_jc_cm[17:0]``
     - out
     - Cm of that channel for the next GMP period
   * - ``ln_tx_jc_crc[7:0]``
     - out
     - CRC-8 of the entry

The mapper latency is exactly 8 line cycles: ``ln_tx_valid`` is high in cycle
n + 8 exactly when ``ln_tx_req`` was high in cycle n, and ``ln_tx_data`` then
holds the word for that request. The framer may request in any cycle, at most
one word a cycle. ``ln_tx_data`` is zero while ``ln_tx_valid`` is low.

Framer receive port
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``ln_rx_valid``
     - in
     - ``ln_rx_data`` holds one received payload word
   * - ``ln_rx_pstart``
     - in
     - With ``ln_rx_valid``: the word is the first of a GMP period
   * - ``ln_rx_data[255:0]``
     - in
     - Received payload word
   * - ``ln_rx_jc_valid``
     - in
     - One received JC entry is presented this cycle
   * - ``ln_rx_jc_chan[4:0]``
     - in
     - Channel of the entry
   * - ``ln_rx_jc_cm[17:0]``
     - in
     - Received Cm for the next GMP period
   * - ``ln_rx_jc_crc[7:0]``
     - in
     - Received CRC-8 of the entry

Payload word layout
-------------------

Byte lane k of a word (k = 0 to 31) is bits ``[8k+7:8k]``. Lanes 0 to 15 form
block 0 and lanes 16 to 31 form block 1. Lane 0 is the first byte on the line.
Both rates use this layout. It is an interface definition of this block: the
framer presents the OPUC2 and OPU4 tributary slots as 16-byte slot blocks and
carries the full Cm on the JC sideband, which chip integration must confirm
with the framer (*Jabiru-GMP integration notes*, "Framer interface").

GMP period and calendar
-----------------------

A GMP period is ``N x S`` blocks long, where N is the number of calendar
entries (40 at rate A, 80 at rate B) and S is ``CTRL.SLOT_BLOCKS``, the number
of blocks that each tributary slot gets in one period. Block b of a period
(b = 0, 1, 2, ...) belongs to calendar entry b mod N. A period is therefore
``N x S / 2`` words long. With the OPUC2 and OPU4 payloads the calendar comes
out whole after 5 frames at rate A (S = 238, 4,760 words) and 8 frames at rate
B (S = 95, 3,800 words), so the GMP period spans 5 or 8 server frames. The
calendar position is carried across the frames inside a period and restarts
only at ``ln_tx_pstart`` (``ln_rx_pstart`` on receive). ``SLOT_BLOCKS`` must
be at least 8, so a period is at least 160 words long, and at most 204 at rate
B, so P fits 18 bits.

The framer marks the first word of every period with ``ln_tx_pstart`` and
``ln_rx_pstart``. A period start that arrives earlier or later than ``N x S /
2`` words after the previous one restarts the calendar there and sets
``IRQ_STATUS.PERIOD_ERROR``. The first period start after the line domain
takes a new rate or SLOT_BLOCKS is not checked. The line domain takes them
before APPLY_BUSY falls, so a framer that changes its period length applies
the new length to the period in progress once APPLY_BUSY is low, and starts a
new period at once where that period is already longer.

After an early period start, the data positions of the old period that were
cut off are not sent, and their client bytes stay in the region for the
periods that follow. After a late one, the calendar and the positions run on
past ``N x S`` blocks under the old Cm, so the extra data positions take the
next client bytes. In both cases the bytes that a channel still owes are
counted from the Cm of the new period, and a drain that starts after the
error announces exactly the bytes left in the region. A drain already under
way behaves as follows:

* After an early start, the cut-off bytes are included in the next leftover
  that the drain announces, so ``DRAINED`` can rise one period later.
* After a late start that comes when ``cl_in_space[c]`` has already closed,
  the extra positions have taken bytes that announced positions need. Up to
  as many data positions later in the drain find the region empty and are
  sent as underflows.

A calendar entry names one channel or is unused. A channel with n entries has
``P = 16 x n x S`` byte positions per period, numbered j = 1 to P in line
order. With Cm data bytes announced for the period, position j carries a data
byte exactly when ``(j x Cm) mod P < Cm``, the data and stuff rule of
ITU-T G.709, Annex D (generic mapping procedure), with m = 8. Every other
position of the channel, and every byte of an unused entry, is a stuff
byte and is sent as 0x00. Data bytes are taken from the channel's client
stream in order.

JC sideband
-----------

During period t the block sends, on the TX JC sideband, one entry for each
channel 0 to ``CHANNELS - 1`` in ascending order, in consecutive cycles
starting 64 cycles after the ``ln_tx_pstart`` request of period t. Each entry
carries the Cm that the channel will use in period t + 1 (0 for a stopped
channel or one with no calendar entry). The framer inserts it into the overhead. While
``ln_tx_jc_valid`` is low, in reset as well, ``ln_tx_jc_chan``,
``ln_tx_jc_cm`` and ``ln_tx_jc_crc`` are zero.

The CRC is CRC-8 with the polynomial x^8 + x^3 + x^2 + 1, initial value 0,
computed most significant bit first over the 23 bits ``{chan[4:0], cm[17:0]}``.

On receive, the framer presents the received entries in the same format, at
any time in period t up to 64 cycles before the next ``ln_rx_pstart``, at
most one a cycle. At the next ``ln_rx_pstart`` the
latest entry of each channel whose CRC is correct becomes that channel's Cm
for period t + 1. An entry with a CRC error is dropped, the channel keeps its
previous Cm, its bit in ``JC_ERROR`` is set, and its RX error count rises. A
channel for which no entry arrived keeps its previous Cm. Entries whose
channel is ``CHANNELS`` or more are ignored.

Client ingress
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``cl_in_tvalid``
     - in
     - AXI4-Stream valid
   * - ``cl_in_tready``
     - out
     - AXI4-Stream ready: high whenever the client domain and the line domain are both out of reset
   * - ``cl_in_tdata[255:0]``
     - in
     - 32 client bytes, byte 0 in bits [7:0] and first in the stream
   * - ``cl_in_tdest[4:0]``
     - in
     - Channel tag
   * - ``cl_in_space[CHANNELS-1:0]``
     - out
     - Per channel: the region can take one more word

Every accepted word carries 32 bytes of one channel. The client sends a word
for channel c only while ``cl_in_space[c]`` is high. The flag is high only
while the line domain's copy of TX_EN[c] is set and the calendar in force
gives channel c at least one entry, and it stays low for ``CHANNELS`` + 8
line cycles after the line domain takes a new calendar or rate. A channel
enabled without an entry therefore takes no client word, and a drain of it
sets ``DRAINED[c]`` within about three times ``CHANNELS`` line cycles. The flag falls in the
cycle after the word that fills the region is accepted, so the client sees it
before it sends the next one. A word for a channel whose flag is low, or whose
channel is not enabled, is dropped and sets the channel's ``OVERFLOW`` bit.

The ingress region of channel c is ``2^CH_CFG.SIZE_LOG2`` words starting at
word ``CH_CFG.BASE`` of the 128-word ingress FIFO. Regions must not overlap
and must lie inside the FIFO. The block does not check this.

Client egress
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``cl_out_tvalid``
     - out
     - AXI4-Stream valid
   * - ``cl_out_tready``
     - in
     - AXI4-Stream ready
   * - ``cl_out_tdata[255:0]``
     - out
     - Demapped client bytes, same byte order as ingress
   * - ``cl_out_tkeep[31:0]``
     - out
     - Byte enables: all ones except for a final word
   * - ``cl_out_tdest[4:0]``
     - out
     - Channel tag
   * - ``cl_out_tlast``
     - out
     - The last word of a channel's stream before it goes empty

The egress region of channel c has the same ``BASE`` and ``SIZE_LOG2`` in the
128-word egress FIFO. A chunk that finds its channel's egress region full is
dropped and sets bit c of ``RX_OVERFLOW``.

A channel whose RX_EN is low in the client domain's copy sends no word on
``cl_out``. The bytes that the line side demaps for it are dropped, so its
egress region never fills and ``RX_OVERFLOW`` is not set. After an APPLY
clears RX_EN, at most the five words already read from the region still go
out.

The egress serves the channels that have a complete 32-byte word in their
region in round-robin order, one word per ``sclk`` cycle while
``cl_out_tready`` is high. AXI4-Stream rules hold: once ``cl_out_tvalid``
rises, the word and its tag are held until ``cl_out_tready`` is high.

When a received Cm of 0 takes effect for a channel that has bytes left in its
region or tail, those bytes leave as a final word with ``cl_out_tkeep`` low
above the last byte and ``cl_out_tlast`` high. The channel then shows empty in
``RX_EMPTY``. A stream that ends exactly on a word boundary gets
``cl_out_tlast`` only if its last word is still unread when the Cm of 0 takes
effect, so the client must not rely on ``cl_out_tlast`` to find the end of a
stream. The client must take a channel's final word before that channel's
next stop.

Cn output
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``cl_cn_valid``
     - out
     - One entry this ``sclk`` cycle
   * - ``cl_cn_chan[4:0]``
     - out
     - Channel
   * - ``cl_cn_cm[17:0]``
     - out
     - Received Cm in force for the current RX period
   * - ``cl_cn_value[25:0]``
     - out
     - Filtered Cn, bytes per period with 8 fraction bits

Once per RX period the block presents one entry for every channel in
ascending order on consecutive ``sclk`` cycles, after the line domain has
written the RX Cm/Cn table for that period. Cn follows
``Cn(t+1) = Cn(t) + (Cm(t+1) x 256 - Cn(t)) / 8`` (arithmetic shift), starting
from ``Cm x 256`` at the first non-zero Cm after a period in force with Cm 0
(or after ``lrst_n``). The filter keeps running while Cm is 0 and while
RX_EN is low.

AHB-Lite slave
--------------

The slave accepts 32-bit accesses (``ahb_hsize`` = 2) to word-aligned
addresses with zero wait states, except for the table reads described below.
Other sizes and unmapped addresses answer with an OKAY response, read as 0 and
ignore writes. ``ahb_hresp`` is always OKAY. ``ahb_irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero.

Every register except CTRL, STATUS, DRAINED and RX_EMPTY resets to 0, and
DRAINED and RX_EMPTY reset to 1 for every channel. IRQ_STATUS.UNDERFLOW,
OVERFLOW and JC_ERROR are set whenever a bit of the per-channel register of
the same name is set, and are cleared only through IRQ_STATUS. RX_OVERFLOW
raises no interrupt. A line or client reset sets no status bit, but after
``lrst_n`` alone, period starts that do not match SLOT_BLOCKS 238 set
PERIOD_ERROR until the next APPLY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A470001
   * - 0x004
     - CTRL
     - RW
     - [0] RATE_SEL (0 rate A, 1 rate B); [15:8] SLOT_BLOCKS, reset 238
   * - 0x008
     - APPLY
     - W, R
     - Write [0] = 1: apply. Read [0]: apply in progress
   * - 0x00C
     - STATUS
     - RO
     - [0] APPLY_BUSY; [1] RATE_ACTIVE (the rate that the line domain runs); [2] LINE_IN_RESET; [3] CLIENT_IN_RESET
   * - 0x010
     - IRQ_STATUS
     - W1C
     - [0] APPLY_DONE; [1] UNDERFLOW; [2] OVERFLOW; [3] JC_ERROR; [4] PERIOD_ERROR
   * - 0x014
     - IRQ_ENABLE
     - RW
     - Same bits as IRQ_STATUS
   * - 0x018
     - DRAIN
     - RW
     - Bit c: drain channel c on transmit
   * - 0x01C
     - DRAINED
     - RO
     - Bit c: channel c is drained on transmit, or its TX_EN is low in the line domain's copy
   * - 0x020
     - RX_EMPTY
     - RO
     - Bit c: channel c has no byte in its egress region or tail
   * - 0x024
     - UNDERFLOW
     - W1C
     - Bit c: a data position of channel c found no client byte
   * - 0x028
     - OVERFLOW
     - W1C
     - Bit c: a client word for channel c was dropped
   * - 0x02C
     - JC_ERROR
     - W1C
     - Bit c: a received JC entry of channel c failed its CRC
   * - 0x030
     - RX_OVERFLOW
     - W1C
     - Bit c: a demapped chunk of channel c was dropped because its egress region was full
   * - 0x100 + 4i
     - CAL[i], i = 0 to 19
     - RW
     - Entry 4i + k in byte k: [7] used, [4:0] channel
   * - 0x200 + 16c
     - CH_CFG[c]
     - RW
     - [6:0] BASE; [10:8] SIZE_LOG2 (2 to 7); [16] TX_EN; [17] RX_EN (low: nothing of the channel is demapped, and its RX byte count is 0)
   * - 0x204 + 16c
     - CH_NOMINAL[c]
     - RW
     - [25:0] nominal Cn, bytes per period with 8 fraction bits
   * - 0x208 + 16c
     - TX_TABLE_LO[c]
     - RO
     - [17:0] Cm; [31:18] Cn[13:0]
   * - 0x20C + 16c
     - TX_TABLE_HI[c]
     - RO
     - [11:0] Cn[25:14]; [12] underflow in the last period; [13] drained
   * - 0x600 + 8c
     - RX_TABLE_LO[c]
     - RO
     - [17:0] bytes demapped in the last period; [25:18] JC errors (saturating), counted up to the sweep that writes the entry
   * - 0x604 + 8c
     - RX_TABLE_HI[c]
     - RO
     - [17:0] Cm in force in the current RX period

A read of a ``*_LO`` table register captures the whole 46-bit entry, and the
matching ``*_HI`` read returns the rest of that same entry, whatever channel
its address names. Every ``*_LO`` read waits one ``hclk`` cycle with
``ahb_hreadyout`` low while the table is read, and longer while the line
domain writes its once-per-period sweep of that table. If the sweep flag is
still seen after 95 cycles of waiting, the read goes ahead, so the wait is at
most 96 ``hclk`` cycles.

The sweep flag of the TX Cm/Cn table rises no earlier than the line clock
edge that takes ``ln_tx_pstart``, and it reaches the AHB domain through a
two-stage synchroniser. A ``TX_TABLE_LO`` read whose address phase is taken
at the first ``hclk`` rising edge after that line edge therefore waits only
its one cycle. The same holds for ``RX_TABLE_LO`` and the line edge that takes
``ln_rx_pstart``.

The TX Cm/Cn table entry holds Cm in bits 17:0, Cn in 43:18, the underflow
flag in 44 and the drained flag in 45. The RX count table entry holds the byte
count in bits 17:0, the JC error count in 25:18 and Cm in 43:26. The RX JC
error count saturates at 255 and is cleared only by ``lrst_n``.

Settings and the apply handshake
--------------------------------

CTRL, CAL, CH_CFG and CH_NOMINAL are registers of the AHB domain. The line
and client domains work from copies of their own. Writing APPLY copies, in one
handshake per domain, the rate, SLOT_BLOCKS and the calendar into the line
domain, and TX_EN, RX_EN and DRAIN of every channel into both domains, so
that APPLY starts, drains and stops channels. BASE, SIZE_LOG2 and CH_NOMINAL
are copied only for a channel whose TX_EN and RX_EN are both low in that
domain's current copy (a stopped channel), so a running channel keeps the
values it has. A domain whose own copy shows the channel stopped (for example
after its own reset) takes them even if the other domain's copy still runs.
While APPLY_BUSY is high, writes to CTRL, CAL, CH_CFG, CH_NOMINAL, DRAIN and
APPLY are ignored. An APPLY made while the line or client domain is in reset
completes when that domain leaves reset. APPLY_BUSY is high until both domains have taken
the copy, then IRQ_STATUS.APPLY_DONE is set. The rate, SLOT_BLOCKS and the
calendar are taken only while every channel is stopped in the line domain's
current copy, the one before this APPLY. An apply at any other time copies
none of them and leaves the line clock alone, so an APPLY that stops the last
channels and changes RATE_SEL takes no rate, and a second APPLY is needed.

A change of RATE_SEL switches the line clock when it is applied.
``STATUS.RATE_ACTIVE`` follows once the switch is complete.

Drain and resume
----------------

To stop channel c on transmit, software sets ``DRAIN[c]`` and writes APPLY. The block then:

1. keeps accepting client words until the bytes in the region cover every data
   byte that is already announced (the rest of the current period and the Cm
   sent for the next one), and then closes ``cl_in_space[c]``. Until the
   region covers them, each JC entry of the channel carries its regular Cm
   limited to half the region and at least 1, so that a small region can
   catch up;
2. lets words already in flight land, and announces the bytes left over as the
   next Cm (at most P a period);
3. announces 0 once every byte in the region is announced and
   ``cl_in_space[c]`` has been low since the channel's previous visit, at
   least ``CHANNELS`` line cycles, so that no word can still land. Where a
   visit finds the bytes covered with none left over while the flag has only
   just closed, the entry carries a Cm as in step 1 and the flag opens again
   for those bytes;
4. sets ``DRAINED[c]`` when the last byte of the channel has left in a word on
   ``ln_tx_data``.

To resume, software clears ``DRAIN[c]`` and writes APPLY. The channel's Cn restarts from
``CH_NOMINAL`` and ``cl_in_space[c]`` opens at once, so the client can fill
the region before the first non-zero Cm applies.

A channel started with ``DRAIN[c]`` already set takes no client word, and
``DRAINED[c]`` shows it once its first visit has found the region empty.

Software should resume a channel only after ``DRAINED[c]`` is set. A resume
applied earlier ends the drain the next time the block works out the
channel's Cm, which it does once a period ahead of the channel's JC entry.
From then on the channel announces regular Cm values, starting from
``CH_NOMINAL``. The resume and the write of that Cm can meet in one line
cycle, and then the write is lost. The JC entry for the next period repeats
the Cm in force, ``TX_TABLE_LO[c]`` holds the Cm that the drain worked out
(never 0 while bytes are still owed), and the regular Cm follows one period later.
No client byte is lost or repeated in either case.

A channel stopped before ``DRAINED`` loses its stream. Its announced data
positions go out as 0x00 without ``UNDERFLOW``, and bytes left in its
regions may come out first after its next start.

Transmit Cm and Cn
------------------

For each enabled channel, the line domain computes the Cm of period t + 1 at
the start of period t:

* Cn is kept with 8 fraction bits. It starts at ``CH_NOMINAL`` and follows
  ``Cn(t+1) = Cn(t) + (count x 256 - Cn(t)) / 16``, where count is the
  number of client bytes accepted in period t - 2 (the newest count that the
  client domain has written to the TX count table by then), clamped to ``CH_NOMINAL``
  plus or minus ``CH_NOMINAL / 1024``.
* Cm(t+1) is ``floor(Cn(t+1) / 256 + f(t))``, where f(t) is the 8-bit
  remainder carried from period t (f(t+1) keeps the new remainder), plus 1
  when the region is more than three quarters full at that point, minus 1
  when it is less than one quarter full, and is limited to 0 to P.

A data position that finds no client byte in the region is an underflow. It
is sent as 0x00 and counts as one of the period's Cm data bytes, the
channel's ``UNDERFLOW`` bit is set, and the missing client byte takes the
channel's next data position, so no client byte is lost and the stream gains
one 0x00.

Rate switch
-----------

A rate switch is drain, switch and resume:

1. Set ``DRAIN`` for every running channel, APPLY, and wait until ``DRAINED`` shows
   every channel, the received Cm in force (``RX_TABLE_HI``) is 0 for every
   channel, and ``RX_EMPTY`` shows every channel.
2. Clear TX_EN and RX_EN of every channel and APPLY.
3. Write RATE_SEL, SLOT_BLOCKS, the new calendar and the channel settings,
   and APPLY. Wait until APPLY_BUSY is low and RATE_ACTIVE shows the new rate.
4. Set TX_EN and RX_EN, clear DRAIN, and APPLY.

From the APPLY that changes RATE_SEL until RATE_ACTIVE shows the new rate,
the framer holds ``ln_tx_req`` and ``ln_rx_valid`` low.

No byte is lost or repeated across a switch on any channel.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``lrst_n``
     - Resets the schedulers, Cm and Cn state, the JC sideband and the line
       side of both FIFOs and all four tables, and flushes both FIFOs. The
       client side holds ``cl_in_tready`` low and ``cl_out_tvalid`` low until
       both domains are out of reset. The line copies of the calendar,
       SLOT_BLOCKS (238) and the channel settings are cleared, so software
       applies them again. Every table entry reads 0 after power-up and
       after ``lrst_n`` until the first sweep after the reset writes it,
       which follows the first ``ln_tx_pstart`` for the TX tables and the
       first ``ln_rx_pstart`` for the RX tables. The
       applied rate is kept, so the line clock does not change.
   * - ``srst_n``
     - Resets the client side of both FIFOs, the client copies of the channel
       settings and the Cn output, and flushes both FIFOs. The line side maps
       stuff (0x00) for every channel until both domains are out of reset.
       The client copies then show every channel stopped, so the bytes
       demapped between the end of ``srst_n`` and the next APPLY are dropped,
       and ``cl_out`` carries no byte demapped before the flush. Once that
       APPLY sets RX_EN again, the egress stream of each running channel
       resumes with the word that the line side is then filling, at an
       arbitrary byte demapped after the flush, and stays in order.
   * - ``hrst_n``
     - Resets the AHB slave, its registers, status and interrupts only.
       Traffic goes on unchanged with the settings last applied. An APPLY
       that ``hrst_n`` interrupts may be taken by the line domain, the client
       domain, both or neither, but always with the settings written before
       the reset, never with cleared ones, so software writes its settings
       again after the reset and applies them.

The applied rate is cleared to rate A only while ``lrst_n`` and ``hrst_n``
are both low. No port accepts a transfer while the logic behind it is in
reset: ``cl_in_tready`` and ``cl_out_tvalid`` are low while the client or line
domain is in reset, ``ln_tx_valid`` is low while the line domain is in reset,
and ``ahb_hreadyout`` is high and ``ahb_hrdata`` zero while ``hrst_n`` is
applied.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``test_mode``
     - High: every domain runs on ``tclk``
   * - ``scan_en``
     - Scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 scan chains, each within one clock domain

In functional use ``test_mode`` and ``scan_en`` are held low.
