Jabiru-GMP units and internal interfaces
========================================

This page fixes the module boundaries inside ``jabiru_gmp`` so that the units
can be written side by side. The port behaviour is in the interface page.
Names in ``code`` are module or signal names in ``rtl/``. ``C`` is
``CHANNELS``.

Domains and their clocks
------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock net in the top
     - Reset (synchronous, active high)
   * - line
     - ``lclk`` (output of ``line_clock_mux``)
     - ``l_rst``
   * - client
     - ``s_clk`` (``sclk`` through ``test_clock_mux``)
     - ``s_rst``
   * - AHB
     - ``h_clk`` (``hclk`` through ``test_clock_mux``)
     - ``h_rst``

Every register has a synchronous reset from its domain's ``reset_sync``.
Only the synchroniser stages inside ``sync_cell`` and ``reset_sync`` go
without. A register on a ``clock_gate`` takes its reset through the data
input, because the gate opens while the reset is high and the data is then 0.
``l_s_ready`` (line domain) and ``s_l_ready`` (client domain) are high while
the other domain is out of reset, through ``sync_cell``.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Notes
   * - ``sram_128x64``
     - ``wclk, wen, waddr[6:0], wdata[63:0], rclk, ren, raddr[6:0], rdata[63:0]``
     - One fakeregfile_128x64. ``rdata`` is valid in the cycle after ``ren``
       and holds until the next read. ``wmask_in`` is tied to all ones.
   * - ``sram_32x46``
     - ``wclk, wen, waddr[4:0], wdata[45:0], rclk, ren, raddr[4:0], rdata[45:0]``
     - One fakeregfile_32x46, same timing.
   * - ``sync_cell #(WIDTH, STAGES=2)``
     - ``clk, d[WIDTH-1:0], q[WIDTH-1:0]``
     - Synchroniser flops, no reset, never scanned.
   * - ``reset_sync``
     - ``clk, rst_n_async, test_mode, rst``
     - Asynchronous assertion, three-stage release. ``rst`` is low while
       ``test_mode`` is high.
   * - ``clock_gate``
     - ``clk, enable, test_enable, gclk``
     - ICG cell, ``test_enable`` from ``scan_en``. ``cm_cn`` and
       ``tx_ingress`` use one for each entry of their per-channel tables
       (see "Per-channel tables").
   * - ``test_clock_mux``
     - ``clk, tclk, test_mode, clk_out``
     - ``tclk`` when ``test_mode`` is high.
   * - ``line_clock_mux``
     - ``lclk_a, lclk_b, tclk, test_mode, sel_b, lclk, active_b``
     - One AO222 cell with enables from negative-edge synchronisers on each
       source; ``test_mode`` clears both line enables and sets the ``tclk`` one.

Memories in the top
-------------------

``u_ingress_r{0,1}_c{0..3}`` and ``u_egress_r{0,1}_c{0..3}`` are
``sram_128x64`` instances: row r, column c holds bytes 8c to 8c + 7 of each
32-byte word. ``u_tx_count``, ``u_tx_cmcn``, ``u_rx_cmcn`` and ``u_rx_count``
are ``sram_32x46`` instances, addressed by channel.

Ingress FIFO pointers
---------------------

``tx_ingress`` (client) keeps a write pointer per channel in words, 8 bits,
counting accepted words modulo 256. Word w of channel c lands at FIFO word
``BASE + (w mod 2^SIZE_LOG2)`` in both rows. The write pointers cross to the
line domain as Gray codes through ``sync_cell`` (2 stages).

The line side keeps a read pointer per channel in bytes, 13 bits: the upper
8 bits count whole words consumed, the low 5 bits the byte inside the word.
The upper 8 bits cross back to the client as Gray codes. A channel's region
has space when ``wp - rp_sync < 2^SIZE_LOG2``. The line side has
``32 x (wp_sync - rp_word) - rp_byte`` bytes available.

In ``tx_ingress`` the write pointer, its published Gray copy and the word
count of the period share one clock-gated entry per channel. An accepted word
reaches its entry two ``sclk`` cycles after acceptance, in the cycle of its
macro write. A second word of the same channel in the next cycle takes the
pointer and count from the write on its way instead of the entry. The space
flag adds the words still on their way to the entry, so it still falls in the
cycle after the word that fills the region. The count written into the TX
count table at the sweep also includes them.

A line or client reset flushes the FIFO: the resetting side raises
``flush`` for the other side through a one-stage ``sync_cell``, one stage
shorter than the pointers' two, and the other side masks its fill count with
it in the same cycle.

Egress FIFO pointers
--------------------

The mirror arrangement: ``rx_extract`` (line) keeps a write pointer per
channel in 8-byte chunks and a tail of at most 7 bytes, and ``rx_egress``
(client) keeps a read pointer per channel in words. Only the word part of the
write pointer crosses, as an 8-bit Gray code, because the chunk pointer can
move by four in one cycle while the word pointer moves by at most one. The
row map (128 x 4 bits, flops in the line domain) tells the reader which row
holds each chunk. It is written from the macro write registers, in the cycle
in which the macro takes the chunk, and the word pointer that covers the chunk
is published two line cycles later, so the reader never uses an entry that
is still changing.

A channel's final word (its tail and any partial word, sent when a received
Cm of 0 takes effect) is described by a record of end word and length, held in
line flops and announced by a toggle four line cycles before the rounded-up
word pointer is published.

Unit boundaries
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Talks to
   * - ``gmp_sched`` (TX and RX copies)
     - line
     - calendar and channel settings in, ``scan_en`` for the clock gates of
       its tables; per block: channel (also a cycle ahead, for the region
       lookup in ``tx_pack``), data count, accumulator and Cm/P for
       ``lane_marks``. The RX copy takes P from the TX copy.
   * - ``lane_marks`` (four copies)
     - line
     - 16 data marks per block from a, Cm and P
   * - ``tx_pack``
     - line
     - ingress macros' read ports, ``ln_tx_data``
   * - ``rx_extract``
     - line
     - ``ln_rx_data``, egress macros' write ports, row map
   * - ``tx_ingress``
     - client
     - ``cl_in_*``, ingress macros' write ports, TX count table write port
   * - ``rx_egress``
     - client
     - egress macros' read ports, row map, ``cl_out_*``, ``scan_en`` as the
       test enable of its clock gates
   * - ``cm_cn``
     - line, client
     - TX Cm per period for the schedule and ``jc_io``; TX Cm/Cn table write;
       TX count table read; RX Cn filter, RX Cm/Cn table, ``cl_cn_*``
   * - ``jc_io``
     - line
     - ``ln_tx_jc_*`` out, ``ln_rx_jc_*`` in, CRC-8, the received Cm of
       each channel that the RX ``gmp_sched`` takes at the period start
       (``rx_cm_next``), JC error counts
   * - ``ahb_regs``
     - AHB, line, client
     - ``ahb_*``, the apply handshake into line and client copies,
       status synchronisers, HCLK read ports of the TX Cm/Cn and RX count
       tables

Settings copies
---------------

``ahb_regs`` holds the registers and, behind the apply handshake, the copies
that the other domains use. Line domain outputs: ``ln_rate_b``,
``ln_slot_blocks[7:0]``, ``ln_cal_used[79:0]``, ``ln_cal_chan[79:0][4:0]``,
``ln_tx_en[C-1:0]``, ``ln_rx_en[C-1:0]``, ``ln_base[C-1:0][6:0]``,
``ln_size_log2[C-1:0][2:0]``, ``ln_nominal[C-1:0][25:0]``, ``ln_drain[C-1:0]``.
Client domain outputs: ``cl_tx_en``, ``cl_rx_en``, ``cl_base``,
``cl_size_log2``. Status inputs: line ``ln_drained[C-1:0]`` (level),
``ln_underflow_evt[C-1:0]``, ``ln_jc_error_evt[C-1:0]``,
``ln_period_error_evt``, ``ln_rx_overflow_evt[C-1:0]`` (one-cycle pulses),
``ln_rate_active`` (the synchronised ``lclk_b`` enable of the clock cell); client
``cl_rx_empty[C-1:0]`` (level), ``cl_overflow_evt[C-1:0]`` (pulses).

The copies that load together sit behind clock gates: each CAL word and each
CH_NOMINAL on the AHB side, the line calendar, the line and client enables,
and the base, size and nominal of each channel in the line domain. A gate is
enabled by the load or by the domain's reset, and the gated flops take their
data ANDed with not-reset, so that every one of them still has a synchronous
reset. CH_CFG on the AHB side and the client base and size are 10 or 12 bits
a channel, too few for a gate, and keep ordinary enables.

Pulses reach the AHB domain in batches, one for the line domain's 3C + 1
event bits and one for the client's C. The source ORs its pulses into
pending bits. When no batch is out, it copies the pending bits into a batch
register, clears them and flips a request toggle. The AHB side sees the
toggle through three ``sync_cell`` stages, ORs the batch into the sticky
status and returns the toggle as a taken level through two stages. Events
that come while a batch is out wait in the pending bits, so none is lost.
The reset level of the source takes two stages, so the AHB side sees a
source reset before the toggle that the reset clears and ignores that
batch. Events in flight when the line or client domain is reset are
dropped, as its reset clears them.

Table sweeps
------------

Each 32x46 table is written once per period by its source domain, entry by
entry for channels 0 to C - 1. The writer raises its sweep flag, waits 32 of
its own cycles, writes, and lowers the flag. A reader in another domain reads
only while it does not see the flag, through a two-stage ``sync_cell``.

The RX filter in ``cm_cn`` takes two line cycles a channel, so the RX Cm/Cn
entry of a channel is written one cycle after its RX count entry. The shared
flag ``rx_count_sweep`` falls with the last RX Cm/Cn write, one cycle after
the last RX count write.

Per-channel tables
------------------

Per-channel state that is written from one shared data bus sits in
clock-gated entries, one ``clock_gate`` for each entry. The gate opens for a
write of that entry or for the domain's reset, and the D input is the shared
write data with the reset (and any clear of that channel) folded in, so
every flop still has its synchronous reset. The entries are read through
one-hot AND-OR selects.

.. list-table::
   :header-rows: 1

   * - Unit
     - Entry
     - Bits
     - Written
   * - ``cm_cn``
     - next Cm, carried fraction, nonzero flag
     - 27
     - at the announce visit, or cleared while TX_EN is low
   * - ``cm_cn``
     - bytes owed
     - 19
     - at every visit of an enabled channel
   * - ``cm_cn``
     - TX Cn
     - 26
     - by the count pass, or loaded with ``CH_NOMINAL``
   * - ``cm_cn``
     - RX Cn and live flag
     - 27
     - by the RX filter
   * - ``tx_ingress``
     - word pointer, its Gray copy ``wp_gray`` and word count
     - 29
     - two cycles after each accepted word, with the macro write

A few one-bit flags stand in for clears that would otherwise need a write of
their own. A resume zeroes the carried fraction and TX_EN low zeroes the bytes
owed through a flag that the read masks, until the next write of the entry.
The first block of a period sets a flag of its own, and the read then takes
the channel's Cm in force in place of the bytes owed.
In ``tx_ingress`` the sweep of a channel marks its count as restarted, and
the next write starts the count from 0.

Crossings out of ``cm_cn``
--------------------------

``tx_hold`` (a draining channel whose announced bytes are covered) goes to
the hold synchroniser in ``tx_ingress``, and ``tx_drained`` to the status
synchroniser in ``ahb_regs``. Both leave ``cm_cn`` from a flop of their own,
with no logic between that flop and the ``sync_cell``, so neither can glitch
into the other domain. This adds one line cycle to both. The drain still
holds, because a channel is marked drained only after two visits in a row
(C line cycles apart) find it empty, which is longer than the flag's way to
the client and the last words' way back through the ingress pointers.
