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
