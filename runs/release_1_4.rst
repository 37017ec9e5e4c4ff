Release 1.4
===========

Release 1.4 is the layout and sign-off of the RTL of commit 622ff62 (the
marker seed word, ``line_seed.rst``) with the top's power grid of commit
7d7485e.

The top's static IR drop
------------------------

A build of commit e9495a3 from a clean checkout failed sign-off's ``ir``
check at the top, on two items that no pending row covers:

.. code-block:: text

   wbl_top:ir:drop/VDD: 2.0202 % (at most 2), 12.7 mV at u_rx_path.g_lane[2].u_fifo.u_sram.u_macro (591.484, 101.904)
   wbl_top:ir:drop/VSS: 2.4987 % (at most 2), 15.7 mV at wire8402 (189.81, 115.56)

Two faults of the top's grid (``flow/pdn_wbl_top.tcl`` at commit e9495a3)
lie under them. Both were read off a scratch run of that script on this
build's top floorplan (not committed):

- The register files' supply pins are 44 M4 bars a net across the 8.36 um
  macro, and the core's M5 straps, 5.4 um apart, crossed each macro one or
  two of a net at a time. On two of the six macro columns (x 595.564 and
  676.564) a VDD strap landed on the bars' ends, and pdngen dropped its 44
  bar vias on both macros of the column (PDN-0195). Lanes 0 to 3's deskew FIFOs and the four
  ingress macros were left with one VDD strap, ingress macros 0 and 1 with
  one VSS strap as well. The VDD item sits at the centre of lane 2's FIFO.
- The M5 strap ends beside the lanes are cut back one rail at the grid
  stage (commit 5acc8c0, ``release_1_3.rst``), so the VDD rail below each
  lane's south edge and the VSS rail above its north edge had no via stack
  for 64.8 um, fed only from the channels. The VSS item is a repeater in
  the first row above lane 2, 46 um from the lane's west edge.

A third stretch of the same kind came with the first fix: inside a macro
grid's area pdngen builds no via stack from the core's straps, and it drops
the one on the VDD rail 0.075 um below each north macro's halo, which left
that rail without a stack for 16.2 to 32.4 um.

The fixes (commit 7d7485e):

- Each register file has M5 straps of its own in place of the core's: three
  of each net, 2.7 um apart from 1 um inside its west edge, joined to its
  bars and to the core's M6 straps. Every macro now has 132 bar vias a net
  and 18 to 21 M5 to M6 vias a net (before: 44 to 88, and 6 to 14).
- After pdngen, every part of a row whose rail lies more than 6 um from a
  via stack down from M5 becomes a placement blockage, where none stands
  yet, and the taps inside it go: 158 parts, 1,732.3 um of rows, 100 taps
  in this build. They are the row below and the row above each lane (422.4
  and 411.6 um in all), the row below the north macros' halos (43.8 um),
  and slivers between halos.

``scripts/ir_estimate.tcl`` (commit 7d7485e) estimates the drop with
OpenROAD's ``analyze_power_grid`` on a stage's database: lanes at 7.86 mW,
register files at 1.5 mW, the cells at what OpenSTA gives them at SS with
every net toggling at a set activity, the grid fed over all its M7 straps,
the platform's layer resistances. On this build's clock tree database
(``5_1_cts_tree.odb``, before the tree's repair) at an activity of 0.2,
where the cells draw 30.1 mW:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, worst
     - VSS, worst
   * - commit e9495a3, rebuilt on the same database (scratch)
     - 12.71 mV (2.02%) at lane 2's deskew FIFO
     - 10.65 mV (1.69%) at ingress macro 0
   * - commit 7d7485e
     - 8.49 mV (1.35%) at ``macro_clock_buffer_8`` beside ingress macro 0
     - 7.18 mV (1.14%) at lane 3's deskew FIFO

The old grid's VDD figure and place match sign-off's, though the estimate's
cell power is not sign-off's workload power, so the match is partly chance.
The rows beside the lanes hold no cells in this database, so the old grid's
VSS item does not show in it. Sign-off's own figures for this release are
below.

The build
---------

It runs on a new machine of 15 cores and 48 GB with an empty build folder,
in the repository's checkout, as the flow's targets one at a time (the same
rules that ``make signoff`` runs):

.. code-block:: sh

   make lane THREADS=12
   make top-synth THREADS=10
   make top-route THREADS=8         # once the lane's global route is done
   make step-signoff-lane THREADS=8 LANE_RUN=release-1.4 TOP_RUN=release-1.4
   make top THREADS=8
   make -o step-signoff-lane step-signoff-top THREADS=8 LANE_RUN=release-1.4 TOP_RUN=release-1.4

The lane's stages ran at commit e9495a3 (they read none of the files
changed since). The top's floorplan and grid stages ran three times while
the fix was made; every stage from the grid on ran at commit 7d7485e.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - synthesis to scan stitching
     - 17:16
     - placement: core_clk +61.1 ps with ideal clocks, 59.8%
   * - clock tree, scan clock tree, repair
     - 17:29
     - core_clk -18.2 ps (TNS -263.8) after the repair, hold +1.1 ps; 68.0%
   * - global route
     - 17:40
     - no overflow; core_clk -20.2 ps (TNS -276.9), hold -9.6 ps after its
       repair; 67.6%
   * - detailed route
     - 18:34
     - 10,364, 1,536, 1,078, 23, 3, 2, 2, then 0 violations (53 min at 12
       threads)
   * - ECO, final, views
     - 18:57
     - core_clk +7.8 ps after the ECO on the flow's extraction
   * - sign-off (``--record``)
     - 19:49
     - **SIGNOFF PASS wbl_lane**, 27 checks

Sign-off's figures: setup +8.0 ps (func, SS), hold +4.9 ps (shift, FF),
28,769 placed cells, cell area 4,069.1 um2, wire 204,368 um, 7.94 mW on the
workload, IR drop 0.31% (1.93 mV), clock-pin slew 28.5 ps at TT, 0 router
markers and 0 DRC violations; bench 18 of 18 (receive 3.7627 and transmit
3.7618 words per cycle, latency 16.66 cycles, 20.12 worst), 99.8% of lines
and 98.9% of branches, mutants 27 of 30 and control mutants 17 of 20
(survivors 10, 22, 30 and 91, 97, 99, as at commit 622ff62).

Top
~~~

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - early lane views, floorplan, power grid, placement, scan stitching
     - 18:40
     - 53.3% of the east region at placement
   * - clock tree, scan clock tree, balance, repair
     - 19:40
     - core_clk +1.5 ps, hold +2.3 ps after the repair; 54,337 cells,
       57.0% of the east region
   * - global route
     - 19:56
     - no overflow (release 1.3: 730, M6 726); after its repair core_clk
       -12.1 ps (TNS -69.4), hold -5.0 ps on core_clk and -1.4 ps on
       scan_clk; 57.4%
   * - detailed route
     - 20:49
     - 13,961, 2,263, 1,212, 38, 5, then 0 violations (53 min at 8
       threads)
   * - ECO, first run (commit 7d7485e)
     - 21:34
     - lane clock balance: 5 swaps, the lanes' core_clk pins 301.2 to
       326.0 ps at SS (median 306.0, lane 1 the late one with no faster
       flavour left in its chain); the setup rounds left -2.8 ps at lane 4's
       deskew FIFO head clock gate enable; the delay cell round (118 pins,
       router markers 189, 2, 1, then 0) took func at SS to -17.8 ps
       at that gate and -2.5 to -5.3 ps at five ``fifo_marker_fields``
       registers, and the step stopped on it
   * - sign-off's ``power`` and ``ir`` on that database (scratch)
     - 21:59
     - see below
   * - ECO, second run (commit fdd9bc6)
     - 22:30
     - six clock gates to faster flavours, 20 cells in the top's setup
       rounds at 20 ps (23 endpoints left under 20 ps, none under 5 ps);
       hold rounds 61 swaps; func at SS +9.65 ps before the delay cells
       and -5.31 ps after them, at ``u_rx_path.fifo_marker_fields[322]_reg``
       from ``entry_rx_up[3]_reg``, and the step stopped again. The delay
       cell on that L register's scan branch (``eco_hold13399``, for 1.65 ps
       of hold at ``u_rx_path.fifo_marker_fields[121]_reg/SI``) loads its
       output with 4.9 fF of wire; on that database the register at SL read
       +9.8 ps on all twelve endpoints under zero
   * - ECO, third run (commit 1e9c63a: the launching registers of the
       paths under 20 ps take a faster flavour where only scan inputs hold
       under the floor behind them)
     - 23:20
     - as the second run, then 2 registers to faster flavours; func at SS
       +9.65 ps before the delay cells and +9.77 ps after them; 114 delay
       cells, router markers 189, 2, 1, then 0; hold after: func +7.79 ps
       (SS) and +4.59 ps (FF), shift +10.56 ps (SS) and +3.80 ps (FF)
   * - final, stream, pictures
     - 23:24
     - core_clk +9.8 ps, hold +5.0 ps on the flow's extraction
   * - sign-off (``--record``), started 23:24
     - 00:33
     - **SIGNOFF FAIL wbl_top**: 27 checks pass, ``slack`` and ``clocks``
       fail (both misses were added to ``signoff/pending`` while the run
       went, after it had read the list). At 00:05: lock, design, size, structure, equivalence, placement,
       LVS, grid, parasitics, electrical, corners, bench (26 of 26),
       coverage, crossings, routing and macros pass; ``slack`` fails on
       one item, hold in shift at FF: -1.0 ps from ``s_axi_wdata[23]`` to
       ``u_regs.w_data[23]_reg/D``, 11 of 20,379 endpoints by 4.8 ps in
       all (the ECO's own timing read +3.80 ps there). The miss is listed
       in ``signoff/pending``. At 00:13 ``power`` and ``ir`` passed: the
       worst nodes of the run's ``ir/VDD.voltage.csv`` and
       ``ir/VSS.voltage.csv`` are 6.96 mV (1.10%) at lane 2's deskew FIFO
       and 7.20 mV (1.14%) at lane 3's, as on the first ECO's database.
       At 00:23 ``clocks`` failed on clock slew at TT in both modes:
       152.37 ps at ``rx_flit_data[33]_reg/CLK`` (limit 60 ps), a register
       on the trunk net of the reassembler's beat clock beside 25 leaf
       buffers; listed in ``signoff/pending``

Sign-off's IR drop of the new grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To read sign-off's own ``ir`` figure while the top's timing was still open,
the first ECO's database (with its delay cells, routed with no marker) was
taken through ``flow/final.tcl`` in a scratch build folder beside the
lane's routed views, and ``signoff run signoff/wbl_top.toml -D
build=SCRATCH --only power,ir`` ran on it (SIGNOFF PARTIAL, 2 passed, 16
min). The grid is the one of commit 7d7485e; the second ECO changes only
flavours and delay cells, not the grid.

.. code-block:: text

   PASS  power        14 of 14 items passed, 717 s
         note: each wbl_lane counts with the 7.939 mW of its own run
   PASS  ir           2 of 2 items passed, 981 s
         note: static, with ideal supplies: VDD over its 66 pin shapes on M7; VSS over its 67 pin shapes on M7
   drop/VDD: 1.1044 % (at most 2), 6.96 mV at u_rx_path.g_lane[2].u_fifo.u_sram.u_macro (591.484, 101.904)
   drop/VSS: 1.1429 % (at most 2), 7.2 mV at u_rx_path.g_lane[3].u_fifo.u_sram.u_macro (591.484, 23.664)
   figures: power_mw=172.82

Against the build of commit e9495a3 (2.02% and 2.50%), the worst VDD node
stays at lane 2's deskew FIFO at about half the drop, and the worst VSS
node moves from the row above lane 2 to lane 3's deskew FIFO. The figure
stands for this release only once the whole sign-off run of the final top
confirms it.

The top's sign-off figures (release 1.4, run ended 00:33): setup +9.8 ps,
hold -1.0 ps (shift, FF; the one miss), 45,060 placed cells, cell area
6,311.4 um2, die 84,681.4 um2, wire 430,247 um, 172.8 mW for the block with
its eight lanes on the workload, IR drop 1.10% on VDD and 1.14% on VSS,
worst clock-pin slew 152.4 ps at TT (the one miss), 0 router markers and 0
DRC violations; bench 26 of 26, 98.2% of lines and 97.7% of branches,
mutants 26 of 30 and control mutants 19 of 20 (survivors 2, 7, 18, 19 and
102, as at commit 622ff62).

Our checks on the final layouts: cell mix, four-state reset (200 samples,
none unknown), scan shift (28 chains, a 96-bit pattern), the Gray bus
report (32 buses at SS and FF), pin orders and the hand-off passed. The
checks that read the sign-off runs' parasitics, started at 00:34: the Gray
bus check passes (32 buses at SS and FF); the clock slew check fails at the
top in every mode and corner (15 to 18 clock pins over its 90 ps, worst
160.9 ps in shift at FF at ``clkbuf_leaf_2_u_rx_path.u_reassembler.beat_clk/A``,
the beat clock trunk of the sign-off miss) and passes in the lane; the flat
clock tree check passes in func at SS and in shift at SS, and fails in func
at FF on flat hold (-0.7 ps); its shift at FF had not ended when this
record was written (00:47).
