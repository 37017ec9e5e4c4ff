Sweetgale-WBL design review
===========================

The architecture was reviewed twice before the RTL. The first review looked
for faults in normal operation, in limits and mode changes, and in the
budgets. The second read the first fixed version. Every case below is closed
in the specification or the plan, and every serious case has a bench run or a
sign-off run that shows it. Bench runs are named by their
``test=`` plusarg. A run marked planned is not written yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Line words carried no type. A payload word equal to the idle value was
       dropped or kept wrongly on a lane that sends idles (weights
       4,4,4,4,4,4,4,2). A one-word marker left 30 bits of pattern and check,
       so scrambled data made false markers several times a second and now
       and then a false table swap.
     - serious
     - Idle and marker header are fixed 64-bit patterns sent unscrambled. A
       marker is a header, a fields word with CRC-16 and a seed word that
       sets the scrambler's state from a free-running generator, so that no
       payload decides the line bits. A swap needs the countdown seen in
       sequence. A scrambled data word that equals a control pattern in four
       of its eight bytes, which takes in every word within 4 bits of one,
       is sent behind an escape word.
     - ``test=errors``: flits that hold the idle and header patterns as
       payload with lane 7 at weight 2, payloads that scramble to or near a
       control pattern, then bit errors in headers and fields words.
       ``test=countdown`` corrupts a fields word during a switch.
       ``test=workload``, looped back: lane 0 payloads crafted against a
       scrambler that restarts from all ones, first to place a header and a
       good fields word 32 bits off the locked offset, then to scramble to
       the idle pattern at full rate.
   * - 2
     - Weights 4,4,4,3,3,3,3,3 give a 27-slot table ending in lanes 0,1,2.
       A striper that stalls whenever two of the next four slots name one
       lane deadlocks at slot 24.
     - serious
     - The striper deals the group table count (1 to 4), as the reassembler
       reads. The reassembler model checks the group rule.
     - ``test=tables`` at 4,4,4,3,3,3,3,3, 4,0,0,0,0,0,0,0 and
       4,4,4,4,4,4,3,1, checking both throughputs against the schedule's
       rate.
   * - 3
     - The deskew macro is 64 bits wide, so a marker bit had nowhere to go.
       With lanes 6 and 7 late at pointer 28, the next group read lanes 0 and
       1's markers as data, and the column never completed.
     - serious
     - Markers are not stored in the macros. Each FIFO keeps the positions
       and fields of two unread markers in flops, and a group read stops at a
       marker.
     - ``test=skew`` with lane skews from 0 to 100 words (200 ns) and
       different bit offsets, under receive back-pressure.
   * - 4
     - A weight-0 lane had no place in the column pop. Going from
       4,4,4,4,4,4,4,0 to all 4s, FIFO 7 held stale markers and lane 7's
       first words paired with the wrong column.
     - serious
     - A lane pops in step with the columns while it has weight 0 and joins
       the table only at a switch. A late marker of the last column pops on
       its own, and the reader waits for a lane that had weight 0 until its
       late marker and words arrive.
     - ``test=reweight``: 4,4,4,4,4,4,4,0 to all 4s and back and
       0,0,0,0,4,4,4,4 to all 4s in mid-traffic, with the returning lanes the
       latest, no word lost or reordered. The reassembler model covers it.
   * - 5
     - The credit loop was counted as 20 cycles. With both pointer
       synchronizers it is about 30, so 14 entries starve lane 0. A depth of
       14, 20 or 24 also broke a plain Gray wrap.
     - serious
     - ``EB_DEPTH`` is even, 16 to 24, with a cyclic Gray sequence. The loop
       is derived stage by stage in the specification.
     - ``test=workload`` throughput figures at the chosen depth. A bench
       assertion that every synchronized pointer changes one bit a step is
       planned.
   * - 6
     - A ptx reset cleared both sides of every transmit buffer with credits
       in flight. Lane 0 lost most of its credits, and a second reset stalled
       the striper for good.
     - serious
     - One-side resets use the request, freeze, clear and release handshake.
       The lane reports its transmit side down, and the striper discards its
       words and reloads its credits when it reports up.
     - ``test=ptx_reset``: eight ptx resets, each at a different ptx cycle
       after a buffer transfer, then transmit throughput against the
       schedule. ``test=resets`` adds a long ptx reset.
   * - 7
     - After a core reset at one end, the receiver restarted on its reset
       table while the far striper kept its own, and nothing was announced
       again.
     - serious
     - Announces always carry the sender's epoch and table, a receiver loads
       them after reset, and a different epoch or table forces a
       resynchronization. A striper leaving reset starts with a column.
     - ``test=core_reset``: core resets in mid-traffic under a non-default
       far schedule, then a restart of the bench's far end. The link model
       covers both.
   * - 8
     - With ``rx_rst_n[3]`` alone, lane 3 stayed in use and the pointer
       stopped, so every FIFO overflowed. A restart inside a column's spread
       paired column n with column n+1.
     - serious
     - A lane that is down leaves the in-use set at once. A head marker that
       waits past the skew bound is dropped. A column pops only on markers
       that agree on column, type and epoch.
     - ``test=rx_reset``: rx reset of each lane in mid-traffic, released at a
       random point of a column's spread, with only the flits that need the
       lane lost. ``test=resets`` resets each lane alone.
   * - 9
     - A lane register read in flight when ``core_rst_n`` asserted never
       returned RVALID. After a short cfg reset an old response came back as
       the data of the first read.
     - serious
     - The register file follows a synchronized core reset and ends lane
       accesses with SLVERR. Requests and responses carry a tag, and the tag
       counter is cleared by core reset only.
     - ``test=axi``: lane reads cut by core reset, lane accesses during core
       reset, a lane read without an answer, and cfg resets during lane reads
       followed by a read in the first cycle.
   * - 10
     - The grid came down from M8 and M9, but the top is allowed up to M7 and
       the flow gives M8 and M9 no resistance, so the top's 2% share could not
       be measured.
     - serious
     - The grid ends on M7, with supply pins on the M7 straps fed at the
       chiplet grid's landing points. The split stays 1% lane and 2% top.
     - ``signoff run`` ir at both levels, and the floorplan check of routing
       and supply layers.
   * - 11
     - The macro pins are on M4, which is horizontal, so only east or west
       pin edges work, and a macro column at the west edge of the east region
       blocked lane 7's buses.
     - minor
     - Four columns of three macros, pin edges facing logic bands of at
       least 10 um, and no macro in the bus entry band.
     - Floorplan check of macro orientation and pin-edge clearance, and the
       placed layout picture.
   * - 12
     - One-word markers every 8,192 words left 3.7603 words a cycle at
       -200 ppm, too close to the goal.
     - minor
     - ``AM_INTERVAL`` defaults to 32,768 stream words (3.7629, and 3.7621 at
       -200 ppm), and the workload measures over whole marker periods.
     - ``test=workload`` figures ``rx_words_per_cycle`` and
       ``tx_words_per_cycle``, with one lane at -200 ppm. ``test=ppm`` runs
       lanes at +200 and -200 ppm.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - One bit error in an idle word made a data word. The lane's stream
       grew by one word and every later flit until the next column was wrong
       but valid, and the margin monitor, which saw only exact patterns,
       counted nothing.
     - serious
     - Idles, headers and escapes are recognized within 2 bits, and the
       differing bits feed the monitor. The fields word carries the lane's data count,
       and a count mismatch sets the slip bit, which resynchronizes the
       reassembler.
     - ``test=errors``: one bit in an idle, two bits in a header, three bits
       in a header. A three-bit error in an idle is planned.
   * - 2
     - A CRC error on a weight-0 lane that was still locked held every column
       back until the marker timed out, and the good lanes' FIFOs overflowed.
       The same happened when a lane gained lock between two markers of one
       column.
     - serious
     - A column waits only for the scheduled lanes and for lanes that popped
       the last column late, and stops waiting for the latter after
       ``MARKER_WAIT`` or a nearly full FIFO. Other lanes pop with it or
       just after it.
     - ``test=errors``: a bad fields word and a lost header on lane 7 at
       weight 0, with full throughput on the others. ``test=rx_reset`` locks
       a lane inside a column's spread. The reassembler model covers both.
   * - 3
     - A short ptx reset left the lanes with different numbers of lost words,
       dealing went on without a column, and the far end put words of
       different flits together as valid data. ``tx_flit`` also accepted beats
       during the reset.
     - serious
     - ``tx_flit_ready`` is 0 while any transmit side is down. No lane takes
       a word until all are up again, then the staging queues are flushed and
       a column goes first. A scheduled lane that reaches its marker early is
       a slip.
     - ``test=ptx_reset`` with 64 ns pulses at eight points of a transfer,
       and ``test=resets`` with 64 ns and 300 ns pulses, in mid-traffic.
   * - 4
     - A receiver that resynchronized during a countdown loaded the next
       announce (countdown 2) and read four columns of words with the new
       table, all delivered as valid. A two-bit countdown had no idle code.
     - serious
     - Three-bit countdown with idle 7. A resynchronizing receiver loads only
       from an announce with countdown idle or 0. The link model fails when
       this rule is weakened.
     - ``test=countdown``: a bad fields word, a core reset and a skipped
       countdown, each during a switch.
   * - 5
     - With weights 4,4,4,4,4,4,3,1 the weight-1 lane fell one cycle behind
       per marker interval until 16 credits were waiting, adding 48 words of
       skew, and an early weight-4 lane's FIFO overflowed within 0.24 ms.
     - serious
     - The credit limit is ``min(EB_DEPTH, 4w + 1)`` entries counted from the
       staging write, so every lane's backlog is at most about 18 line cycles
       whatever its weight. The deskew budget and ``MARKER_WAIT`` include it.
     - ``test=skew`` at 4,4,4,4,4,4,3,1 with up to 200 ns of wavelength
       skew, saturated for 16,000 cycles (about 25 marker intervals of 2,048
       words), with no overflow.
   * - 6
     - The core_clk tree could meet 595 ps insertion and 100 ps skew and
       still fail every flit output, which must be valid 493 ps after the
       port edge.
     - serious
     - About 400 ps insertion at the flit output registers and at most
       500 ps at every other core_clk leaf, divided between trunk and lane
       tree before the lane is hardened.
     - ``signoff run`` timing at the top, flit output ports in ``func``.

East region review
------------------

The east region was planned again for run top-s1, with the macros two to a
column and the north strip back to 8 um. Before the run, the new plan was
reviewed with only the specification, the plan and the change asked for as
inputs. The dispositions below were written after run top-s2, whose macros
stand 6 um and 4 um off the core's edges.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - ``txb`` runs from the striper band to lane 7 through the channel, at
       least 112 um, about 206 ps of wire. A lane takes its chain inputs 300 ps
       after the mean clock, so with a late launch and clock-to-output the
       path fails by 6 to 24 ps before the slot mux.
     - serious
     - No RTL change before the run: the striper band sat at the same
       distance from lane 7 in runs top-r4 and top-r5, whose ``txb`` paths
       met setup on global routes. The run is judged on these paths at
       placement and global route, and a registered exit stage in the entry
       band (one more chain stop in the credit round trip, 15.5 of 17
       entries at weight 4) is the fix if they fail.
     - runs top-s1 (place), top-s2 (place, groute)
   * - 2
     - The reassembler's 14,621 cells need about 5,200 um2 at the region's
       density, far more than the 1,119 um2 of channel between the two
       deskew bands, so the farthest FIFO's read data runs 56 to 90 um, not
       the plan's 20 um.
     - moderate
     - The plan now says that the reassembler spreads along the channel and
       gives the read distance as 56 to 90 um. The read path starts at the
       derated macro output and is judged at global route.
     - run top-s2 (groute)
   * - 3
     - The heights in the plan did not close: the lane was given as 111.2 um
       tall, while the outline was 123.66 um.
     - minor
     - The plan's table had the lane of run lane-24. The lane of run lane-r6
       is 57.240 x 112.320 um, so the column is 1.92 + 112.32 + 8 um, and the
       core rounds up to 121.5 um (an even number of rows). The table now
       gives the routed lane.
     - run top-s1 floorplan
   * - 4
     - The lane was sized for 22,948 cells and synthesizes to 23,798, so at
       58% it would be 57.6 um wide and the block over 85,000 um2.
     - minor
     - The lane's outline was fixed at 57.24 x 112.32 um (6,429 um2) and
       stands within its 6,500 um2 goal. The plan now gives that outline.
     - run lane-r7
   * - 5
     - The band table summed to 136.86 um against the stated 136.7 um.
     - minor
     - The table now gives the floorplan's printed widths.
     - run top-s1 floorplan
   * - 6
     - The lane section put the chain pins in the lane's north half, while the
       east region section put ``txb`` at 35 to 71 um.
     - minor
     - Lane 7's abstract has ``txb`` at 34.9 to 70.7 um and ``rxb`` at 70.8
       to 111.4 um in the top's coordinates. The lane section now says so.
     - lane abstract

Known limits
------------

No case is open.
