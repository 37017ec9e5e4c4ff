Sweetgale-WBL specification
===========================

Sweetgale-WBL is the multi-wavelength bonding layer of the optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each way.
Toward the die-to-die adapter it has a 256-bit valid/ready flit stream in each
direction. Toward the PHY it has eight receive lanes on their own recovered
clocks and eight transmit lanes on one shared PHY transmit clock.

The block has two levels. ``wbl_lane`` is one wavelength and is hardened once
and placed eight times. ``wbl_top`` holds the eight lanes, the striper, the
reassembler, the twelve SRAM macros, the reweighting controller and the
AXI4-Lite register file. The kit is ASAP7 and the main clock is 1.0625 GHz.

Port names, register addresses and bit fields are given in the interface
specification (``doc/interface.rst``). This document gives the behaviour.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Period (ns)
     - Relation
   * - ``core_clk``
     - ``core_clk``
     - 0.941176
     - main clock
   * - ``cfg_clk``
     - ``cfg_clk``
     - 1.882353
     - divide-by-2 of core_clk made outside, rising on core_clk's even edges, timed both ways
   * - ``rx_clk_0`` to ``rx_clk_7``
     - ``rx_clk[i]``
     - 1.9996
     - 500 MHz +-200 ppm, asynchronous to every other clock
   * - ``ptx_clk``
     - ``ptx_clk``
     - 2.000
     - asynchronous to core_clk
   * - ``scan_clk``
     - ``scan_clk``
     - 10.0
     - scan shift only

Every clock root, in each lane and in the top, passes through a clock mux
behind the ``wbl_clock_mux`` wrapper, which selects ``scan_clk`` when
``scan_mode`` is 1. Clock gates are the kit's ICG behind ``wbl_clock_gate``,
with the test enable on ``scan_en``.

Modes
-----

* ``func``: ``scan_mode`` = 0 and ``scan_en`` = 0.
* ``shift``: ``scan_mode`` = 1 and ``scan_en`` = 1. Every flop is clocked by
  ``scan_clk``, reset synchronizers are held released, and ``scan_out`` is
  driven by the last flop of each chain. In ``func``, ``scan_out`` is 0.

Each lane has three chains (core, rx and ptx flops) and the top has four of
its own (three on core_clk, one on cfg_clk), 28 in all. A chain stays on one
clock tree and never ends on the first stage of a synchronizer.

Line format
-----------

The PHY is a plain serializer. Every line word is 64 bits. Bit 0 of a word is
sent first. A transmit lane sends one line word in every ptx_clk cycle once
its transmit side is up.

.. list-table::
   :header-rows: 1

   * - Line word
     - Content
     - Scrambled
   * - data
     - one stream word
     - yes
   * - idle
     - ``64'h3C5A_96E1_0FD2_784B``
     - no
   * - marker header
     - ``64'hC7E5_1A9B_62F0_D834``
     - no
   * - marker fields
     - follows every header, fields below
     - no

Marker fields word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - lane
     - sending lane number
   * - 60:57
     - column
     - column number, modulo 16, the same on all lanes of a column
   * - 56:53
     - epoch
     - the sender's transmit epoch (announce) or the epoch it receives with (request)
   * - 52
     - type
     - 0 announce, 1 request
   * - 51:49
     - countdown
     - 7 idle, 3 to 0 during a switch; 4 to 6 are never sent and are treated as a CRC error
   * - 48:25
     - weights
     - weight of lane i in bits 25+3i+2 to 25+3i (0 to 4; 5 to 7 are treated as a CRC error)
   * - 24:16
     - count
     - data words sent on this lane since its previous marker, modulo 512
   * - 15:0
     - CRC
     - CRC-16/CCITT (x^16 + x^12 + x^5 + 1, initial value 16'hFFFF, no reflection, no final XOR) over bits 63:16, bit 63 first

Data words are scrambled by the self-synchronous scrambler of x^58 + x^39 + 1
(the 64b/66b scrambler), bit 0 first: ``s[n] = d[n] ^ s[n-39] ^ s[n-58]``,
where ``s`` is the sequence of scrambled data bits. Idle and marker words are
sent unscrambled and do not advance the scrambler or descrambler. The
transmitter's scrambler state is all ones after reset.

Receive lane
------------

The receive lane runs on its own rx_clk. ``rx_valid`` marks the cycles in
which ``rx_data`` holds a new 64-bit word at any bit alignment. Words are
captured at the pins.

Alignment. The aligner forms a 128-bit window from the newest valid word (bits
127:64) and the previous valid word (bits 63:0). The line word at bit offset
``o`` (0 to 63) is ``window[o +: 64]``. While unlocked, the aligner searches
all 64 offsets for an exact marker header. When it finds one at offset ``o``
and the next valid word at the same offset is a fields word with a good CRC,
its lane field equal to ``lane_id``, and legal countdown and weights, the lane
locks to ``o``. The first data word is written to the receive buffer only after
that first marker.

Classification. While locked, the line word at the locked offset is an idle
if it differs from the idle pattern in at most 2 bits, a marker header if it
differs from the header pattern in at most 2 bits, and data otherwise. The
differing bits of each recognized idle and header are counted by the margin
monitor. A scrambled data word falls within 2 bits of a pattern with
probability about 2^-51, or once in about 10^7 s on a link at full rate.

Markers. After a header the next word is taken as a fields word. A fields word
with a bad CRC, a foreign lane number or an illegal code is dropped and counted
(CRC errors). A good fields word is written to the receive buffer as a marker
entry. The receiver counts the data words it wrote since the previous marker,
modulo 512. If that count differs from the count field, the marker is still
delivered, with bit 0 of the entry set (slip) in place of the CRC, and the slip
is counted. Bits 15:1 of a delivered marker entry are 0.

Loss of lock. The lane loses lock after 4 markers in a row with bad fields
words, or when a header with a good fields word is seen at a different offset
(then it relocks at once to the new offset and counts a lock loss). A lane
that loses lock stops writing and reports its receive side down until it is
locked again.

Descrambler. Data words are descrambled in the same rx_clk stage as the
alignment, so a word is in the receive buffer one rx_clk cycle after capture.

Margin monitor. Over a window of ``MON_WINDOW`` recognized control words
(idles and headers, default 256) the monitor adds up the differing bits. At the
end of a window the error count ``e`` gives a candidate grade: 4 if ``e`` is at
most ``LIMIT4``, else 3 if at most ``LIMIT3``, else 2 if at most ``LIMIT2``,
else 1 if at most ``LIMIT1``, else 0 (defaults 2, 8, 32 and 128). A lower
candidate takes effect at once. A higher one takes effect only after two
windows in a row give it, and then rises by one step per window. An unlocked
lane has grade 0. After lock the grade starts at 4.

Weight and grade are the same scale: weight ``w`` carries ``w`` x 8 Gb/s.

Elastic buffers
---------------

Each lane has two elastic buffers of ``EB_DEPTH`` entries of 65 bits (64 data
bits and a marker flag): the receive buffer from rx_clk to core_clk and the
transmit buffer from core_clk to ptx_clk. Pointers cross in a cyclic Gray code
through two-flop synchronizers. For a depth that is not a power of two the
sequence is the middle ``2 x EB_DEPTH`` codes of the reflected Gray code of the
next power of two, so every step, the wrap included, changes one bit.

One-side reset. A reset of one side is synchronized into the other side, which
freezes its pointer compare before either pointer clears: request, freeze,
clear, release. No Gray pointer seen across the crossing ever changes by more
than one bit. After either side's reset both sides restart empty, and no entry
written before the reset is read after it.

Transmit lane
-------------

The transmit side reads the transmit buffer on ptx_clk. A marker entry is sent
as a header followed by a fields word, in two consecutive cycles. The pacer
fills in the lane number, the count of data words sent since the previous
marker and the CRC. The pacer sends at most ``w`` data words in any 4
consecutive ptx_clk cycles for the lane's weight ``w``. Markers are not paced.
It sends an idle in every cycle with nothing to send. The weight is taken from
the weights field of the last announce marker that it sent with countdown 0 or
idle, and is 4 after reset.

The lane returns one credit for each entry that the transmit side reads.

Chain buses
-----------

The top cannot route over the lanes, so the two word buses run through the
lanes as registered feedthroughs, one register stage per lane. ``txb`` travels
west from the top into lane 7 and on to lane 0. ``rxb`` travels east from lane 0
to lane 7 and into the top. Lane 0's ``rxb`` inputs are tied to 0.

Each bus carries four word slots (data, valid, marker flag) and a phase bit.
On phase 0 slot k belongs to lane k, on phase 1 to lane k+4. The phase bit
toggles every cycle. The top starts the ``txb`` phase and lane 0 starts the
``rxb`` phase. Each lane gets one slot every two core cycles, 34 Gb/s against
the 32 Gb/s line.

* ``txb``: a lane takes the word in its slot into its transmit buffer when the
  slot is valid, and clears the slot's valid bit on its output. The top sends
  a word to a lane only against a credit.
* ``rxb``: a lane puts the head of its receive buffer into its slot. It sets
  its bit of ``rxb_credit`` for one cycle per credit returned, its bits of
  ``rxb_rx_up`` and ``rxb_tx_up``, and its three bits of ``rxb_grade``. Other
  lanes' fields pass through registered.
* Register channel: requests travel on ``txb`` with a lane number and a tag.
  The addressed lane takes the request and answers on ``rxb`` with the same
  tag. One request is outstanding at a time.

A lane reports its receive side up when rx reset and core reset are both
released, the receive buffer's handshake is complete and the aligner is
locked. It reports its transmit side up when ptx reset and core reset are
released and the transmit buffer's handshake is complete.

Schedule
--------

The schedule is built from eight weights ``W[0..7]`` (0 to 4). Round ``r`` (0
to 3) lists, in lane order, every lane whose weight exceeds ``r``. The slot
table ``S`` is rounds 0 to 3 in order, of length ``L = sum(W)`` (1 to 32). A
table with ``L`` = 0 is never put in force. Stream word ``n``, counted from 0
after a marker column, goes to lane ``S[n mod L]``.

The group table gives for each slot ``p`` the number ``G[p]`` (1 to 4) of the
slots ``p, p+1, ...`` (modulo ``L``) taken in order before a lane repeats, at
most 4. With all weights 4 every ``G`` is 4. With weights 4,4,4,3,3,3,3,3
(``L`` = 27) slot 24 names lanes 0,1,2 and then 0 again, so ``G[24]`` = 3.

Transmit path (top)
-------------------

Flit ingress. ``tx_flit_data`` holds four stream words, word ``k`` in bits
64k+63 to 64k. A flit is 64 bytes, two beats. Accepted beats are written to
the 128-beat ingress buffer (four macros side by side). ``tx_flit_ready`` is a
register and is 1 only while the buffer has room for the beats that can still
arrive, and while every lane reports its transmit side up.

Striper. Each cycle the striper deals ``G[p]`` words (fewer if the ingress
buffer holds fewer) from the ingress buffer into the per-lane staging queues,
in schedule order, and advances ``p``. It stalls only when a staging queue that
it would write is full. Words of a lane whose transmit side is down are
discarded and counted. A lane's words leave its staging queue on ``txb`` in
its slot, against a credit.

Credits. The top holds one credit counter per lane. The counter starts at the
lane's credit limit, falls by one for each word sent and rises by one for each
returned credit. The credit limit is ``min(EB_DEPTH, 4w + 4)`` for the lane's
weight ``w`` in force, so that a slow lane cannot build a backlog that adds
skew beyond the deskew budget. When a lane reports its transmit side up, its
counter is reloaded.

Marker columns. The striper writes a column, one marker to every lane whatever
its weight, at a flit boundary of the stream:

* after ``AM_INTERVAL`` stream words since the last column (register, default
  32,768), or
* when ``MARKER_TIMER`` core cycles have passed since the last column
  (register, default 4,096), which keeps markers flowing on an idle link, or
* first after the striper leaves reset, and after every lane reports its
  transmit side up again following a transmit reset; in the latter case the
  staging queues are flushed first.

The slot pointer restarts at 0 after every column. Columns are numbered modulo
16 and alternate types: even columns announce, odd columns request.

Receive path (top)
------------------

Deskew FIFOs. Each lane has a 128-word FIFO on a ``fakeregfile_128x64``
macro, written with the data words from its ``rxb`` slot. Markers are not
stored in the macro. Each FIFO keeps the write positions and fields of its
unread markers in a two-entry queue of flops. A marker that arrives with the
queue full, or a word that arrives with the FIFO full, is dropped and counted
as an overflow, and the reassembler resynchronizes. A lane that is not in use
has its FIFO flushed.

Reassembler. Each cycle the reassembler reads up to ``G[p]`` words at slot
pointer ``p``. It stops early at the first slot whose lane has no data word
ready or has a marker next, and advances ``p`` by the number of words read. The
pointer update, including the occupancy and marker compare, is one cycle.
Words are assembled into flits. A complete flit leaves as two beats on
``rx_flit_*``, behind a beat register with a two-entry skid buffer. While
``rx_flit_ready`` is 0 the reassembler stops reading.

In-use lanes. A lane is in use when its receive side is up and it has been
popped in step at a column. A lane that reports down leaves the in-use set at
once. The slots of a scheduled lane that is not in use are read as words that
are always ready and invalid. A flit that holds such a word is dropped and
counted.

Column pop. The scheduled lanes are those with a non-zero weight in the table
in force that are in use. A column pops when every scheduled lane has a marker
next, and those markers agree on column, type and epoch. Other locked lanes
whose head marker agrees pop with it and join the in-use set; they never hold
a column back. A partly assembled flit at a pop is dropped and counted. If a
scheduled lane has a marker next while another scheduled lane has a data word
next, the streams have slipped: the reassembler discards words on every
scheduled lane up to its next marker, pops, and counts a slip. A head marker
that has waited ``MARKER_WAIT`` core cycles (default 256, about 120 words of
line time) without a pop is dropped and counted.

Resynchronization. After reset, an overflow, a slip, or an announce that
contradicts the epoch or table in force, the reassembler discards words until
an announce column with countdown idle or 0 pops, and loads the epoch and
table from that column.

Reweighting
-----------

Reweighting is hitless: the new schedule travels in-band with an epoch number,
and both ends switch at the same marker column.

* Request columns carry this end's receive grades (each capped by
  ``REQ_CAP``, and 0 for a lane that is down or not in use) and this end's
  receive epoch.
* Announce columns carry the sender's epoch and the table in force, with
  countdown idle (7), except during a switch.
* When a request column pops whose weights differ from the transmit table in
  force and sum to at least 1, and no switch is under way, the transmitter
  builds the new schedule and sends it with epoch e+1 in its next four announce
  columns with countdown 3, 2, 1 and 0. It deals with the new table from the
  column with countdown 0 on.
* The receiver records a countdown 3 with its epoch and table. Countdowns 2, 1
  and 0 must follow in sequence with the same epoch and table. At the column
  with countdown 0 the receiver swaps tables, so that both ends change at one
  stream position and no word is lost or reordered. A countdown out of
  sequence causes a resynchronization.

Only one switch is outstanding at a time.

Register file
-------------

The AXI4-Lite slave runs on cfg_clk. It handles one transaction at a time.
When a read and a write are both ready in the same cycle, the write is done
first. The address and data channels of a write may arrive in either order.
Lane registers are reached over the chain bus register channels. A lane access
while core reset is asserted, or one that gets no answer within 64 core
cycles, ends with SLVERR. A response whose tag does not match the request in
flight is dropped.

Resets
------

Each clock domain has its own active-low reset pin, asserted asynchronously
and released through a two-flop synchronizer. Flops use synchronous resets.
Every reset must be held for at least 64 ns, which covers 32 cycles of the
slowest clock and the elastic buffer handshakes. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - Resets the top and the core side of every lane. Both elastic buffers of
       every lane restart empty. ``tx_flit_ready`` and ``rx_flit_valid`` are 0.
       The striper starts with a marker column and the reassembler
       resynchronizes. Register values in core and cfg domain lane copies are
       not affected; lane accesses end with SLVERR.
   * - ``cfg_rst_n``
     - Resets the AXI slave and the register values. A lane access in flight
       is abandoned and its response dropped by tag.
   * - ``rx_rst_n[i]``
     - Resets lane i's capture, aligner, descrambler and monitor. Its receive
       buffer restarts empty, the lane reports its receive side down and
       leaves the in-use set, and its grade is 0. Other lanes carry on.
   * - ``ptx_rst_n``
     - Resets every lane's transmit side. The transmit buffers restart empty.
       The lanes report their transmit sides down, ``tx_flit_ready`` falls,
       staged words are discarded and counted, and when all lanes are up again
       the striper sends a marker column first.

Latency and throughput
----------------------

Eight lanes at 500 MHz carry 3.7647 words per core cycle. Markers take
2 words in 4,098 of each lane, leaving 3.7629, and 3.7621 with rx_clk
200 ppm slow, against the goal of 3.76 words per cycle each way.

Receive latency, lane 0, worst case, in core cycles: capture to buffer 2.1,
pointer synchronizer and slot wait 5.0, eight chain stops 8.0, FIFO write 1,
read 1, flit assembly and beat register 2. About 19, or 21 when a word spans
two captures, against the bound of 22, counted from the capture of the latest
word of a flit.

The transmit credit round trip for lane 0 is about 30 core cycles (eight
stops, buffer write, pointer to ptx_clk and paced read, pointer back, credit
onto ``rxb``, eight stops back, slot wait), or 14.1 words at 0.47 words a
cycle, so ``EB_DEPTH`` is at least 16.

Deskew. A FIFO holds 128 words against 100 words of wavelength skew (200 ns)
and about 4 words of chain skew, so ``rx_flit_ready`` may stay low for about
50 cycles at full rate before a FIFO overflows.
