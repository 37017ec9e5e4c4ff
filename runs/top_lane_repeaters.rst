Repeaters of the top's nets to the lanes
========================================

The top's logic is placed in the east region. During global placement a hard
blockage covers the lane array, the channels, the west strip and the north
strip, and it is released before repair and legalization.

Diagnosis
---------

The first top placement reported its worst paths in the ``path delay`` group,
on the reset ports that feed the lanes::

  Startpoint: ptx_rst_n (input port)
  Endpoint: g_lane[0].u_lane (rising edge-triggered flip-flop clocked by ptx_clk)
       4  130.2   99.9   81.5  460.6 ^ place7507/Y (BUFx5_ASAP7_75t_L)
                3145.5 1044.8 1505.4 ^ g_lane[0].u_lane/ptx_rst_n (wbl_lane)
                              -155.9   slack (VIOLATED)

Timing-driven global placement had buffered the net while the blockage was in
place, so its repeaters sat in the east region and one BUFx5 drove the pins of
four lanes over about 400 um. repair_design after the release did not move
them.

Fix
---

After the release, ``place_wbl_top.tcl`` removes the repeater chains that feed a
lane input, and those that follow a lane output to another lane or to a port.
Lane 7's outputs into the top logic keep theirs. repair_design then buffers
these nets again along their route, in the channels and the north strip.

A first attempt removed every buffer reached from a lane pin through buffer
chains. That took 3,576 buffers, including the top logic's own fanout trees,
and core_clk fell to -638 ps, so the removal was narrowed to the chains above.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers removed
     - Worst reset path (ps)
     - core_clk WNS (ps)
     - core_clk TNS (ps)
   * - no removal
     - 0
     - -155.9
     - -139.7
     - -31,837
   * - every chain from a lane pin
     - 3,576
     - +861.2
     - -638.1
     - -424,991
   * - chains feeding the lanes only
     - 42
     - met
     - -180.9
     - -49,553
