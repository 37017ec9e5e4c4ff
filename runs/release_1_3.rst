Release 1.3
===========

Release 1.3 is the layout and sign-off of the RTL of commit 0aa5fac, which
adds two mends to the receive side of release 1.2:

- The reassembler's late pop puts a lane of weight 0 before the column in
  use at once only while it is awaited or has weight 0 in the new table,
  and makes it joining otherwise. Before, a lane that was down when the
  column adding it popped joined at once on its late pop, and its words went
  into valid flits out of place.
- The status handshake's source reset no longer changes the held word while
  a request is in flight, and the target acknowledges its first request
  after its own reset without loading it.

It runs on a new machine of 15 cores and 48 GB with an empty build folder,
in a clone made at commit 0aa5fac at 00:11 UTC on 2026-12-30, as the flow's
targets one at a time (the same rules that ``make signoff`` runs):

.. code-block:: sh

   make lane THREADS=10
   make top-synth THREADS=10
   make top-route THREADS=10        # once the lane's global route is done
   make step-signoff-lane THREADS=10 LANE_RUN=release-1.3 TOP_RUN=release-1.3

Commits 5acc8c0 (the top's power grid), then 00495e0 and 94df5f0 (bench
only) were pulled into the clone ahead of the stages that read them.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - synthesis to scan stitching
     - 00:15
     - placement: core_clk +73.7 ps with ideal clocks, 60.4% after
       stitching
   * - clock tree, scan clock tree, repair
     - 00:25
     - core_clk -44.6 ps before the repair, -6.6 ps after (TNS -28.1),
       hold +1.6 ps; 68.0%
   * - global route
     - 00:37
     - no overflow; core_clk -11.4 ps (TNS -127.1), hold -1.6 ps after its
       repair; 67.7%
   * - detailed route
     - 01:33
     - 10,927, 1,665, 1,271, 31, 5, 5, then 0 violations (56 min at 12
       threads; release 1.2: 2 h 29 min)
   * - ECO
     - 01:45
     - before: core_clk -12.1 ps (TNS -69.2), hold -2.6 ps; after: setup
       +5.08 ps (func, SS), hold +5.00 ps (func, FF) and +5.47 ps (shift,
       FF), closed in the first round
   * - final, GDS, views, picture
     - 01:49
     -
   * - sign-off run, bench of commit 00495e0
     - 02:44
     - **SIGNOFF PASS wbl_lane**, 27 checks
   * - sign-off run again, bench of commit 94df5f0
     - 03:46
     - **SIGNOFF PASS wbl_lane**, 27 checks, the same layout figures;
       receive latency 20.12 cycles at worst
   * - ECO again (commit 9075daf), final, views
     - 03:57
     - 339 hold swaps; the final database, the three views and the LEF are
       byte-identical to the first ECO's, so the sign-off above stands

The lane's sign-off figures (second run): setup +4.9 ps, hold +5.0 ps,
29,065 placed cells, cell area 4,072.3 um2, wire 215,435 um, 7.86 mW on the
workload, IR drop 0.36% (2.24 mV on VSS), clock-pin slew 31.4 ps at TT,
DRC and LVS clean, crossings pass; bench 18 of 18, coverage 99.8% of lines
and 99.4% of branches; mutant survivors 10, 18, 25 (all modules), 90, 93
and 97 (control). Survivor 9 of release 1.2 is killed, and 97 is new: the
scan mode input of the core reset synchronizer inverted.

The first sign-off run used the bench of commit 00495e0, before the bench
counted the receive latency as the specification does, so its record of
``bench_rx_latency_worst_cycles`` reads 21.25. The second ran after commit
94df5f0 so that the record matches the committed bench (20.12).

Top
---

The top's strap ends at the lanes' edges are cut at its power grid stage
(commit 5acc8c0): every M5 strap end within 0.2 um of a lane edge goes back
one rail of its net, 171 ends in all, with 258 vias and 86 M3 pads of the
via stacks behind them. The first try left those pads and stopped in
check_supplies (PSM-0069, 86 unconnected M3 shapes on VSS). The ECO step
that cut the ends after the route in run top-r16 is kept in
``flow/retired`` and runs at commit 864bcb0.

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - early lane views, floorplan, power grid, placement, scan stitching
     - 00:53
     - placement: core_clk -11.7 ps with ideal clocks (top-r16 +19.5),
       at the reassembler's ``waited[6]`` from a deskew FIFO
   * - clock tree, scan clock tree, balance, repair
     - 02:01
     - core_clk +2.0 ps, hold +2.9 ps after the repair; 57.2% of the east
       region
   * - global route
     - 02:42
     - overflow 730 (M6 726), as in run top-r16; after its repair
       core_clk -37.3 ps (TNS -101.0), worst ``u_regs.ar_addr[4]`` on
       cfg_clk into ``core_read_value[12]``; hold +1.0 ps on core_clk and
       -6.1 ps on scan_clk; 57.6%
   * - detailed route
     - 03:29
     - 14,621, 2,282, 1,377, 34, 3, 3, then 0 violations (48 min at 8
       threads; run top-r16: 155 markers after 20 iterations, every one
       beside a strap end)
   * - ECO swaps, first run (commit 94df5f0)
     - 03:42
     - before: core_clk -35.9 ps (TNS -81.4), scan_clk hold -17.4 ps; the
       setup rounds left no endpoint under 5 ps (5 swaps), the hold round
       swapped 49 cells to slower flavours; after: core_clk **-10.4 ps**
       (TNS -21.8), hold +3.0 ps
   * - clock tree again (commit 9075daf)
     - 04:56
     - ``flow/swaps.tcl`` also keys the top's clock tree stage, whose
       balance step makes setup swaps. Its balance rounds and summary match
       the first pass (core_clk +2.0 ps, hold +2.9 ps, 54,651 cells), but
       the database differs, so the global route runs again
   * - global route again
     - running when this record was last written (05:05)
     -

The first ECO's hold round swapped twelve ``u_regs.core_read_value``
registers from L to R. Its floor read only the setup slack of the paths
that a cell launches, and a register's paths start at its output, so the R
flavour's longer setup time (69.6 ps for SDFHx1 at SS) fell on the cfg_clk
read paths into those registers unchecked:

.. code-block:: text

   Startpoint: u_regs.ar_addr[4]_reg (cfg_clk)
   Endpoint: u_regs.core_read_value[5]_reg (core_clk)
   u_regs.core_read_value[5]_reg/CLK (SDFHx1_ASAP7_75t_R)
   -69.6  library setup time
   -10.4  slack (VIOLATED)

Fix, commit 9075daf (``flow/swaps.tcl``): the floor takes the worst slack
over every data pin of the cell, inputs and outputs, register clocks aside.
The file keys the lane's ECO as well, so the lane's ECO ran again before the
top's and wrote the same lane. It also keys the top's clock tree stage, so
the top runs again from its clock tree. The first pass's routed top is
pictured in ``release_1_3_top_routed.png``.

The top's mutant run at commit 94df5f0 (``signoff run --only mutants``, two
threads, 34 minutes) catches 26 of 30 mutants drawn over all modules and 19
of 20 in the control logic. Survivors 104 and 108 of commit 7186c5e are
caught, and survivor 19 is new: the target reset of lane 1's receive status
handshake held off its acknowledge.

The lanes' clock pins at the first pass's global route repeat two findings
of run top-r16: lane 1's core_clk pin at 372.7 ps at SS against 342.7 to
346.5 ps for lanes 0, 2 and 3, and lane 0's scan_clk pin at 553.6 ps against
462.9 to 494.6 ps for lanes 1 to 3.


Second build
------------

The build folder of the first pass was lost with its machine, so release
1.3 was built again from an empty folder, in a clone made at commit
0ea50a6 at 18:42 UTC on 2026-12-30, with the same targets. Commit 72f0415
was pulled in before the lane's global route ended. It adds two steps to
the top's ECO for the two misses of release 1.1's flat clock tree check,
and changes the lane's ECO key only (its lane branches are unchanged):

- ``flow/eco_clock_wbl_top.tcl``: on the extracted routes, each cell that
  drives only one lane's core_clk pin takes the next faster flavour, a cell
  at a time from the pin up, while that pin stands more than 10 ps after the
  lanes' median at SS. Tried on this build's balanced clock tree with
  placement estimates, it moved lane 0's pin from 352.7 to 315.4 ps and
  lane 1's from 362.6 to 337.2 ps (no faster flavour left in its chain of
  six), against a median of 325.1 ps;
- ``flow/eco_hold.tcl``: in shift the scan inputs are held against the
  lanes' scan_clk arrival, as the receive inputs are.

The lane ran beside the top's flow and, from 21:23, beside the function and
mutant runs of another RTL on four threads, so its detailed route took
1 h 56 min (first pass: 56 min).

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - lane synthesis to global route
     - 19:20
     - core_clk -8.5 ps (TNS -80.3), hold +0.1 ps after global route's
       repair
   * - lane detailed route
     - 21:16
     - 10,951, 1,827, 1,189, 25, 2, 2, then 0 violations
   * - lane ECO, final, views
     - 21:50
     - before: core_clk -3.8 ps, hold -0.7 ps; 323 hold swaps; final
       core_clk +5.2 ps, hold +5.0 ps
   * - lane sign-off run
     - 23:18
     - **SIGNOFF PASS wbl_lane**, 27 checks
   * - top floorplan to scan stitching (early lane views)
     - 19:35
     - placement: core_clk -11.7 ps with ideal clocks, as in the first pass
   * - top clock tree, balance, repair
     - 21:53
     - core_clk +2.0 ps, hold +2.9 ps; 57.2% of the east region, as in the
       first pass
   * - top global route
     - 22:54
     - overflow 730 (M6 726); after its repair core_clk -37.3 ps (TNS
       -101.0), hold -5.9 ps on scan_clk, as in the first pass
   * - top detailed route
     - running when this record was last written (00:15 on 2026-12-31)
     - 14,673, 2,215 violations after two iterations

The lane's sign-off figures (run release-1.3, second build): setup +5.1 ps
(func, SS), hold +4.6 ps (shift, FF), 29,035 placed cells, cell area
4,070.2 um2, wire 214,121 um, 7.86 mW on the workload, IR drop 0.36% (2.25
mV), clock-pin slew 28.5 ps at TT, DRC and LVS clean; bench 18 of 18 in 49
s, coverage 99.8% of lines and 99.4% of branches; mutants 27 of 30 (all)
and 16 of 20 (control), survivors 10, 18, 25 and 90, 93, 94, 97. The
mutants are drawn afresh on every run, so their numbers do not match the
first pass's.
