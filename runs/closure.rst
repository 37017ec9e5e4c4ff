Closure runs (lane-r7, top-s1)
==============================

Both levels were rebuilt from synthesis with the flow of this pass: port
buffers, the root muxes beside their clock pins, a scan_clk tree, merged-mode
constraints that keep the shift paths, and at the top a new east region with
the north strip back to 8 um. The lane ran at 6 threads, the top at 8 up to
its global route. The top read the lane views of run lane-r6, written again in
merged mode, until the lane of run lane-r7 was routed.

East region and outline
-----------------------

The twelve macros stand two to a column in six columns, one on the core's
north edge and one on its south edge. A channel of 54.24 um runs across the
east region between them, where run top-r5 had four gaps of 9.5 um per
column. The floorplan printed::

  top outline 685.224 x 123.660 um (84734.8 um2), east region 136.728 um wide
  band bus          12.57 um
  band deskew_low   18.86 um
  band deskew_high  18.86 um
  band striper      20.43 um
  band edge          7.86 um
  macro columns at 560.088 587.52 600.048 627.48 640.008 668.952, middle channel 54.24 um high

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Area (um2)
     - North strip
     - Macro gaps
   * - top-r4
     - 682.344 x 121.500
     - 82,905
     - 8 um
     - four of 4.6 um per column
   * - top-r5
     - 668.160 x 140.940
     - 94,171
     - 26 um
     - four of 9.5 um per column
   * - top-s1
     - 685.224 x 123.660
     - 84,735
     - 8 um
     - one of 54.2 um across the region

The core is 1.08 um taller than 8 um of strip alone would give: three rows
under the lanes hold the port buffers of the PHY outputs, which the top can
reach only from below a lane. The taps keep no halo above or below a block,
so those rows stand, and each register file's halo is a placement blockage
instead (48 taps removed). Placement put the 1,164 port buffers within
16.6 um of their pins, and the floorplan check passes 18 of 18 on the
stitched database.

Clock trees
-----------

``flow/cts.tcl`` now places each root mux beside its clock pin and gives it a
scan_clk gate of its own. A new step, ``flow/cts_scan.tcl``, builds the
scan_clk tree in merged mode (10 sinks at the top: eight lane pins and two
gates), puts a BUFx8 beside each lane clock pin, and balances each clock
between the lanes' registers (pin arrival plus the view's insertion) and the
top's registers. The lanes hang on the tree of their clock's port net beside
the top's root mux, so the balance adds delay buffers either in front of the
lane pins' drivers or in front of the root muxes:

.. code-block:: text

   core_clk: 24 delay buffers, lane pins 373.3 to 393.4 ps, lane registers about 577.0 ps, top registers' mean 566.2 ps
   scan_clk: 177 delay buffers, lane pins 577.6 to 600.5 ps, lane registers about 823.8 ps, top registers' mean 844.3 ps

Before this step the lanes' registers stood 36 to 117 ps after the top's
(lane pins 312.5 to 393.5 ps against 276.6 ps). The tree step of run top-s1
ran before a fix that marks the lane pin drivers' nets as clock nets, so those
24 nets are signal nets in its database.

The top's own core_clk tree spreads 541.5 to 664.5 ps at SS (123.0 ps), and
its cfg_clk registers stand up to 127 ps before some core_clk registers at FF,
since cfg_clk's mux takes its pin directly while core_clk's mux is a leaf of
the port net's tree. Before the hold repair, merged mode counted these
endpoints under 0 ps at FF:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - From registers
     - From ports
     - From lanes
   * - scan_clk to scan_clk
     - 2,436
     - 793
     - 857
   * - core_clk to core_clk
     - 2,249
     - 257
     - 41
   * - cfg_clk to core_clk
     - 145
     - 0
     - 0

The hold repair after the tree found 4,721 endpoints, worst -205.3 ps
(``u_regs.cfg_req_cap[6]_reg`` to ``req_cap[6]_reg``). It ran for 75 minutes,
left -47.2 ps, and then the legalizer stopped the stage::

  [INFO DPL-0034] Detailed placement failed on the following 968 instances:
  [ERROR DPL-0036] Detailed placement failed.

Of the 968 cells, 686 were hold buffers and 182 port buffers, all at x 640 to
700 um and y 0 to 20 um: the ``tx_flit`` pins stand under the south macros of
the ingress columns, which were flush with the core's south edge, so the
flit inputs' port and hold buffers had only the striper band's corner. The
stage wrote no database. The south macros now stand 6 um above the core's
edge and the north ones 4 um below it, which leaves rows for the flit and
AXI pins' buffers and a 44.26 um channel (run top-s2). The outline is
unchanged.

Lane global route
-----------------

The first global route of run lane-r7 ended at -68.7 ps (TNS -4,064 ps) after
repair. The tree's hold repair, on placement estimates, had put three hold
buffers (230 ps at SS) in front of the port buffer of ``txb_in_data[89]``,
whose hold then stood at +117 ps in func and +111 ps in shift at FF on the
global routes. ``flow/groute.tcl`` now removes the tree's hold buffers at the
lane before routing, repairs setup, and repairs hold again on the routes. The
first try removed them inside the incremental route and crashed in the global
router (``grt::GlobalRouter::removeNet``); they now go before the first route.

.. list-table::
   :header-rows: 1

   * - Lane global route
     - core_clk setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - with the tree's 3,620 hold buffers
     - -68.7 / -4,063.9
     - +0.8
   * - tree's hold buffers removed, hold repaired on the routes
     - -4.8 / -4.8
     - -0.3 (scan_clk), -0.2 (rx_clk)

Top global route (run top-s2, trial)
------------------------------------

Run top-s2 placed the top with the macros off the core's edges and the views
of run lane-r7, built the trees, and was taken to global route with
``WBL_TRIAL_NO_HOLD=1``, which leaves out both hold repairs. It judges the
floorplan's congestion and setup, and is not a layout to route. Its stage
keys were deleted afterwards, so that make builds those stages again in full.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup WNS / TNS (ps)
     - Hold WNS (ps), not repaired
     - Overflow
   * - placed
     - +1.4 / 0
     - n/a
     - n/a
   * - after the tree
     - +4.2 / 0
     - core_clk -117.7, scan_clk -228.3, cfg_clk -48.3
     - n/a
   * - global route, before repair
     - -26.0 / -86.0
     - core_clk -151.7
     - 0 (16% of the tracks used)
   * - global route, after repair
     - -5.8 / -5.8
     - core_clk -145.1, scan_clk -153.1
     - 1 gcell on the incremental route

The worst setup path runs from ``u_rx_path.g_lane[4].u_fifo.read_pointer[6]_reg``
to the enable of that FIFO's head clock gate. The gate is clocked well ahead
of the flops that launch its enable, so this path needs useful skew or the
gate lower in the tree. The only overflow after the
incremental route is one gcell with no horizontal capacity in the north strip
over lane 4, on a scan_clk balance delay net::

  violation type: Horizontal congestion
    srcs: net:scan_clk_balance_delay_54_net
    comment: capacity:0 usage:1 overflow:1
    bbox = (308.9400, 114.5700) - (309.5100, 115.1400) on Layer -

Run top-r4, with the same north strip and three macros to a column, had left
1,482 router markers in the second column, and run top-r5 needed a 26 um
strip to route. The picture ``wbl_top_congestion.png`` shows the estimated
congestion (RUDY) of the routed placement; the lanes and macros read hot
because their obstructions count as use.

Hold stands open at the top. Before its repair the tree leaves 4,721
endpoints under 0 ps (run top-s1), and a repair of that size took 75 minutes.
The next run should bring the top's own core_clk spread (70.7 ps at SS in run
top-s2 after the tree, 123.0 ps in run top-s1) and cfg_clk against core_clk
closer before repairing, then route.

A full hold repair of run top-s2's tree database (the same input as the trial,
with hold repair on) was started in a scratch folder at 04:09 and stopped at
05:01 before its first progress line. Its setup repair met setup (+1.6 ps,
22 buffers), and its hold repair found 4,593 endpoints, worst -230.4 ps
(``req_cap[3]_reg/D``, TNS -111,171 ps). Whether the lifted macros leave
room to legalize that repair is therefore not known yet.
