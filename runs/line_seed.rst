Marker seed word
================

A payload crafted against the scrambler could choose every line bit of a
lane, because the scrambler restarted from all ones after every marker. Run
through the block looped back to itself (all weights 4, saturated
``tx_flit``, clean line), two such payloads on lane 0 showed the fault:

- a header and a good fields word placed 32 bits off the locked offset at
  ``AM_INTERVAL`` 2,048: lane 0 relocked there and back (``LOCK_LOSSES``
  +2), the reassembler resynchronized and 510 flits were lost;
- every word chosen to scramble to the idle pattern: each went out behind
  an escape, and ``tx_flit`` took 1.88 words per cycle.

Fix: every marker now carries a third word, a seed from a generator that runs
the scrambler's recurrence 64 bits in every ptx_clk cycle. The seed stands as
the scrambled bits before the first data word, so it sets the scrambler's
state as it goes out, and the receiver loads its descrambler from it. The
aligner takes the word after every fields word at the locked offset (and
after a first lock or a relock) as the seed. The lane grows by 60 flops (58
generator, two state bits).

Both payloads are phases of ``test=workload`` now (run with
``+verilator+seed+1``).

.. list-table::
   :header-rows: 1

   * - Run
     - Old line format
     - Seed word
   * - header and fields word 32 bits off
     - 510 rx flits lost, ``RESYNCS`` +1, ``MARKER_DROPS`` +1, lane 0
       ``LOCK_LOSSES`` +2
     - no counter moves, every flit delivered
   * - idle patterns at an all-ones restart
     - 1.8819 words per cycle
     - 3.7617 words per cycle (32,768 words in 8,711 cycles), every flit
       delivered

The old-format column was run with the bench's far end on the old format
against the RTL before the fix, since the new far end does not lock to an
old lane at all. A pacer-to-aligner check outside the repository
(2 x 10^5 cycles a case, offsets 0, 17, 40 and 63) saw no data or marker
error, no lost lock and no escape with the crafted idle payload, against one
escape per data word before the fix.

Sign-off's function runs on the RTL with the seed word at commit 622ff62
(``signoff run --only lock,design,bench,coverage`` and ``--only mutants``,
outside the layout). The same runs at the commit before, whose generator
wrote out the scrambler's recurrence a second time, gave the same bench
figures and coverage:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants (all, control)
     - Survivors
   * - ``wbl_lane``
     - 18 of 18
     - 99.8%, 98.9%
     - 27 of 30, 17 of 20
     - 10, 22, 30; 91, 97, 99
   * - ``wbl_top``
     - 26 of 26
     - 98.2%, 97.7%
     - 26 of 30, 19 of 20
     - 2, 7, 18, 19; 102

The bench figures: receive 3.7627 and transmit 3.7618 words per cycle,
receive latency 16.66 cycles in the workload and 20.12 at worst in the skew
bench; the twelve runs took 56 s (lane) and 68 s (top) together on a
machine busy with layout runs. Lane survivors 22 and 97 are new and lie in
the aligner. Survivor 97
advances the descrambler on the fields word, which the seed word that
follows overwrites, so no port can see it. Survivor 22 changes the relock
branch's effect on the candidate flag; a test for it has not been written.

The lane of this RTL, taken through scan stitching in a build folder of its
own, starts at 59.1% utilization (59.0% before) and places with core_clk
+61.1 ps on ideal clocks; the floorplan check passes (three chains, 4,864
scan flops), and sign-off's early run on that database passes its five
checks. The RTL with the seed word has not been laid out further.
