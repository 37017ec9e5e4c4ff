Receive side and line format mends
==================================

Six faults of the RTL of release 1.1 were mended together. Five of them show
in the bench. The sixth, a crossing, shows only in the crossing check.

- The reader stopped for good at an out-of-use lane's slot at the first word
  of a flit once a low-weight lane had sent its last word of an interval.
  That slot is now read while a scheduled lane has a data word next.
- The striper wrote columns as close as one flit or one idle cycle apart,
  closer than the two-entry marker queues can deskew. An ``AM_INTERVAL``
  below 2,048 words now acts as 2,048, and a ``MARKER_TIMER`` below 512
  cycles as 512.
- A payload could scramble to the idle or header pattern. A scrambled data
  word that equals a control pattern in four of its eight bytes now goes out
  behind an escape word.
- A fields word that failed its checks left nothing in the receive buffer,
  so with a one-lane table a lost countdown-0 announce delivered an interval
  of wrong flits. It is now a bad marker entry, which the reassembler drops
  at once, resynchronizing if the lane takes part.
- Requests reported weight 0 for every lane not in use, also for lanes that
  were only late, awaited or joining. Now only a lane that is down, or that
  lost a marker or overflowed and has not popped since, is reported as 0.
- ``MON_WINDOW`` and ``MON_LIMITS`` crossed into rx_clk through a plain
  49-bit synchronizer. They now cross as a held word with a request and
  acknowledge handshake, and the counter request on a synchronizer of its
  own.

Bench, old and new RTL
----------------------

The new bench was built with Verilator as ``mk/bench.mk`` does, once against
the RTL of commit 27218fb (release 1.1's RTL) and once against the mended
RTL, and each of its twelve runs was run with ``+period_ns=0.941176``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.1
     - Mended RTL
   * - ``skew``
     - fails (141 errors): ``request column 13 carries weight 0 for lane 0:
       0,4,4,0,4,0,4,0``, for lanes 0, 3, 5 and 7, which were up and late
     - passes
   * - ``ppm``
     - fails (890 errors): ``tx: column 6 after 0 stream words and 4.0 ns,
       closer than 2048 words or 512 idle cycles``
     - passes
   * - ``rx_reset``
     - fails (11 errors): ``rx reset of lane 2: OVERFLOWS went from 0 to 1``,
       and with lane 7 of 4,1,1,3,2,4,2,2 held in rx reset ``RX_STATE
       ff7f7f12, resynchronizing``
     - passes; with lane 7 held, the flits that need its words are dropped
       and counted, and no FIFO overflows
   * - ``errors``
     - fails (4,986 errors): ``tx: lane 7 sent data word fa994ce10fd2784b,
       near a control pattern, without an escape``
     - passes
   * - ``tables``
     - fails (2 errors): ``rx flit 01f1000000001868... matches no flit
       sent``, after the one-lane table's countdown-0 fields word was
       corrupted
     - passes
   * - the other seven
     - pass
     - pass

The crossing check (``signoff run signoff/wbl_lane.toml --only crossings``)
with the narrowed waivers passed on the mended lane and failed on the old
one, with 49 crossings into ``u_rx_config_sync`` that no entry covers. Both
runs read a synthesized netlist on a database written before placement, not
a routed lane.

Receive latency
---------------

The bench's far end now writes columns at the new minimum spacing, and with
it the skew run's latency phase read 22.50 cycles with 2,4,4,4,4,4,4,4 on
the mended RTL, above the bound of 22. The RTL of release 1.1 read 22.35
cycles in a bench whose interval alone had moved to 2,048 words. The worst flit's
latest word came on lane 7, 1.09 ns after the previous flit's latest word
(on lane 0, 100 words late), and the flit left right behind that one. In
another case the latest word sat in the second beat and the predecessor's in
its first, and the flit left three cycles after the predecessor's measured
beat. Flits leave in order at one beat a cycle, so such a flit waits for the
port, which the requirement's bound excludes as contention. The sink now
counts a flit that waits that way from its predecessor's latest word plus the
beats between them. The phase then reads at most 21.25 cycles over the seven
tables, and the log keeps the figure with the waits (22.50).

The saturated workload run now reads 16.66 cycles at most and 15.34 on
average (13.25 on average before). The new bench gives exactly these figures
on the RTL of release 1.1 too, so they come from the bench's new bring-up
and column spacing, not from the mends. That run's flits wait behind one
another, and the bound does not apply to it.

Lane area and placement
-----------------------

The first escape check counted differing bits against the three patterns
(within 4 bits) and made the lane's synthesized area 3,313.4 um2, up from
3,147.7 um2. In run lane-r12 the detailed placement after the clock tree's
repair left 19 cells unplaced (``DPL-0036``), port buffers and hold cells
among them, at 60.4% utilization. A generic synthesis of the pacer alone
gave 207.6 um2 against 136.7 um2 before. The byte test that replaced the
count takes in every word within 4 bits of a pattern and gave 148.7 um2. The
lane then synthesized at 3,279.7 um2, and in run lane-r13 two cells stayed
unplaced. With the reach of the top's legalization (300 um along the rows
and 60 um across) the same repaired database legalized, with a largest move
of 34.1 um, and the flow's step now uses that reach at both levels (run
lane-r14). Run lane-r14 then reached global route with no overflow and
core_clk setup at -6.0 ps (TNS -6.0 ps) after its repair, hold at -0.3 ps
(rx_clk) and -1.1 ps (scan_clk), which the ECO stage is there to close. It
was stopped in detailed route (12,376, 9,332 and 2,329 violations in its
first three iterations). The top's flow was not run on the mended RTL; its
synthesis gave 8,026.3 um2 against 8,054.6 um2 before.

Mutants
-------

The mutant runs of commit 7b4424f caught 24 of 30 in the lane and 25 of 30
at the top, under the bar of 26. Lane survivors 1 and 28 stuck one input bit
of the pacer's byte compare, which the scrambled targets (each equal to a
pattern in six or more bytes) could not show. Top survivor 30 reset lane 4's
``MON_LIMITS`` whenever core reset was released, and no run read that
register back after a write. The errors run now steps every lane's first
word after a column through fifteen targets, with words equal to a pattern
in exactly four bytes and in exactly three with a fourth a bit away, and the
axi run writes and reads back every lane's ``MON_LIMITS``. Each of the three
mutants then failed its run. The test command's run of commit 7186c5e
caught 26 of 30 and 18 of 20 in the lane and 26 of 30 and 17 of 20 at the
top.

Open
----

- The twelve bench runs take 47.9 to 48.3 s of simulation together in the
  test command's run of commit 7186c5e, above the 40 s that the sign-off
  asks for. The minimum column spacing makes each
  table switch about eight columns of 2,048 words long.
- The reassembler model with the table (1,2,2), which is not part of ``make
  model``, finds a valid flit with a wrong word after a lane that was down at
  the column that adds it pops that column late and joins at once (design
  review, "Known limits"). The RTL has that rule too.
