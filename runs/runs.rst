Runs
====

Placement
---------

Every run below used the slow corner (SS Liberty of LVT, RVT and SLVT, and the
macro's typical view with a 10% derate at the top), the SDCs in
``constraints/`` in func mode, and ideal clocks. Slack is the worst and total
over all endpoints of a capture clock, ``path delay`` bounds included. Hold is
read before any clock tree, so its misses are not judged yet. Overflow is the
final density overflow of global placement. No run was routed, so there is no
DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - stub
     - wbl_lane
     - place
     - core_clk +204
     - -10.6
     - 0.10
     - n/a
     - 2,468 (ports and a sketch of the logic, flow debug only)
   * - lane-16a
     - wbl_lane
     - place
     - core_clk +126.8, rx_clk +539.1, ptx_clk +791.9 (path groups), TNS 0
     - -7.2
     - 0.10
     - n/a
     - 2,822
   * - lane-24
     - wbl_lane, EB_DEPTH 24
     - place
     - core_clk +100.1, rx_clk +517.9, ptx_clk +722.2 (path groups), TNS 0
     - -7.4
     - 0.10
     - n/a
     - 3,386
   * - top-a
     - wbl_top
     - place
     - core_clk -139.7 / -31,837, resets -155.9
     - -7.3
     - 0.10
     - n/a
     - 5,655
   * - top-b
     - wbl_top
     - place
     - core_clk -638.1 / -424,991
     - -7.3
     - 0.10
     - n/a
     - 5,783
   * - top-c
     - wbl_top
     - place
     - core_clk -180.9 / -49,553, resets met
     - -7.1
     - 0.10
     - n/a
     - 5,646
   * - lane-16b
     - wbl_lane
     - place, abstract
     - core_clk +98.6, rx_clk +206.2, ptx_clk +389.3, TNS 0
     - -7.4
     - 0.099
     - n/a
     - 2,819
   * - top-d
     - wbl_top
     - place
     - core_clk -268.3 / -63,721, cfg_clk +369.3, ptx_clk +896.4, rx_clk_0..7 +1,112.7
     - -7.2
     - 0.10
     - n/a
     - 5,056 (east region at 54.1% with the macros)
   * - lane-16c
     - wbl_lane
     - place, abstract
     - core_clk +99.0, rx_clk +206.1, ptx_clk +389.4, TNS 0
     - -7.4
     - 0.099
     - n/a
     - 2,908 (scan_en buffered)
   * - top-e
     - wbl_top
     - place
     - core_clk -512.7 / -287,934, cfg_clk +347.7, ptx_clk +896.4, rx_clk_0..7 +1,112.7
     - -7.3
     - 0.10
     - n/a
     - 5,249 (east region at 54.5% with the macros)
   * - lane-16d
     - wbl_lane
     - place, abstract
     - core_clk +104.1, rx_clk +169.7, ptx_clk +357.3, TNS 0
     - -7.3
     - 0.10
     - n/a
     - 2,923 (scan_en buffered)
   * - top-f
     - wbl_top
     - place
     - core_clk -503.1 / -302,649, cfg_clk +291.5, ptx_clk +925.2, rx_clk_0..7 +1,135.3
     - -7.2
     - 0.10
     - n/a
     - 5,394 (east region at 55.5% with the macros)

The first three lane rows report the worst path of each path group, and the
later ones the worst endpoint of each capture clock, which also counts the
``set_max_delay`` bounds from ``lane_id`` and the resets. Runs top-a to top-c
used the RTL of 23:50 (34,633 cells), and lane-16b and top-d the RTL of 00:27
(19,986 and 30,311 cells), top-e the top RTL of 00:50 (31,408 cells), and
lane-16d and top-f the RTL of 00:57 (19,967 and 31,293 cells). Each run has its own record where it decided
something:

* ``scan_swap.rst``: scan flops rebuilt under their own names.
* ``eb_depth.rst``: lane cell counts against ``EB_DEPTH``.
* ``lane_abstract.rst``: clock latency of the lane views.
* ``top_lane_repeaters.rst``: top-a to top-c.
* ``gpl_checks.rst``: the CI target and its failing cases.
* ``placement.rst``: the final lane and top placements and their long paths.

Layout pictures: ``wbl_lane_place.png`` and ``wbl_top_place.png``.

Layout
------

These runs take the placement through scan stitching, the clock trees, global
and detailed routing to the final database, with ``make lane`` and its stage
targets (``lane-scan``, ``lane-cts``, ``lane-groute``, ``lane-route``,
``lane-final``, ``lane-gds``, ``lane-abstract``, ``lane-image``) and the same
for the top. From the clock tree on, clocks are propagated, the SDC is read
after the tree with ``::clock_tree_built`` set, and the SS and FF corners are
loaded together. Setup is the worst and total slack at SS, hold the worst at
either corner (FF for every lane entry). Overflow is global routing's total,
and DRC the detailed router's marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - lane-r1
     - wbl_lane
     - cts, repair stopped
     - core_clk -75.0 / -1,238 before repair
     - -89.6 before repair
     - n/a
     - n/a
     - 3,711 before repair, stopped at 4,946 hold buffers (RSZ-0060)
   * - lane-r2, groute
     - wbl_lane
     - groute
     - core_clk -4.8 / -13.6, rx_clk +32.8, ptx_clk +325.6
     - -2.5 (rx_clk, scan_clk)
     - 0
     - n/a
     - 3,993 (67.2% of the core)
   * - lane-r2, route
     - wbl_lane
     - route, stopped
     - as at groute
     - as at groute
     - 0
     - 13,372, 2,787, 1,975 after iterations 0 to 2 (58 min)
     - 3,993
   * - lane-r3
     - wbl_lane
     - route, stopped
     - core_clk -6.0 / -13.8, rx_clk +44.6, ptx_clk +340.7 at groute
     - +0.3 at groute
     - 0
     - 10,285, 1,764, 1,215 after iterations 0 to 2 (73 min at 6 threads)
     - 3,988 (67.2%)
   * - lane-r4
     - wbl_lane
     - final, GDS
     - core_clk -13.6 / -15.7, rx_clk +51.0, ptx_clk +324.8 after extraction
     - -0.9 (rx_clk)
     - 0
     - 10,285, 1,764, 1,215, then 0 after the later iterations (2 h 17 min at 8 threads)
     - 3,988 (67.2%)
   * - top-t1
     - wbl_top, placed-lane views
     - cts tree, groute stopped
     - core_clk -37.5 / -222 at placement (ideal clocks)
     - -363 before repair (cfg_clk to core_clk), then balanced
     - not settled after 30 extra iterations
     - n/a
     - 5,827 placed (54.1% of the east region)

   * - lane-r5
     - wbl_lane
     - ECO on lane-r4's routes, final, GDS, views
     - core_clk +17.6 / 0, rx_clk +37.7, ptx_clk +324.8 after extraction
     - +2.7 (core_clk), +5.0 (rx_clk)
     - 0
     - no new routes (flavour swaps only: 2 for setup, 191 for hold)
     - 3,988 (67.2%)
   * - top-r1
     - wbl_top, routed-lane views
     - cts repair, stopped
     - core_clk +24.8 / 0 at placement (ideal clocks), -119.3 after the tree
     - n/a
     - n/a
     - n/a
     - 5,839 placed (54.1% of the east region)
   * - top-r3
     - wbl_top, routed-lane views
     - global route with its repairs, not finished
     - core_clk -91.0 / -332 after the tree and 1,530 flavour swaps, -66.7 / -166 after the tree's repairs; -109.7 / -12,896 on global routes, -13.8 after repair
     - -119.7 (flit inputs), -271.6 (scan_clk) before the tree's hold repair (8,093 buffers), +0.6 after; -28.8 on global routes (1,008 buffers)
     - 3,581 with the stock settings (probe), 0 with the top's own
     - n/a
     - 6,761 after the tree's repairs (59.6% of the east region)
   * - top-r4
     - wbl_top, routed-lane views
     - detailed route stopped after 5 iterations, ECO, final, GDS
     - core_clk -114.8 / -4,815 on the final global routes; -182.8 / -9,995 after extraction of the detailed routes, -101.6 / -1,776 after the ECO's 251 setup swaps
     - -39.1 (flit inputs) on global routes (1,008 more hold buffers); -40.5 core_clk and -31.1 scan_clk after extraction, -30.2 and -23.5 after the ECO's 317 hold swaps
     - 0 on the first route, single-track overflow at x 594 to 601 um on the incremental one
     - 1,482 router markers, all at x 560 to 620 um (second register-file column)
     - 6,847 (60.1% of the east region)
   * - lane-r6
     - wbl_lane
     - final, GDS, views (rebuilt from synthesis on a new machine, with the counter-read fix)
     - core_clk +5.8 / 0 at groute; -24.2 / -841 after extraction (67 endpoints), +7.1 / 0 after the ECO's 3 setup swaps
     - +1.9 at groute; +0.5 (rx_clk, scan_clk) after extraction, +2.7 after the ECO's 179 hold swaps
     - 0
     - 9,915, 1,820, 1,174, 15, then 0 after iteration 4 (1 h 16 min at 8 threads)
     - 4,052 (66.8%)
   * - top-r5
     - wbl_top, early lane views to global route, routed views after; core 19.5 um taller
     - detailed route stopped after 5 iterations, ECO, final, GDS
     - core_clk -100.0 / -927 on global routes before repair, +0.025 after; -170.0 / -796 after extraction of the detailed routes, -64.7 / -65 after the ECO's 247 swaps
     - +0.1 after the tree (6,757 buffers), +5.0 on global routes (434 buffers); -17.6 core_clk and -12.6 scan_clk after extraction, -17.6 and -4.9 after the ECO
     - 0
     - 148 router markers (133 at three lanes' edges, 14 in the register-file band)
     - 6,698 (59.0% of the east region)
   * - lane-r7
     - wbl_lane, port buffers, scan_clk tree, merged-mode shift paths (6 threads)
     - final, GDS, views, two whole sign-off runs
     - core_clk -68.7 / -4,064 on global routes with the tree's hold buffers; -4.8 / -4.8 with them removed and hold repaired on the routes; +7.5 after the ECO; +7.9 at sign-off
     - -0.3 on global routes; +5.0 func and -0.3 scan_clk after the ECO's 388 hold swaps; +0.5 at sign-off, every mode and corner
     - 0
     - 10,355, 1,728, 1,290, 18, 11, 11, then 0 after iteration 6 (1 h 21 min at 6 threads)
     - 4,051 (66.8%)
   * - top-s1
     - wbl_top, new east region (macros on the core's edges), lane-r6 views in merged mode (8 threads)
     - tree; the hold repair after it stopped in legalization (968 cells)
     - core_clk -35.7 / -36.2 placed
     - 4,721 endpoints before the hold repair, worst -205.3; -47.2 after it
     - n/a
     - n/a
     - 5,736 placed (53.2% of the east region)
   * - top-s2
     - wbl_top, macros 6 um and 4 um off the core's edges, lane-r7 views (8 threads)
     - global route, as a trial without hold repair
     - core_clk +1.4 / 0 placed; +4.2 / 0 after the tree; -26.0 / -86 on global routes before repair, -5.8 / -5.8 after (1 endpoint, a deskew FIFO's head clock gate)
     - core_clk -117.7 and scan_clk -228.3 after the tree; -145.1 and -153.1 on global routes (not repaired)
     - 0 on the first route; 1 gcell on the incremental one (a scan_clk balance net in the north strip at x 309 um)
     - n/a (not routed)
     - 6,075 on global routes (55.0% of the east region)

   * - lane-r8
     - wbl_lane, flow of commit 4590fde (6 threads)
     - stopped in detailed route once the counter defect was confirmed
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - lane-r9
     - wbl_lane, counter fix (commit fe04f3a), outline from cell area (6 threads)
     - final, GDS, views, two whole sign-off runs (one after an ECO rerun)
     - core_clk +5.3 / 0 on global routes before repair; -19.5 / -295.9 after extraction, +6.2 after the ECO; +5.8 at sign-off
     - -63.6 scan_clk on global routes after removing the tree's 3,703 hold buffers, then 3,454 hold buffers on the routes; +5.0 after the ECO and at sign-off
     - 0
     - 9,725, 1,437, 1,064, 20, then 0 (65 min at 6 threads)
     - 4,016 (outline 57.240 x 111.780 um)
   * - lane-r10
     - wbl_lane, counter fix, fixed outline 57.240 x 112.320 um (6 threads)
     - final, GDS, views, one whole sign-off run (fails by 0.17 ps of hold)
     - core_clk -37.2 / -89.6 on global routes before repair, -14.1 / -26.0 after; -15.6 after extraction, +6.4 after the ECO and at sign-off
     - 3,546 tree hold buffers removed and 3,114 put back on the routes; +5.0 func after the ECO's 350 hold swaps; -0.17 in shift at FF at sign-off (1 endpoint)
     - 0
     - 10,056, 1,588, 1,158, 41, 1, then 0 (63 min at 6 threads)
     - 3,991 at sign-off (57.6% at floorplan)
   * - top-r6
     - wbl_top, new floorplan, lane-r7 views to the tree, lane-r9 views from the global route (8 threads)
     - final; no sign-off run
     - core_clk +3.1 / 0 after the tree's repair; -150.9 / -1,195.5 on global routes before repair, -70.3 / -209.7 after; -178.9 / -842.0 after extraction, -0.3 / -0.3 after the ECO
     - 3,396 endpoints after the tree (worst -181.8), 1,861 HB4xp67 cells; -3.7 func and -6.2 scan on global routes; +3.0 func and +1.3 scan after the ECO
     - 0 (after extra iterations)
     - 15,525, 2,565, 1,705, 175, then 127 to 156, 131 after 20 iterations (51 min at 8 threads), all at three lane edges
     - 6,586 (57.2% of the east region after the tree's repair)
   * - lane-r11
     - wbl_lane, run lane-r10 with the ECO's hold cells (flow/eco_hold.tcl)
     - final, GDS, views, whole sign-off run
     - as lane-r10; +6.3 func SS after the hold cells (the stage's own timing)
     - 7 HB1xp67 cells; shift FF +0.48 before and +5.02 after (the stage's own timing)
     - n/a
     - 44, 1, then 0 on the 14 rerouted nets (9.6 min)
     - 3,991
   * - top-r7
     - wbl_top, row taps, port buffers on every input, a clock buffer for each register file, scan_clk repeaters, lane-r10 views (8 threads)
     - final, GDS, whole sign-off runs (on the lanes of runs lane-r10 and lane-r11); SIGNOFF PASS in the third
     - core_clk -17.5 placed; +0.4 / 0 after the tree's repair; -7.1 / -7.1 on global routes after repair; -22.2 / -35.7 after extraction, +6.0 after the ECO and at sign-off
     - 3,281 endpoints after the tree (worst -111.7), 363 hold cells; -4.1 on global routes; +1.8 after the ECO's 54 hold swaps and at sign-off
     - 0
     - 14,416, 2,284, 1,326, 16, 4, 1, 1, then 0 (47 min at 8 threads)
     - 6,516 after global route (57.3% of the east region), 6,201.6 at sign-off
   * - top-r8
     - wbl_top, core_clk's port tree without the tree builder's padding, long clock nets split (commit eed504f), from run top-r7's scan database on the views of run lane-r11 (8 threads)
     - detailed route; the machine shut down in the ECO stage and the results were lost
     - core_clk -9.5 on global routes after repair
     - -2.3 on global routes
     - 0
     - 0 after detailed route (68 min at 8 threads)
     - not read
   * - release-1.0 (lane)
     - wbl_lane, clean checkout of commit d467e5f (12 threads)
     - final, GDS, views, whole sign-off run: SIGNOFF PASS
     - core_clk -13.0 / -23.2 on global routes after repair, -6.7 after extraction, +10.1 after the ECO; +10.0 at sign-off
     - 351 ECO hold swaps and 7 HB1xp67 cells; +5.0 at sign-off (FF)
     - 0
     - 10,136, 1,617, 1,200, 30, 17, 17, then 0 (71 min at 12 threads)
     - 3,992.7 at sign-off (57.6% at floorplan)
   * - release-1.0 (top)
     - wbl_top, clean checkout of commit d467e5f, on the lane of release-1.0 (8 threads)
     - final, GDS, whole sign-off run: SIGNOFF PASS
     - core_clk +3.2 after the tree's repair; -4.3 / -5.0 on global routes after repair; -0.0 after extraction, +4.0 after the ECO; +4.0 at sign-off
     - 3,246 endpoints after the tree (worst -96.6); -3.4 on global routes; +2.8 after the ECO's 84 hold swaps; +0.8 (shift, FF) at sign-off
     - 0
     - 14,108, 2,207, 1,392, 19, 2, 2, then 0 (60 min at 8 threads)
     - 6,202.7 at sign-off (51.9% of the east region at floorplan)
   * - top-r9
     - wbl_top, commits fa404a7 and c22a2ad: buffer beside the ptx_clk pin, a clock buffer for each register file pin, scan_clk chains at 45 um and split by length, BUFx24 drivers on long core_clk nets, flit inputs and PHY outputs held 35 ps tighter at global route; from its scan stage on release 1.0's lane (8 threads)
     - detailed route; stopped at its ECO stage, not signed off
     - core_clk +1.9 after the tree's repair; +0.4 in the setup repair on global routes, -92.6 / -2,407.7 after the hold repair (flit input hold cells); -134.9 flat after detailed route
     - 2,677 hold cells after the tree (worst -116.1); -1.0 on global routes; flat before the ECO -5.9 (FF func), -3.3 (FF shift)
     - 801 on the first route (under lane 0); the repairs' incremental routes allow congestion from commit c22a2ad
     - 14,601, 2,273, 1,345, 42, 4, 4, then 0 (62.6 min at 8 threads)
     - 6,554.5 on global routes (57.2% of the east region)
   * - top-r10
     - wbl_top, run top-r9's tree stage with commit bf79197 (the PHY outputs' margin only)
     - global route, stopped in its setup repair (started 13:02 UTC, not finished at 13:25); run again as run top-r11
     - not read
     - not read
     - 801 on the first route, as in run top-r9 (same placement and tree)
     - not run
     - not read
   * - top-r11
     - wbl_top, run top-r9's tree stage at commit 21b5686 (8 threads), ECO with the flit inputs held against the lanes' core_clk arrival (commit d7ab886)
     - ECO, stopped: the scan_clk rule of commit 2bc6d6b was committed while its delay cell step ran, and its closing sessions read the new file
     - core_clk -49.6 before the setup repair on global routes, +0.4 after it, -10.0 / -13.7 after the hold repair and incremental route; -33.4 / -43.5 after extraction, +5.7 after the swaps, +5.40 after the delay cells (ECO session, SS)
     - 156 hold buffers on global routes (-3.7); 61 ECO hold swaps and 130 delay cells; +4.95 in func at FF (either reference)
     - 801 on the first route
     - 14,505, 2,209, 1,418, 18, then 0 (43 min at 8 threads); ECO 211, 6, 1, 0
     - 6,539.8 on global routes (57.1% of the east region)
   * - top-r12
     - wbl_top, ECO of commit 2bc6d6b (inputs in shift held against the lanes' scan_clk arrival too) on run top-r11's routes, in a second checkout
     - ECO, stopped in its detailed route
     - +5.73 (ECO session, SS) before the delay cells
     - 342 delay cells (161 on lane pins); -8.61 in shift at FF against the lanes' estimate (23.8 ps)
     - not run
     - ECO 4,361, 1,975, 802, then 479 to 588 over 17 iterations
     - not read
   * - top-r13
     - wbl_top, ECO and final of commit 19a2540 (the func rule of d7ab886 alone) on run top-r11's routes
     - final, GDS, whole sign-off run: SIGNOFF PASS (not a release)
     - +5.40 after the delay cells (ECO session, SS); +5.4 at sign-off
     - 130 delay cells; +4.95 in func and +4.97 in shift at FF (ECO session); +4.9 at sign-off (FF)
     - 801 on the first route (run top-r11)
     - ECO 211, 6, 1, 0; 0 at sign-off
     - 6,233.3 at sign-off
   * - top-r14
     - wbl_top, ECO of commits ffef9bf and aef453b on run top-r11's routes (receive inputs held in shift against the lanes' scan_clk arrival, 23.8 ps; delay cells at block pins placed at the pin, then port buffers swapped for delay cells)
     - final, GDS, whole sign-off run: SIGNOFF PASS (not a release); own checks all pass
     - +5.74 after the ECO (session, SS); +5.7 at sign-off
     - at ffef9bf: 287 delay cells, stopped; at aef453b: 157 port buffers swapped and 130 delay cells, +4.94 (func) and +5.02 (shift) at FF; +4.9 at sign-off; flat +3.6 (func FF) and +0.02 (shift FF)
     - 801 on the first route (run top-r11)
     - at ffef9bf 1,092 to 74 markers after 20 iterations, stopped; at aef453b 153, 1, 0; 0 at sign-off
     - 6,233.6 at sign-off
   * - top-r15
     - wbl_top, delay cell step of commit 8cc5e39 (paths launched in a lane held 8 ps above the margin) on run top-r14's swaps
     - final, GDS, whole sign-off run: SIGNOFF PASS (not a release); flat clock tree check passes
     - +5.74 after the ECO (session, SS); +5.7 at sign-off
     - 157 swaps and 162 delay cells, +4.95 (func) and +5.01 (shift) at FF; +5.0 at sign-off; flat +5.0 (func FF) and +2.9 (shift FF)
     - 801 on the first route (run top-r11)
     - ECO 222, 1, 0; 0 at sign-off
     - 6,235.5 at sign-off
   * - release-1.1, first attempt (lane)
     - wbl_lane, clean checkout of commit 2b4cb7b (ECO at ffef9bf)
     - whole sign-off run: SIGNOFF FAIL (electrical: 11 pins of one net at up to 325.3 ps at FF against 320 ps)
     - +5.78 after the ECO (session, SS)
     - +5.00 at FF after the ECO (session)
     - 0
     - 10,139 to 0 in 38 min; ECO 28, 1, 0
     - not read
   * - release-1.1, first attempt (top)
     - wbl_top, same clone at commit 8cc5e39, on that lane
     - ECO, stopped: setup swaps ended their six rounds at -4.7 ps
     - core_clk -59.9 / -112.2 on extraction after route; -4.7 after the swaps
     - 373 buffer swaps and 168 delay cells; +4.97 in func at FF (closing session)
     - not read
     - 14,211 to 0; ECO 306, 14, 4, 0
     - not read
   * - release-1.1, second attempt
     - both levels, same clone at commit f76aa19
     - lane: whole sign-off run, SIGNOFF PASS (lock not compared); top: ECO stopped after one round of delay cells at -2.52 ps of hold
     - +4.51 at SS (top, closing session)
     - top -2.52 in func at FF (session); a second round by hand +5.01
     - not read
     - top ECO 573, 21, 6, 0
     - not read
   * - release-1.1, third attempt
     - both levels, clone beside the project at commit ab9ebbc
     - lane: SIGNOFF PASS (27 checks, lock compared); top: two ECO rounds, whole sign-off run stopped with electrical failed (three half split buffers' inputs up to 748.9 ps at SS)
     - top +1.7 at sign-off (SS)
     - top +5.0 at sign-off (FF)
     - not read
     - top ECO 573, 21, 6, 0, then 37, 2, 2, 0
     - not read
   * - release-1.1
     - both levels, fourth attempt at commit dab6edf (long nets chained with repeaters)
     - SIGNOFF PASS wbl_lane (27 checks) and wbl_top (29 checks); own checks pass except the flat clock tree (core_clk 596.0 ps at SS against 595; flat hold -36.9 ps in shift at FF on scan_in[18])
     - lane +5.7, top +5.0 at sign-off (SS)
     - lane +4.9, top +5.0 at sign-off (FF)
     - 0 at both levels (global routes of the first attempt)
     - top ECO 472, 22, 7, 0; 0 at sign-off
     - lane 3,992.4, top 6,298.7 at sign-off
   * - lane-r12
     - wbl_lane, mended RTL with the bit-count escape check (synthesized 3,313.4 um2)
     - cts, stopped: 19 cells unplaced after the repair (DPL-0036)
     - not read
     - not read
     - n/a
     - n/a
     - 60.4% utilization at the floorplan
   * - lane-r13
     - wbl_lane, escape check by bytes (commit 461ad22, synthesized 3,279.7 um2)
     - cts, stopped: 2 cells unplaced after the repair (DPL-0036)
     - not read
     - not read
     - n/a
     - n/a
     - not read
   * - lane-r14
     - wbl_lane, commit 7b4424f (legalization reach 300 um by 60 um)
     - detailed route, stopped there (its third iteration at 2,329 violations)
     - core_clk -18.0 / -143.0 after the clock tree's repair, worst ``txb_in_valid[2]`` into the transmit buffer's entry gates; -6.0 / -6.0 after global route's repair
     - core_clk +2.7, rx_clk +3.8 after the clock tree's repair; rx_clk -0.3, scan_clk -1.1 after global route's
     - 0
     - 12,376, 9,332, 2,329 when stopped
     - 4,187.1 after the clock tree (69.0%), 4,129.9 after global route (68.1%)
   * - release-1.2 (lane)
     - wbl_lane, clone of commit 7125cfc, stages through global route as in lane-r14; ECO at commit 88ea736
     - whole sign-off run: SIGNOFF PASS wbl_lane (27 checks, lock compared)
     - +12.79 after the ECO (func, SS); +15.2 at sign-off
     - +2.84 (shift, FF) after the ECO; +4.8 at sign-off
     - 0 (lane-r14's global route)
     - 12,376, 2,329, 2,118, 181, 29, 24, 10, 6, 0 (2 h 29 min); ECO 424, 13, 7, 0; 0 at sign-off
     - 4,098.2 at sign-off (67.5%), 29,123 placed cells
   * - release-1.2 (top), first attempt
     - wbl_top, same clone at commit 9b8f896 (early lane views to detailed route)
     - ECO, stopped: 189 router markers left after its delay cells
     - core_clk -5.2 at placement (ideal clocks), -4.4 after the tree's repair; core_clk -26.3 / -68.6 and rx_clk_0 -35.0 after global route's repair; -19.3 and -35.9 on extraction, +5.9 and +35.7 after the ECO's 46 swaps
     - +0.8 after the tree's repair; -0.1 after global route's; -5.5 scan_clk before the delay cells
     - 1,929 on the first route (M6 821, M2 482, M3 454), in lane 0's south-west corner
     - 16,848, 3,078, 1,825, then 205 after 20 iterations, all in lane 0's corner; ECO 600, 207, then 189 after 20
     - 6,521.0 after global route (57.1% of the east region)
   * - top-r16
     - wbl_top, commit d7df79d (seven rows under the lanes), on release 1.2's lane; ECO strap-end step of commits 8417308, 7078918 and 0043c03
     - ECO, stopped in its strap-end step with one marker left (an M2 short between two port buffers' outputs in the north strip)
     - core_clk +19.5 at placement (ideal clocks), +4.1 after the tree's repair; -32.8 / -78.0 on global routes before repair, -25.7 / -79.2 after; -13.0 / -22.3 on extraction, +5.4 after the ECO's 32 swaps
     - +2.9 after the tree's repair; +1.7 after global route's; +1.4 core_clk and -4.1 scan_clk after the swaps
     - 731 on the first route (M6 726), along the south edge under the flit pins, none in lane 0's corner
     - 14,248, 2,324, 1,485, 164, then 155 after 20 iterations, all beside M5 strap ends at the lanes' edges; strap-end step 96, 2, then 1 after 13 iterations, 1 again on a second route
     - 6,531.5 after global route (57.2% of the east region)
   * - release-1.3 (lane)
     - wbl_lane, clone of commit 0aa5fac, empty build folder; sign-off run again at commit 94df5f0 (bench only)
     - whole sign-off run: SIGNOFF PASS wbl_lane (27 checks, lock compared)
     - -11.4 after global route's repair; +5.08 after the ECO (func, SS); +4.9 at sign-off
     - +5.00 (func, FF) and +5.47 (shift, FF) after the ECO; +5.0 at sign-off
     - 0
     - 10,927, 1,665, 1,271, 31, 5, 5, 0 (56 min)
     - 4,072.3 at sign-off (67.1%), 29,065 placed cells
   * - release-1.3 (top)
     - wbl_top, clone of commit 0aa5fac with 5acc8c0 (strap ends cut in the power grid); ECO at 94df5f0, then the clock tree again at 9075daf
     - first pass through its ECO swaps: core_clk -10.4 after them (twelve read registers given the R flavour by the hold round); the top runs again from its clock tree
     - -11.7 at placement (ideal clocks), +2.0 after the tree's repair, -37.3 / -101.0 after global route's; -35.9 on extraction, -10.4 after the swaps
     - +2.9 after the tree's repair; +1.0 core_clk and -6.1 scan_clk after global route's; +3.0 after the swaps
     - 730 on the first route (M6 726), as in top-r16
     - 14,621, 2,282, 1,377, 34, 3, 3, then 0 (48 min)
     - 6,640.6 after global route (57.6% of the east region)
   * - release-1.3, second build (lane)
     - wbl_lane, clone of commit 0ea50a6 with 72f0415, empty build folder
     - whole sign-off run: SIGNOFF PASS wbl_lane (27 checks, lock compared)
     - -8.5 after global route's repair; +5.2 after the ECO; +5.1 at sign-off
     - +5.0 after the ECO; +4.6 at sign-off (shift, FF)
     - 0
     - 10,951, 1,827, 1,189, 25, 2, 2, 0 (1 h 56 min on a shared machine)
     - 4,070.2 at sign-off, 29,035 placed cells
   * - release-1.3, second build (top)
     - wbl_top, same clone
     - detailed route, which ended with 0 violations at about 02:30 on 2026-12-31; the build folder was lost with the machine before the ECO
     - -11.7 at placement (ideal clocks), +2.0 after the tree's repair, -37.3 / -101.0 after global route's
     - +2.9 after the tree's repair; -5.9 scan_clk after global route's
     - 730 on the first route (M6 726)
     - 14,673, 2,215 after two iterations, then 0
     - 57.2% of the east region after the tree
   * - release-1.4 (lane)
     - wbl_lane, commit e9495a3 (RTL of 622ff62, the seed word), empty build folder
     - whole sign-off run: SIGNOFF PASS wbl_lane (27 checks, lock compared)
     - -20.2 after global route's repair; +7.8 after the ECO; +8.0 at sign-off
     - +4.9 at sign-off (shift, FF)
     - 0
     - 10,364, 1,536, 1,078, 23, 3, 2, 2, 0 (53 min)
     - 4,069.1 at sign-off, 28,769 placed cells
   * - release-1.4 (top)
     - wbl_top, commit 7d7485e (register files' own M5 straps, rows off rails without strap stacks)
     - first ECO stopped on setup after its delay cells (-17.8 at a deskew FIFO clock gate enable); sign-off's power and ir alone on it: IR 1.10% VDD, 1.14% VSS; second ECO (commit fdd9bc6) stopped at -5.31; third (commit 1e9c63a) +9.77 / hold +3.80; whole sign-off run: SIGNOFF FAIL wbl_top, 27 checks pass, hold -1.0 in shift at FF (11 AXI write data inputs) and one clock pin at 152.4 ps at TT; IR 1.10% VDD, 1.14% VSS
     - +1.5 after the tree's repair, -12.1 / -69.4 after global route's; -2.8 after the first ECO's swaps, -17.8 after its delay cells
     - +2.3 after the tree's repair; -5.0 core_clk and -1.4 scan_clk after global route's
     - 0
     - 13,961, 2,263, 1,212, 38, 5, 0 (53 min)
     - 6,311.4 at sign-off, 45,060 placed cells
   * - release-1.5 (lane)
     - wbl_lane, release 1.4's routed lane, ECO of commit 5723264 (clock gate views, one corner a session)
     - whole sign-off run: SIGNOFF PASS wbl_lane (27 checks)
     - +7.96 after the ECO; +8.0 at sign-off
     - -1.90 before the delay cells (shift, FF), +5.00 after; +5.0 at sign-off
     - 0
     - release 1.4's route
     - 4,069.1 at sign-off, 28,770 placed cells
   * - release-1.5 (top)
     - wbl_top, release 1.4's scan tree; clock balance of commit 48b3982 (registers off branch nets), ECO of commit 50b3d36
     - first ECO stopped on DRT-0218, second on a second round's 176 router markers, third (first round only): whole sign-off run, SIGNOFF PASS wbl_top (29 checks); own checks: clock slew fails at the top (92.0 ps func, 127.2 ps shift), flat clock tree fails in func at SS (603.7 ps) and in shift at FF (-0.36 ps flat hold)
     - +5.1 after the tree's repair, -10.6 / -17.2 after global route's; +9.62 after the ECO; +9.6 at sign-off
     - +2.3 after the tree's repair; -0.9 after global route's; -24.39 before the delay cells (shift, FF, ECO's lane reference), -4.52 after; +0.7 at sign-off
     - 0
     - 14,271, 2,333, 1,299, 37, 2, 2, 0 (45 min)
     - 6,311.3 at sign-off, 45,070 placed cells

Run lane-r1 is in ``clock_tree.rst``, lane-r2 and lane-r3 in ``routing.rst``,
top-t1 in ``top_clock_tree.rst``, lane-r5 in ``eco.rst``, top-r1 to top-r5
and lane-r6 in ``top_layout.rst``, lane-r7, top-s1 and top-s2 in ``closure.rst``, lane-r8, lane-r9, lane-r10 and top-r6 in ``top_r6.rst``, top-r7 and lane-r11 in ``top_r7.rst``, top-r8 in ``top_r8.rst``, release 1.0 in ``release_1_0.rst``, top-r9 and top-r10 in ``top_r9.rst``, top-r11 to top-r13 in ``top_r11.rst``, top-r14 and top-r15 in ``top_r14.rst``, release 1.1 in ``release_1_1.rst`` (its four attempts), lane-r12 to lane-r14 in ``receive_faults.rst``, release 1.2 with run top-r16 in ``release_1_2.rst``, release 1.3 in ``release_1_3.rst``, release 1.4 with the top's grid fix in ``release_1_4.rst``, release 1.5 in ``release_1_5.rst``, the status handshake's unit bench with resets of their minimum length in ``status_sync_resets.rst``, and the marker seed word in ``line_seed.rst``. The chains are described in ``scan_chains.rst``.
Pictures: ``wbl_lane_routed.png`` (release 1.5) and ``wbl_lane_place.png`` (release 1.4),
``wbl_top_place.png`` (release 1.4, the placement of release 1.5 too) and ``wbl_top_routed.png`` (release 1.5, with
``wbl_top_routed_small.png`` for the README), ``wbl_top_congestion.png``
(top-s2's global route), ``top_r13_routed.png`` (run top-r13's final top), ``top_r14_routed.png`` (run top-r14's) and ``release_1_3_top_routed.png`` (release 1.3's first routed top, before its ECO).
