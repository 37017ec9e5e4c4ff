Release 1.0
===========

Release 1.0 is one ``make signoff`` from a clean checkout of commit d467e5f,
with an empty build folder, on a machine of 15 cores and 48 GB:

.. code-block:: sh

   make signoff THREADS=10 TOP_RUN=release-1.0 LANE_RUN=release-1.0

The lane's flow ran at 12 threads and the top's at 8 (the counts that
``mk/flow.mk`` pins), the lane's sign-off run at 6 threads beside the top's
flow, and the top's sign-off run at 10. The run started at 00:55:46 UTC on
2026-12-27. Its log is kept with the build and not committed; the figures
below were read from it, from the flow's reports and from each sign-off run's
``report.json``.

An earlier attempt at commit eb22455 was lost when its machine shut down
during the top's sign-off run. Its lane had said SIGNOFF PASS, and the top's
flow had ended at -11.6 ps of core_clk setup at SS on the clock-gating check
of ``u_rx_path.g_lane[4].u_fifo.u_head_gate.icg``, whose launching registers
stood behind the tree builder's delay buffers. Commit eed504f (run top-r8)
took those buffers out of core_clk's port tree, and release 1.0 includes it.

Lane (``wbl_lane``)
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis to scan stitching
     - 01:00
     - 23,711 cells after synthesis; chains of 2,456 (core_clk), 2,123
       (rx_clk) and 214 (ptx_clk) flops
   * - clock tree and its repair
     - 01:05
     - core_clk 227.7 to 242.3 ps at SS (14.6 ps skew), rx_clk 229.7 to
       241.2 ps, ptx_clk 137.3 to 147.0 ps
   * - global route and repair
     - 01:13
     - 0 overflow; core_clk setup -13.0 ps, hold -1.6 ps
   * - detailed route
     - 02:28
     - 10,136, 1,617, 1,200, 30, 17, 17, then 0 violations (71 min)
   * - ECO
     - 02:40
     - 2 setup swaps, 351 hold swaps, then 7 HB1xp67 hold cells on 14
       rerouted nets (11, then 0 markers); core_clk setup +10.1 ps
   * - final, GDS, picture and three timing views
     - 02:47
     -
   * - sign-off run
     - 03:42
     - **SIGNOFF PASS wbl_lane**, 27 checks passed (55 minutes)

The lane's sign-off run reads: setup +10.0 ps (func, SS), hold +5.0 ps
(func and shift, FF), IR drop 0.27% (1.69 mV), clock-pin slew 27.6 ps at TT,
7.74 mW on the workload, 28,347 placed cells, 66.4% utilization of the
core, 0 router markers and 0 DRC violations; bench 18 of 18, 99.8% of lines
and 99.4% of branches, mutants 27 of 30 and control mutants 18 of 20; receive 3.7637
and transmit 3.763 words per cycle, worst receive latency 21.25 cycles.

Top (``wbl_top``)
-----------------

The top's flow started when the lane's views were written (02:47), beside
the lane's sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - floorplan, grid, placement and scan stitching
     - 02:55
     - chains of 2,223, 2,223, 2,224 (core_clk) and 251 (cfg_clk) flops
   * - clock tree, scan_clk tree and the balance step
     - 03:35
     - 47 delay buffers out of core_clk's port tree and 15 out of cfg_clk's
       root; 27 buffers on clock nets over 70 ps; 35 delay buffers to balance
       the lanes (pins 266.0 to 285.0 ps on placement estimates) against the
       top's registers (mean 489.1 ps); 12 at cfg_clk's root (451.0 ps)
   * - the tree's repair
     - 04:11
     - setup -32.8 ps before (on the clock-gating check of
       ``u_rx_path.g_lane[4].u_fifo.u_head_gate.icg``), +3.2 ps after; hold
       -96.6 ps on 3,246 endpoints before, +2.0 ps after; core_clk at the
       top's registers 448.4 to 509.8 ps at SS
   * - global route and repair
     - 04:43
     - 0 overflow; core_clk setup -30.5 ps and hold -40.9 ps before repair,
       -4.3 and -3.4 ps after; top registers 511.9 to 571.6 ps at SS, lane
       pins 320.2 to 349.6 ps
   * - detailed route
     - 05:44
     - 14,108, 2,207, 1,392, 19, 2, 2, then 0 violations (60 min)
   * - ECO
     - 05:50
     - core_clk setup -0.0 ps and hold -4.2 ps on extraction before; 1 setup
       swap, 84 hold swaps and 17 slew swaps; +4.0 and +2.8 ps after
   * - final, GDS and picture
     - 05:54
     - top registers 484.9 to 538.4 ps at SS on extraction, lane pins 291.4
       to 317.1 ps; cfg_clk 448.6 to 461.9 ps
   * - sign-off run
     - 06:47
     - **SIGNOFF PASS wbl_top**, 29 checks passed (53 minutes)

The top's sign-off run reads: setup +4.0 ps (func, SS), hold +0.8 ps
(shift, FF; +2.8 ps in func at FF), IR drop 1.72% on VDD and 1.69% on VSS,
clock-pin slew 37.9 ps at TT, 171.6 mW for the block with its eight lanes on
the workload at SS, 44,008 placed cells in the top, 0 router markers and 0
DRC violations; bench 26 of 26, 98.8% of lines and 98.0% of branches,
mutants 27 of 30 and control mutants 18 of 20 (survivors 2, 7, 20, 102 and
103).

Steps beside the top's sign-off run
-----------------------------------

These started at 05:54, once both layouts existed.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - ``pin-orders``
     - 05:54
     - PIN ORDER CHECK PASSED: 1,470 pins of ``wbl_lane`` and 1,743 of
       ``wbl_top`` in the order of their pin plans; ``doc/pins`` rewritten,
       the same pins and positions as before with the run's name in the
       header
   * - ``check-cells``
     - 05:54
     - CELL CHECK PASSED: utilization 57.6% (lane) and 51.9% (east region)
       at the floorplan; SLVT 12.9% (lane), 11.1% (top), 12.6% (block)
   * - ``check-reset-x``
     - 05:56
     - RESET X CHECK PASSED: 200 samples of every control output, none
       unknown
   * - ``gray-bus-report``
     - 06:05
     - GRAY BUS CHECK PASSED at SS and FF, 32 buses; worst skew 11.7 ps and
       delay 243.2 ps at SS (``runs/gray_bus_report.txt``)
   * - ``handoff``
     - 06:11
     - 24 files and ``MANIFEST.txt`` (365 MB) in ``build/handoff``; the
       manifest notes uncommitted changes to tracked files, which are the
       run's own ``runs/signoff.csv`` and ``doc/pins``
   * - ``check-scan-shift``
     - 06:31
     - SCAN SHIFT CHECK PASSED: 28 chains shift a 96-bit pattern

Checks on the sign-off parasitics
---------------------------------

These started when the top's sign-off run had written its parasitics and
report (06:47).

- ``check-gray-bus``: GRAY BUS CHECK PASSED at SS and FF on the lane's
  sign-off parasitics (06:48).
- ``check-clock-slew``: fails (06:58). The lane passes in every mode and
  corner (worst 86.0 ps at ``clkbuf_0_scan_clk/A`` in shift at SS). The top
  has 4 clock-tree pins over 90 ps at SS in func, 2 at TT, 1 at FF, 2 in
  shift at SS and 1 each in shift at TT and FF, against 70 at SS on run
  top-r7. At SS in func: ``clkbuf_0_ptx_clk/A`` 124.5 ps (the ptx_clk pin's
  own net to its first buffer), ``clock_split_6/A`` 111.1 ps (a buffer of
  the split step behind a long net), ``core_clk_balance_delay_10/A``
  94.0 ps and ``cfg_clk_delay_buffer_1/Y`` 90.9 ps; in shift,
  ``clkbuf_1_1_1_scan_clk/A`` 93.1 ps at SS.
- ``check-clock-tree``: fails at SS and at FF in func and at FF in shift (07:02). core_clk through the
  hierarchy spans 522.2 to 609.6 ps at SS against 595 ps (626.5 ps on run
  top-r7), and flat hold reads -13.3 ps at FF at
  ``u_rx_path.u_reassembler.skid_head_reg/D`` in the check's path-delay
  table, where sign-off passes. Flat setup passes (+4.0 ps at SS), as do
  rx_clk, ptx_clk, cfg_clk against core_clk (65.2 ps apart at SS) and the
  shift mode at SS. In shift at FF, flat hold reads -23.9 ps on the outputs
  ``ptx_data[136]``, ``[154]``, ``[149]`` and ``[145]`` against their port
  budgets, where sign-off passes; on run top-r7 the same class read
  -41.4 ps on ``ptx_data[147]``, and came from the check counting the port
  budgets from another reference register than sign-off.

Time
----

The run took 6 h 6 min, from 00:55:46 to 07:02:16 UTC: the lane's flow
1 h 51 min (71 min of it in detailed route), the top's flow 3 h 7 min
beside the lane's sign-off run (55 min), the top's sign-off run 53 min
beside the simulations and the hand-off, and the checks on the sign-off
parasitics 15 min. ``make signoff`` ended with SIGNOFF TARGET FAILED:
every step passed except ``check-clock-tree`` and ``check-clock-slew``,
which exited 2.
