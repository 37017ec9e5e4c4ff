Top clock trees (trial)
=======================

This trial took the top's current RTL through synthesis, floorplan, grid,
placement, scan stitching and the clock trees, to debug the layout scripts at
the top while the lane was being routed. It read the views of the placed lane
(trees built in the view session), not those of the routed lane, and ran at 2
threads in a folder of its own. Its results are not the top's layout.

Placement and scan
------------------

Placement gave core_clk -37.5 ps of setup (TNS -222 ps) with ideal clocks,
against -503 ps on the RTL of run top-f. Scan stitching built three core_clk
chains of 2,223, 2,223 and 2,224 flops and one cfg_clk chain of 251 flops.

Tree
----

The register files' clock pins come off the net before the tree and are hung
on the nearest leaf net of the flops that shared their clock, so all twelve
are clocked 527 to 559 ps after the port at SS, among the flops.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min / mean / max at SS (ps)
     - Skew at SS (ps)
   * - core_clk, top flops
     - 6,672
     - 465 / 495 / 537
     - 72
   * - core_clk, lane pins
     - 8
     - 247 to 308
     - 61
   * - ptx_clk, lane pins
     - 8
     - 232 to 385
     - 153
   * - rx_clk_0 to rx_clk_7, lane pins
     - 1 each
     - 44
     - 0
   * - cfg_clk, first tree
     - 253
     - 148 / 153 / 158
     - 10
   * - cfg_clk, balanced
     - 253
     - 472 / 477 / 482
     - 10

Diagnosis
---------

Before repair, the first tree missed hold by 363 ps at SS on the cfg_clk to
core_clk crossings (``u_regs.cfg_req_cap*`` into ``req_cap*``), since
cfg_clk, which is divided from core_clk outside and timed against it both
ways, had a tree 340 ps shorter than core_clk's. ``cts.tcl`` now adds a chain
of BUFx2 at the root of each clock listed in ``balanced_clocks``
(``flow/wbl_top_layout.cfg``: cfg_clk follows core_clk), one at a time, until
its mean insertion at SS is within 50 ps of the other's. 17 buffers brought
cfg_clk to 477 ps against 495 ps.

The same run missed hold by 342 ps on each of the 512 ``rx_data`` and eight
``rx_valid`` inputs. The top has no rx_clk register, so ``at_mean_arrival
rx_clk_N`` finds no register in the flow, where the lanes are views, and
leaves the input delay on the ideal clock. The lane view's hold arcs carry
the lane's own insertion (about 260 ps) behind a pin that the top reaches in
44 ps. Signoff reads the layout flat and finds the lane's registers, so this
miss exists only in the flow, where hold repair would spend thousands of
buffers on it. The SDC needs the lane view's insertion in that reference
while the lanes are views.

Open at the top
---------------

* The top's core leaves reach 537 ps, above the 500 ps allowed, and the flit
  output registers sit near the mean (495 ps) instead of about 400 ps.
* ptx_clk reaches the lanes with 153 ps of spread, above the 100 ps allowed
  across all lanes.
* Timing repair after the tree was not run to the end: the setup repair of
  the first tree had not finished its first pass after 15 minutes at 2
  threads.
* Global routing of the balanced tree (``groute.tcl`` run by hand on the tree
  database) still had overflow after 30 extra iterations, dropped the
  non-default rule of ``clknet_0_cfg_clock`` (GRT-0273) and started 30 more.
  It was stopped there, before it wrote its congestion report, so where the
  overflow lies is not known yet.
