Lane clock trees
================

``flow/cts.tcl`` builds the trees of the scan-stitched lane in functional mode,
with both the SS and FF Liberty loaded and clock wires estimated on M5
(``set_wire_rc -clock -layer M5``). ``flow/cts_repair.tcl`` then opens the tree
in a session of its own, sets ``::clock_tree_built`` to 1 before it reads the
SDC, so that the port budgets count from the mean arrival on the tree, and
runs ``repair_design``, setup repair and hold repair (margin in
``flow/wbl_lane_layout.cfg``) at both corners in merged mode, then detailed
placement. The ORFS stock repair is not used.

The targets at the slow corner: core_clk short inside the lane, since the
top's tree to the lane pins and the lane's own tree share 595 ps, rx_clk at
most 350 ps of insertion with 80 ps of skew, and ptx_clk within 595 ps and
100 ps across all lanes.

Diagnosis
---------

The first tree (run lane-r1: LVT buffers, BUFx12f root) gave core_clk 338 ps
of mean insertion at SS. The clock path to a chain-stop register showed that a
third of it came before the first buffer::

     1    7.98   65.32   28.49   28.49 ^ core_clk (in)
     2   11.66  180.33  103.77  132.26 ^ _40065_/Y (AO21x1_ASAP7_75t_R)
     1    1.92   15.08   34.19  166.45 ^ delaybuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)

Synthesis maps the root mux (``wbl_clock_mux``) to AO21x1, which drives the
root buffers with a 180 ps slew. Three delay buffers then balance the register
tree against the 24 clock gates of the transmit buffer.

The long tree also cost hold. With 5% early and late derates on 340 ps of
latency, a chain bus input (input delay -20 ps against the mean arrival) missed
hold by 56 ps before repair. With a hold margin of 10 ps, hold repair then
also took the shift paths from QN to SI, which sit near 10 ps of slack, and it
stopped at the buffer limit::

  [INFO RSZ-0032] Inserted 4946 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Fix
---

``cts.tcl`` upsizes each root mux to AO21x2 in SLVT before the tree is built,
and the tree uses SLVT buffers (BUFx4, BUFx8, BUFx12f). The hold margin is
5 ps, which still covers the few ps by which flat timing at the top reads hold
inside a block worse than the block alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Insertion min / mean / max at SS (ps)
     - Skew at SS (ps)
     - Insertion mean at FF (ps)
   * - lane-r1
     - core_clk
     - 331 / 338 / 351
     - 20
     - 174
   * - lane-r1
     - rx_clk
     - 333 / 349 / 358
     - 25
     - 179
   * - lane-r1
     - ptx_clk
     - 212 / 215 / 218
     - 6
     - 112
   * - lane-r2
     - core_clk
     - 229 / 238 / 246
     - 17
     - 140
   * - lane-r2
     - rx_clk
     - 252 / 259 / 265
     - 13
     - 150
   * - lane-r2
     - ptx_clk
     - 138 / 166 / 168
     - 30
     - 96

Insertion is measured from the clock port to the register clock pins, clock
gates and root mux included, on placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk setup WNS (ps)
     - Worst hold before repair (ps)
     - Hold buffers
     - Cell area after repair (um2)
   * - lane-r1
     - -75.0 before repair
     - -89.6
     - 4,946, stopped (RSZ-0060)
     - not written
   * - lane-r2
     - +3.2
     - -56.6
     - 3,523
     - 3,968 (66.8% of the core)

Most of the hold buffers of lane-r2 sit on the chain bus inputs and the PHY
receive inputs, whose minimum input delays (-20 ps and 0 ps against the mean
arrival) leave each register at the pins short of its hold time plus the
derates.
