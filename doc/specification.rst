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
* Capture, with ``scan_mode`` = 1 and ``scan_en`` = 0, is not signed off as a
  mode but must work: every flop takes its functional input on ``scan_clk``,
  reset synchronizers stay released, and the register channel answers.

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
   * - marker seed
     - follows every fields word: the transmitter's seed generator
     - no
   * - escape
     - ``64'h5AC3_0F96_B4E1_872D``, sent before a data word that lies close to a control pattern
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
     - 7 idle, 3 to 0 during a switch, always 7 in a request; 4 to 6 are never sent and are treated as a CRC error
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
where ``s`` is the sequence of scrambled data bits. Idle, escape, header and
fields words are sent unscrambled and do not advance the scrambler or
descrambler. The seed word stands in the sequence as the 64 scrambled bits
before the first data word after its marker: it sets the scrambler's state as
it goes out, and the receiver sets the descrambler's state from it, so the
state is seed bits 63:6, bit 63 the newest. The scrambler and descrambler
states are all ones after reset. The receiver takes the word that follows the
fields word of every header recognized at the locked offset as the seed,
whether that fields word passes its checks or not, and on a first lock or a
relock the word that follows the fields word at the new offset. The data
between two markers is therefore descrambled on its own, and a receiver
delivers correct data from its first marker on.

Seed generator. The generator runs the scrambler's recurrence with no data,
``g[n] = g[n-39] ^ g[n-58]``, 64 bits in every ptx_clk cycle, from all ones at
a ptx reset. The seed word is the generator's 64 bits of the cycle in which
the pacer sends the seed. Which bits a marker carries depends on the ptx_clk
cycle in which it goes out, which no payload decides, and seeds one cycle
apart are unrelated. Every line bit after a marker is a payload bit plus a
function of the seed, so a payload cannot choose the line bits. It cannot
place a header and a good fields word at another bit offset, and it meets a
control pattern, and with it an escape, with the probability of a random
word.

Escapes. A scrambled data word can take any value, also that of a control
word. The transmitter therefore checks every scrambled data word before it
sends it. A word that equals the idle, header or escape pattern in at least
four of its eight bytes is preceded by an escape word, and the scrambled data
word follows unchanged in the next cycle. Every word that differs from a
pattern in at most 4 bits (twice the receiver's tolerance of 2 bits) is among
them, and a random word, so any payload (see "Seed generator"), is escaped with
a probability of about 5 x 10^-8. The
escape is not a data word. It is not paced, is not counted in the count field
of the next marker and does not advance the scrambler. The buffer entry is
read, and the scrambler advanced, only in the cycle in which the data word
itself goes out. The escape cycle sends no data, so the pacing window always
lets the data word follow at once. The escape pattern differs from the idle
pattern in 40 bits and from the header pattern in 30 bits.

Receive lane
------------

The receive lane runs on its own rx_clk. ``rx_valid`` marks the cycles in
which ``rx_data`` holds a new 64-bit word at any bit alignment. Words are
captured at the pins. A word with ``rx_valid`` low is never used, also right
after an rx reset.

Alignment. The aligner forms a 128-bit window from the newest valid word (bits
127:64) and the previous valid word (bits 63:0). The line word at bit offset
``o`` (0 to 63) is ``window[o +: 64]``. While unlocked, the aligner searches
all 64 offsets for an exact marker header. When it finds one at offset ``o``
and the next valid word at the same offset is a fields word with a good CRC,
its lane field equal to ``lane_id``, and legal countdown and weights, the lane
locks to ``o``. The first data word is written to the receive buffer only after
that first marker. An exact header whose next word fails these checks while
the lane hunts counts as a CRC error.

Classification. While locked, the line word at the locked offset is an idle
if it differs from the idle pattern in at most 2 bits, a marker header if it
differs from the header pattern in at most 2 bits, an escape if it differs
from the escape pattern in at most 2 bits, and data otherwise. The word that
follows an escape at the locked offset is data whatever its value. The
differing bits of each recognized idle, header and escape are counted by the
margin monitor. Because every data word near a control pattern is escaped, no
data word is taken for a control word on a clean line. With bit errors it
takes at least 3 errors in one word, as it does for a control word to be taken
for data.

Scrambled data can still show the exact header pattern at another bit
offset, across two line words, with the probability of random bits. The lane
relocks to that offset only if the next 64 bits there also pass the fields
checks (CRC-16, lane number and legal codes). Since the seed sets every line
bit after a marker, no payload can make this more likely.

Markers. After a header the next word is taken as a fields word, and the
word after it as the seed (see "Line format"). A good
fields word is written to the receive buffer as a marker entry. The receiver
counts the data words it wrote since the previous marker, modulo 512. If that
count differs from the count field, the marker is still delivered, with bit 0
of the entry set (slip) in place of the CRC, and the slip is counted. The
marker of a first lock is delivered with slip 0, because there is no earlier
count, and the marker of a relock at a new offset is checked as usual.

A fields word with a bad CRC, a foreign lane number or an illegal code is
counted as a CRC error. While the lane is locked it is written to the receive
buffer as a bad marker entry, unless it is the fourth bad one in a row (see
"Loss of lock"). A bad marker does not restart the data word count, so the
count of the next good marker covers both intervals. The marker entries are:

.. list-table::
   :header-rows: 1

   * - Entry
     - Bits 63:16
     - Bits 15:2
     - Bit 1 (bad)
     - Bit 0 (slip)
   * - good marker
     - fields word bits 63:16
     - 0
     - 0
     - count check failed
   * - bad marker
     - 0
     - 0
     - 1
     - 0

Loss of lock. The lane loses lock after 4 markers in a row with bad fields
words, or when a header with a good fields word is seen at a different offset
(then it relocks at once to the new offset and counts a lock loss). A header
at another offset whose next word fails the checks causes no relock and is not
counted, and the word at the locked offset is handled as usual. A lane that
loses lock stops writing, reports its receive side down until it is locked
again, and empties its receive buffer through the handshake of a one-side
reset (see "Elastic buffers").

Descrambler. Data words are descrambled in the same rx_clk stage as the
alignment, so a word is in the receive buffer one rx_clk cycle after capture.
The descrambler advances only on data words and seed words at the locked
offset.

Margin monitor. Over a window of ``MON_WINDOW`` recognized control words
(idles, headers and escapes, default 256) the monitor adds up the differing
bits. At the
end of a window the error count ``e`` gives a candidate grade: 4 if ``e`` is at
most ``LIMIT4``, else 3 if at most ``LIMIT3``, else 2 if at most ``LIMIT2``,
else 1 if at most ``LIMIT1``, else 0 (defaults 2, 8, 32 and 128). A lower
candidate takes effect at once. Windows are counted from lock. At the end of a
window whose candidate is higher than the grade, the grade rises by one step
if the previous window's candidate was also higher than the grade. An unlocked
lane has grade 0. After lock the grade starts at 4. The error sum of a window
saturates at 511, and a ``MON_WINDOW`` of 0 closes a window at every control
word.

``MON_WINDOW`` and ``MON_LIMITS`` are written on core_clk and reach the
monitor as one held word through a request and acknowledge toggle handshake,
so the monitor never works with a mix of old and new bits. A write takes
effect a few rx_clk cycles later. After an rx reset the monitor works with the
reset values of both registers until the handshake delivers the current ones
(see "Elastic buffers").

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

Other crossings. Words that cross between a lane's clocks outside the buffers
travel as held words with a request and acknowledge toggle handshake.

.. list-table::
   :header-rows: 1

   * - Word
     - Source clock and reset
     - Target clock and reset
     - Reset value
   * - grade and bit offset
     - rx_clk, rx reset
     - core_clk, core reset
     - 0
   * - transmit weight
     - ptx_clk, ptx reset
     - core_clk, core reset
     - 0
   * - ``MON_WINDOW`` and ``MON_LIMITS``
     - core_clk, core reset
     - rx_clk, rx reset
     - the register defaults

The source changes its held word only while no request is in flight (its
request equals the acknowledge it sees), and it starts the next request in
the same cycle. A request in flight is never withdrawn in the source's reset,
so the target never takes a mix of old and new bits across a source reset.
A target reset held for its minimum length clears every toggle in flight,
so the target never takes a word as it changes either. A round, from one
request to the next, takes about three cycles of each clock. While its reset is asserted,
the source sends the reset value as soon as no request is in flight, and the
target holds it within two rounds. The target acknowledges its first request
after its own reset without loading it, because at power-on that request may
carry an undefined word. It keeps the reset value until the second request
delivers the current word.

An rx reset alone therefore clears the grade and bit offset that
``LANE_STATUS`` shows within two rounds, and a core reset alone returns the
monitor settings at the rx side to their defaults within two rounds. Single
bits, such as lock and the counter request and its acknowledge, cross through
two-flop synchronizers.

Transmit lane
-------------

The transmit side reads the transmit buffer on ptx_clk. A marker entry is sent
as a header, a fields word and a seed word, in three consecutive cycles. The pacer
fills in the lane number, the count of data words sent since the previous
marker and the CRC. The pacer sends at most ``w`` data words in any 4
consecutive ptx_clk cycles for the lane's weight ``w``. Markers are not paced.
It sends an idle in every cycle with nothing to send. The weight is taken from
the weights field of the last announce marker that it sent with countdown 0 or
idle, at the moment its fields word is sent, and is 4 after reset.

``ptx_valid`` rises at the first completed buffer handshake after a ptx reset
and stays 1 until the next ptx reset. While core reset is asserted and the
transmit side is up, the lane sends idles.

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
  slot is valid and its transmit buffer is up and not full, and then clears
  the slot's valid bit on its output. A word that is not taken passes on with
  its valid bit set. The top sends a word to a lane only against a credit.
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
register. It is 0 while core reset is asserted, and otherwise 1 only while the
buffer has room for the beats that can still arrive and every lane reports its
transmit side up. It falls within two cycles of the first lane reporting its
transmit side down, and within 11 core cycles of ``ptx_rst_n`` asserting.
Beats are accepted until it falls.

Striper. Each cycle the striper deals ``G[p]`` words from the ingress buffer
into the per-lane staging queues, in schedule order, and advances ``p``. When
the ingress buffer holds fewer words, it deals exactly those, the first slots
of the group. Each staging queue holds two entries. The striper stalls, for
the whole group, only when a lane that it would write has a full staging
queue or no credit. It does not deal in the cycle after a column. Words of a
lane whose transmit side is down are discarded and counted (``TX_DROPS``). A
lane's entries leave its staging queue on ``txb`` in its slot.

Credits. The top counts the outstanding entries of each lane, which are the
words and markers written into its staging queue and not yet returned as
credits by the lane. An entry may be written only while the count is below the lane's credit
limit ``min(EB_DEPTH, 4w + 1)``, where ``w`` is the lane's weight in the
transmit table in force. The count rises when the striper writes an entry and
falls by one for each returned credit. A weight change at a switch changes
only the limit, so a lane whose limit falls simply waits until enough credits
have returned. When a lane reports its transmit side up, its count is cleared.

The limit keeps every lane's transmit backlog near 16 line cycles whatever its
weight, because four data words for each unit of weight drain in 16 ptx_clk
cycles. The one extra entry is room for a marker. A weight-1 lane with a full
backlog holds 4 data words and a marker, 19 ptx_clk cycles of line time. This
bounds the skew that a slow lane adds (see the deskew budget below). A
weight-0 lane can still take its markers.

Marker columns. The striper writes a column, one marker to every lane whatever
its weight, at a flit boundary of the stream:

* after ``AM_INTERVAL`` stream words since the last column (register, default
  32,768), or
* when ``MARKER_TIMER`` idle cycles have passed since the last column
  (register, default 4,096), which keeps markers flowing on an idle or lightly
  loaded link, or
* first after the striper leaves reset, and after a transmit reset (below).

An idle cycle is a core cycle in which the next stream word is not waiting at
the ingress buffer's output. The cycles in which an arriving word is on its
way to the output count as idle. Idle cycles are counted in every state of the
striper, need not be consecutive, saturate at 2^20 - 1 and restart at every
column. A saturated link has no idle cycles, so its columns come only from
``AM_INTERVAL`` and the throughput figures below hold.

Column spacing. The striper keeps its columns far enough apart for the
receive side to deskew them. An ``AM_INTERVAL`` below 2,048 words acts as
2,048, and a ``MARKER_TIMER`` below 512 idle cycles acts as 512. The registers
still read back the values written. At full rate with all weights 4, 2,048
stream words are at least 256 data words on a lane, which is 512 ns of line
time, and 512 idle core cycles are at least 482 ns. Both are well above the
200 ns of wavelength skew plus the 36-cycle table build and the spread of the
chain buses. An early lane therefore never has more than its two queued
markers (see "Receive path (top)") before the late lane's marker of the same
column arrives. The first column after reset and the restart column after a
transmit reset do not wait for the minimum spacing.

When two of these conditions meet in one cycle, one column is written and both
counts restart. The slot pointer restarts at 0 after every column. Columns are
numbered modulo 16 and alternate types: even columns announce, odd columns
request. A column written after core reset is number 0. A ptx reset does not
restart the numbering, so the restart column takes the next number.

Restart after a transmit reset. From the first lane that reports its transmit
side down until the restart column, no lane takes a word. The striper deals,
and discards, only up to the next flit boundary and then holds. Once every
lane reports its transmit side up and the stream is at a flit boundary, it
flushes the staging queues and writes the column. Words still in the ingress
buffer are kept and sent after the column, so no stale state precedes a
marker. The first column after core reset follows the same rule.
``TX_DROPS`` counts data words only, including the flushed staging entries.
Words already on ``txb`` or in a lane's transmit buffer when its transmit side
goes down are lost and not counted.

Receive path (top)
------------------

Deskew FIFOs. Each lane has a 128-word FIFO on a ``fakeregfile_128x64``
macro, written with the data words from its ``rxb`` slot. Markers are not
stored in the macro. Each FIFO keeps the write positions, fields and bad bits
of its unread markers in a two-entry queue of flops. A FIFO is nearly full when it
holds 125 words or more, a flag that is registered for one cycle. A marker
that arrives with the queue full, or a word that arrives with the FIFO full,
is dropped and counted as an overflow (``OVERFLOWS``), and overflows of
several lanes in one cycle are each counted. The lane's FIFO is then
flushed completely, markers included, because the lost word can lie behind a
marker that is still queued. A lane whose receive side is down has its FIFO
flushed in the same way.

Lane sets. A table lane has a non-zero weight in the receive table in force. A
lane is in use when its receive side is up and it popped with the last column
or joined after it (below). A scheduled lane is a table lane that is in use.
The lanes that take part in pops are the scheduled lanes, or every lane whose
receive side is up while the reassembler resynchronizes. Data words that reach
the head of a lane that is not scheduled are discarded, and so is every data
word while the reassembler resynchronizes. A lane that is up but not scheduled
therefore keeps its markers.

Reassembler. Each cycle the reassembler reads up to ``G[p]`` words at slot
pointer ``p``. The slot of a table lane that is not in use is read as a word
that is always ready and invalid, with two exceptions. The reader waits at the
slots of an awaited lane (below). At the first word of a flit such a slot is
read only while some scheduled lane has a data word next, and otherwise the
reader waits there. Columns lie on flit boundaries, and a scheduled lane with
a data word next shows that the interval goes on past that boundary. When
every scheduled lane has its marker next, the reader therefore stops at the
boundary and the column pops. The read stops early at
the first slot of a scheduled lane that has no data word ready or has a marker
next, and advances ``p`` by the number of words read. Words of a group that
pass the end of a flit belong to the next flit. The pointer update, including
the occupancy and marker compare, is one cycle. A complete flit leaves as two
beats on ``rx_flit_*``, behind a beat register with a two-entry skid buffer. A
flit that holds an invalid word is dropped and counted (``RX_DROPS``) when it
completes.

The reader does not look at ``rx_flit_ready``. It completes a flit only when
the first beat is sure of a place in the beat register or the skid buffer one
cycle later, and it writes words 4 to 7 of a flit only when the previous
second beat is sure to have left the assembly register. Reading therefore
stops once the beat register and the skid buffer are full.

Column pop. A column pops when every lane that takes part, and every joining
lane (below), has a marker next and those markers agree on column, type and
epoch. The countdown and weights are taken from the lowest-numbered of these
lanes. Every lane whose receive side is up and whose head marker agrees pops
with the column. After every pop the in-use set is exactly the lanes that
popped. A partly assembled flit at a pop is dropped and counted. Reading,
discarding and pops pause for the cycle after every pop, so the words behind a
column stay in the FIFOs until the weights taken from it are in force. When a
column loads or records a table (see "Reweighting"), reading and pops also
wait until the receive tables are built, about 36 cycles.

Late pop. Because of wavelength skew a lane can see its marker after the
column has popped. A head marker that agrees with the last popped column, on a
lane whose receive side is up, pops on its own at once. It does not do so in
the cycle of a pop, in the cycle after it, or while the tables are built. The
lane joins the in-use set at once only if it had weight 0 in the table in
force before that column and the reader has not yet passed its slots, that
is, if the lane is still awaited (below) or has weight 0 in the table now in
force. Any other late lane becomes joining and is in use from the next column.
After a pop made while resynchronizing, every lane counts as having non-zero
weight in the table before the column, and while the reassembler is still
resynchronizing a late pop only removes the marker.

Joining lanes. A joining lane takes part in the next pop, and it is in use
after that pop if its marker agrees. The pop stops waiting for joining lanes
once the head marker of a lane that takes part has waited ``MARKER_WAIT``
cycles, or once the FIFO of a lane that takes part is nearly full. The column
then pops without them. A lane that is left out can pop late and join at a
later column. Until it joins, its slots are read as invalid, so a lane never
joins in the middle of the words that it carries for an interval.

Awaited lanes. At a pop made in step, every lane whose receive side is up, that
did not pop and that had weight 0 in the table in force before the column
becomes awaited. The reader waits at the slots of an awaited lane instead of
reading them as invalid. The wait ends when the lane pops late and joins, when
its marker is dropped, when its receive side goes down, or ``MARKER_WAIT``
cycles after the pop. A lane that is added at a switch column and is the
latest to see that column therefore holds no column back, and no flit is lost
while its late marker and its words arrive.

Slips. If the lane at the slot pointer is scheduled and has a marker next while
another scheduled lane has a data word next, the streams have slipped. A column
is also a slip when the marker of a lane that popped with it, and that was
scheduled in the cycle of the pop, has the slip bit set, or when it pops in
step and its number does not follow the last popped column (modulo 16). The
number check covers announce and request columns alike. A late pop does not
change the last popped column. The reassembler resynchronizes, and the popped
column is then handled as one popped during resynchronization.

Marker wait. A head marker that has been next in its FIFO for ``MARKER_WAIT``
core cycles (default 288, about 135 words of line time) without popping is
dropped and counted (``MARKER_DROPS``). While the reassembler resynchronizes, a
head marker whose FIFO is nearly full is dropped at once and counted in the
same way, and so is a head marker with a second marker queued behind it,
because a third marker would overflow the queue. Several lanes can drop a
marker in one cycle, and each drop is counted. A lane whose marker is dropped
leaves the in-use set, and the reassembler resynchronizes if the lane takes
part in pops. ``MARKER_WAIT`` must exceed the largest skew of a healthy link
(267 cycles, below), or the marker of an early lane would be dropped. When a
head marker of a lane that takes part reaches ``MARKER_WAIT`` in a cycle in
which the lanes that take part agree, the column pops without the joining
lanes and no marker is dropped.

Bad markers. A bad marker (see "Receive lane") never pops and never agrees
with a column. When it is next in its FIFO it is dropped at once and counted
in ``MARKER_DROPS``, with the same effect as a marker dropped after
``MARKER_WAIT``. The lane leaves the in-use set, and the reassembler
resynchronizes if the lane takes part in pops.

Overflow. An overflow resynchronizes the reassembler only if the lane takes
part in pops. Any other lane only loses the contents of its FIFO and can join
again at a later column.

Resynchronization. After reset, a slip, an overflow or a dropped marker (a bad
marker included) of a lane that takes part, a reassembler with no scheduled lane left, or an
announce that contradicts the receive state (below), the reassembler discards
words on every lane up to its next marker. Columns pop as above, with every
lane whose receive side is up taking part. The first announce column that pops
with countdown idle or 0, and in which at least one popped lane has a non-zero
weight, loads the epoch and table and ends the resynchronization. A column that
causes the resynchronization (a slip or a contradicting announce) is handled in
the same way, so it can end the resynchronization at once. An overflow or a
dropped marker in the cycle after a pop keeps the reassembler resynchronizing
even if that column loads. ``RESYNCS`` counts entries into resynchronization,
also one that the same column ends. It does not count the state after reset or
a cause met while already resynchronizing.

A fields word that fails its checks reaches the reassembler as a bad marker in
the place of the lost one, so the reassembler resynchronizes at that column
even when only one lane is scheduled.

Reweighting
-----------

Reweighting is hitless: the new schedule travels in-band with an epoch number,
and both ends switch at the same marker column.

* Request columns carry this end's receive grades and this end's receive
  epoch, with countdown 7. The weight requested for lane i is its grade capped
  by ``REQ_CAP``, or 0 when lane i's receive side is down or when lane i has
  lost a marker (a dropped marker, a bad one included) or overflowed its
  deskew FIFO and has not popped since. A pop with a column or a late pop
  clears this loss, and so does the lane's receive side going down. A lane
  that is up but only awaited, joining or late is reported with its grade.
* Announce columns carry the sender's epoch and the table in force, with
  countdown idle (7), except during a switch.
* When a request column pops whose weights differ from the transmit table in
  force and sum to at least 1, and no switch is under way, the transmitter
  builds the new schedule. A request column that pops while the receive side
  resynchronizes counts as well, and so does a request column that is a
  slip. Once the new tables are built, the
  transmitter sends the new table with epoch e+1 in its next four announce
  columns with countdown 3, 2, 1 and 0. Announces written before that carry
  countdown idle. It deals with the new table from the column with countdown 0
  on. A request that pops while the striper is already writing an announce
  column starts the countdown at the following announce column. Requests that
  pop during a switch are ignored. Later request columns repeat them.
* The receiver records a countdown 3 with epoch e+1, whose weights sum to at
  least 1, with its epoch and table. Countdowns 2, 1 and 0 must follow in
  sequence with the same epoch and table. At the column with countdown 0 the
  receiver swaps tables, so that both ends change at one stream position and
  no word is lost or reordered.

Only one switch is outstanding at a time. The receive side handles each
popped announce column as follows.

.. list-table::
   :header-rows: 1

   * - Receive state
     - Announce popped
     - Action
   * - resynchronizing
     - countdown 7 or 0, a popped lane with non-zero weight in it
     - load epoch and table, end resynchronization
   * - resynchronizing
     - any other
     - none
   * - in step, nothing recorded
     - countdown 7, same epoch and table
     - none
   * - in step, nothing recorded
     - countdown 7, other epoch or table
     - resynchronize, loading this column
   * - in step, nothing recorded
     - countdown 3, epoch e+1, weights summing to at least 1
     - record epoch, table and countdown
   * - in step, nothing recorded
     - countdown 3 with another epoch or with weights summing to 0, or
       countdown 2 or 1
     - resynchronize
   * - in step, nothing recorded
     - countdown 0
     - resynchronize, loading this column
   * - countdown c recorded
     - countdown c-1, same epoch and table
     - at 0 swap tables and epoch, else record c-1
   * - countdown c recorded
     - countdown 7 or 0 otherwise
     - resynchronize, loading this column
   * - countdown c recorded
     - anything else
     - resynchronize

"Resynchronize, loading this column" means that the column is then handled as
one popped while resynchronizing (first row). It loads and ends the
resynchronization only if a lane that popped with it has a non-zero weight in
the table it announces. Otherwise the reassembler stays resynchronizing. A
contradicting countdown 3, 2 or 1 resynchronizes without loading. Loading an
announce with countdown 0 takes the table that it announces, which is the one
its sender deals with from that column on. Request columns do not change the
receive state.

``TX_STATE`` shows the transmit epoch in force, also while the announces of a
countdown carry e+1. Its switch bit is 1 from the request to the column with
countdown 0, and its countdown field shows the countdown of the next announce,
which stays 7 until the new tables are built.

Model checking
--------------

Two Murphi models in ``model/murphi`` are run by ``make model`` with rumur,
each within five minutes on two threads. Each is also run once with one rule
weakened, and must then fail.

.. list-table::
   :header-rows: 1

   * - Model
     - What it holds
     - What it checks
     - Result
   * - ``reweight_link.m``
     - Both ends of a link, each with a transmitter and a receive state, one
       column in flight each way, two tables, epoch modulo 4. Columns can be
       lost to a CRC error, either end can be reset, and grades change at
       any time.
     - Words are never read with a table other than the one they were dealt
       with. From every state both receivers can get back in step and a
       requested table can be put in force.
     - 7,232,408 states, 95 s, pass
   * - ``reassembler.m``
     - Three lanes, tables (1,1,1) and (2,1,0), three-word flits, lane
       queues of two entries, column number modulo 4. Lane 2 is always the
       latest lane. One fault in a run, either a fields word that fails its
       checks or an rx reset of one lane. One rule firing is one core cycle
       of the column pop, late pop, slip check, slip bit and column number
       check, the drop of a bad head marker, the drop of a head marker with
       a full queue while resynchronizing, and the group read, with the pause
       after a pop, joining and awaited lanes and the wait at the first word
       of a flit.
     - No flit with a lost or reordered word is delivered as valid, both ends
       swap tables at the same column, and no state is stuck.
     - 11,637,474 states, 153 s, pass

The models leave out the data path widths, the skid buffer, overflow (the far
transmitter waits for room instead), the count field itself, the wait for the
table build, more than one column in flight on the link, tables of
more than three lanes, more than one fault in a reassembler run, and epochs in
the reassembler model (the link model covers them). In the reassembler model
a nearly full FIFO is a full two-entry queue, the slip bit is set on the
marker after a bad one only when a data word queued ahead of the bad marker
shows that the count check fails, and the ends of the waits that
``MARKER_WAIT`` bounds may come at any cycle once every entry sent has
arrived. The minimum column spacing is modelled by writing a column only
once every earlier marker has arrived and no lane still has to pop the last
column late. A late pop takes the whole cycle, with no group read. A slip or a
contradicting announce is followed, in the same cycle, by the handling of a
column popped while resynchronizing, as in the receive-state table. The
reassembler model checks safety and deadlock only. A liveness property (every
locked lane is in use again) did not finish within five minutes at this size,
so it is left out.

The reassembler model also runs with the tables (1,2,2) and (2,1,0)
(``TABLE_SET`` 1), outside ``make model`` because it takes longer than five
minutes. It passes in 41,620,051 states and 525 s on two threads.

The weakened rules are a resynchronizing receiver that loads any announce,
which fails the data check in the link model (598 states), and a reassembler
that neither keeps a failed fields word as a bad marker nor treats a gap in
column numbers as a slip, which fails the swap check (4,636,125 states). With
two threads the state count at which an error is found varies from run to
run.

The models settled these rules:

* While resynchronizing, every lane whose receive side is up takes part in a
  pop. Otherwise no lane could pop the first column after reset.
* A reassembler with no scheduled lane left resynchronizes, so that it cannot
  wait for good when every scheduled lane goes down.
* A marker of the last popped column pops late at once. Without this, a lane
  that locked one column late drops its stale marker at every pop and finds
  the current column's marker at its head just after the pop, so it never
  joins.
* A late lane that had weight before the column joins only through the next
  pop, because its slots would otherwise be read from the middle of its words
  for the interval.
* A lane that had weight 0 before a switch column is waited for (awaited), so
  that it can join at once when it pops that column late and no flit is lost.
  A lane that is not awaited, such as one that was down when the column
  popped, may already have had slots read as invalid, and it joins through the
  next pop. If it joined at once, its next word could be read one of its own
  slots late. The reassembler model with the tables (1,2,2) and (2,1,0) finds
  such a word in a valid flit, after 14.7 to 21.6 million states on two
  threads.
* A countdown 3 is recorded only with epoch e+1. Without this check the link
  model fails in 43,711 states: after a core reset at the far end, its
  transmitter starts a switch from its reset epoch and table, a near receiver
  in step at epoch 1 records the countdown 3 of epoch 1, and it reads the
  words that the far end deals with its reset table with the table in force.
* A fields word that fails its checks is kept as a bad marker, and a column
  popped in step must follow the last popped column. Either rule alone
  catches a lost countdown-0 fields word on the only scheduled lane. Without
  both, that loss leaves the receiver on the old table after other lanes
  join.
* A group read can run past the end of an interval through the invalid slots
  of lanes out of use. This is harmless, because those flits are dropped and
  the pointer restarts at the pop.

Register file
-------------

The AXI4-Lite slave runs on cfg_clk. It handles one transaction at a time,
and its ready and response outputs are registers, which are 0 during cfg reset.
When a read and a write are both ready in the same cycle, the write is done
first. The address and data channels of a write may arrive in either order.
Address bits 1:0 are ignored. Lane registers are reached over the chain bus
register channels. A lane access while core reset is asserted, or one that
gets no answer within 64 core cycles of being sent, ends with SLVERR. A
response whose tag does not match the request in flight is dropped. The tag
counter steps for every lane request and is cleared by core reset only, so a
request sent after a cfg reset never reuses the tag of a request still in
flight. A lane answers a counter read with a value taken after the request
arrived, 10 to 17 core cycles later, or with 0 at once while its receive side
is in reset. A new request to a lane abandons any counter value still in
flight from an earlier request, so a counter read always returns the counter
that it addresses, even after an earlier read timed out. Such a read is
answered once the abandoned handshake has ended, later than 17 cycles.

Because cfg_clk is core_clk divided by 2 and timed both ways, register values
are used by the core logic without synchronizers.

Resets
------

Each clock domain has its own active-low reset pin, asserted asynchronously
and released through a two-flop synchronizer. Flops use synchronous resets.
Each reset must be held for at least 64 ns. That is 32 cycles of the slowest
functional clock, and it covers the elastic buffer handshakes, which take
about 12 cycles of the slower side. A reset may be asserted again at any time,
and a handshake in progress then starts over. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - 64 ns (68 core cycles)
     - Resets the top and the core side of every lane, including the lane
       registers, the top counters and the tag counter. Both elastic buffers
       of every lane restart empty. ``tx_flit_ready`` and ``rx_flit_valid``
       are 0, and a beat on either flit port in that time is not transferred.
       The striper starts with column 0 and the reassembler resynchronizes.
       The monitors take the defaults of ``MON_WINDOW`` and ``MON_LIMITS``.
       The top registers on cfg_clk keep their values. Lane accesses end with
       SLVERR.
   * - ``cfg_rst_n``
     - 64 ns (34 cfg cycles)
     - Resets the AXI slave and the top read-write registers. A lane access in
       flight is abandoned and its response dropped by tag. Traffic goes on
       with the register defaults.
   * - ``rx_rst_n[i]``
     - 64 ns (32 rx cycles)
     - Resets lane i's capture, aligner, descrambler, monitor and lane
       counters. Its receive buffer restarts empty, the lane reports its
       receive side down and leaves the in-use set, and the grade and bit
       offset in ``LANE_STATUS`` return to 0. Other lanes carry on, and only
       flits that need lane i's words are lost.
   * - ``ptx_rst_n``
     - 64 ns (32 ptx cycles)
     - Resets every lane's transmit side. The transmit buffers restart empty.
       The lanes report their transmit sides down, ``tx_flit_ready`` falls,
       and the striper restarts with a column as described under "Transmit
       path (top)".

Latency and throughput
----------------------

Eight lanes at 500 MHz carry 3.7647 words per core cycle. Markers take
3 words in 4,099 of each lane, leaving 3.7619, and 3.7612 with rx_clk
200 ppm slow, against the goal of 3.76 words per cycle each way.

Receive latency, lane 0, worst case, in core cycles: capture to buffer 2.1,
pointer synchronizer and slot wait 5.0, eight chain stops 8.0, the entry
register where ``rxb`` enters the top 1, FIFO write 1, read 1, flit assembly
and beat register 2. That is about 20 against the bound of 22, counted from
the capture that completes the latest word of a flit to the flit's second beat
on ``rx_flit``. A word at any bit offset but 0 spans two captures and is
complete at the second.

The skew and workload benches both count this way. The skew bench
(``test=skew``) reads at most 20.12 cycles at full skew and 17.81 on average
over its seven tables. There a flit that waits for the port behind the
previous one is counted from the previous flit's latest word plus the two
beats between their second beats. The saturated workload bench
(``test=workload``) reads at most 16.66 cycles and 15.34 on average at 3.7637
words per cycle. Its flits wait behind one another, and the waits stay in its
count. Counted to the beat that holds the latest word instead, the skew bench
reads at most 19.12 cycles and the workload bench 16.66.

The transmit credit round trip for lane 0 is about 32 core cycles, counted
from the staging write: slot wait 1, eight stops 8, buffer write 1, write
pointer to ptx_clk and paced read about 7, read pointer back about 3, credit
onto ``rxb`` 1, eight stops back 8, the entry register 1, and the count update
2. A lane of weight ``w`` needs 32 x 0.1176 x ``w`` = 3.76 ``w`` entries to
run at full rate, so ``EB_DEPTH`` is at least 16, and the limit
``min(EB_DEPTH, 4w + 1)`` covers every weight once ``EB_DEPTH`` is 16 or more
(5, 9, 13 and at least 16 entries against 3.8, 7.5, 11.3 and 15.1).

Deskew. The words of one column can arrive spread over:

.. list-table::
   :header-rows: 1

   * - Source
     - Spread
     - Words of a weight-4 lane
   * - wavelength skew
     - 200 ns
     - 100
   * - chain buses, seven stops at each end
     - 14 core cycles, 13 ns
     - 7
   * - transmit backlog of a slow lane
     - 19 ptx_clk cycles, 38 ns
     - 19
   * - total
     - 251 ns, 267 core cycles
     - 126

A deskew FIFO holds 128 words, so ``rx_flit_ready`` may stay low for about 45
cycles at full rate with equal weights, and for about 4 cycles in the worst
case of mixed weights and full wavelength skew. Beyond that a FIFO overflows,
which is counted and resynchronizes the reassembler. ``MARKER_WAIT`` (288
cycles) is above the 267-cycle spread.
