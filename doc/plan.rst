Sweetgale-WBL floorplan and clocking plan
=========================================

The block is one row. Eight lane partitions stand side by side along the south
edge with lane 0 at the west end, each under its own PHY lane, and the top's
east region stands at the east end next to the die-to-die adapter's flit pins.
A north strip runs over the whole row. The top owns the channels, the north
strip and the east region, and its only layer above the lanes is M7, which is
vertical in ASAP7. The top therefore cannot route east to west over the lanes,
and its buses run through them (see the chain buses in the specification).

Outline
-------

.. code-block:: text

    north: scan pins over each lane, core_clk at the middle, AXI, cfg_clk and resets over the east region
   +----------------------------------------------------------------------------------+
   | north strip (8 um): core_clk and ptx_clk trunks, resets, scan enable              |
   | L0 |12| L1 |12| L2 |12| L3 |12| L4 |12| L5 |12| L6 |12| L7 |12| east region       |
   +----------------------------------------------------------------------------------+
    south: PHY lane 0 ... PHY lane 7 (ptx_clk in the L3/L4 channel), tx_flit and rx_flit at the east end

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - lane cell area
     - 3,640 um2
     - 24,000 cells at about 0.15 um2 each, estimated before synthesis
   * - lane core
     - 6,270 um2, about 56 x 112 um at 1:2
     - cell area / 0.58
   * - lane as drawn
     - 59 x 106 um
     - the same area at 1:1.8, which brings the outline near 6:1
   * - channels
     - 8 x 12 um
     - seven between lanes and one between lane 7 and the east region
   * - east region cells
     - 2,550 um2
     - 17,000 cells at about 0.15 um2 each
   * - macros
     - 12 x 8.36 x 33.6 um = 3,371 um2
     - eight deskew FIFOs and four ingress buffer macros
   * - east region
     - 11,390 um2, 108 x 106 um
     - (2,550 + 3,371) / 0.52, at the lane height
   * - row
     - 676 x 106 um
     - 8 x 59 + 8 x 12 + 108
   * - outline
     - 676 x 114 um, 5.9:1
     - row plus the 8 um north strip

At 56 x 112 um lanes the same figures give 646 x 120 um (5.4:1). The lane
shape is fixed at 1:1.8 when the lane is hardened. Once synthesis gives the
real cell areas, the widths are derived again from the same utilizations
(58% in the lane core, 52% in the east region), measured by our own script
over the lane core and over the east region. The outline joins the limits at
RTL freeze.

Lane partition
--------------

* The PHY pins (``rx_clk``, ``rx_rst_n``, ``rx_valid``, ``rx_data``,
  ``ptx_valid`` and ``ptx_data``) are on the south edge. Capture, aligner,
  descrambler, pacer and the elastic buffers sit next to them, so the four
  Gray pointer buses of a lane stay within a few microns of the south edge.
* The chain bus pins are on the west and east edges, at the height of the
  lane's core-side logic in its north half. A bus field has its west and east
  pins at the same height, so every hop across a channel is straight.
* ``core_clk``, ``core_rst_n``, ``ptx_clk``, ``ptx_rst_n``, the scan pins and
  ``lane_id`` are on the north edge, where the trunks of the north strip drop
  into the lane.
* The lane routes on M1 to M6 and brings its supply out on M6.

East region
-----------

The macro pins are on M4, which is horizontal, so a macro's pin edge can face
only east or west. The twelve macros stand in four columns of three, long
edge vertical, 100.8 um of the 106 um height. From west to east:

.. list-table::
   :header-rows: 1

   * - Band or column
     - Width (um)
     - Contents
   * - entry band
     - 14
     - chain bus entry from lane 7, register channel, credit counters. No macro
       stands here.
   * - column 1
     - 8.36
     - deskew FIFOs 0 to 2, pins east
   * - reassembler band
     - 18
     - FIFO control, marker queues, slot pointer and group read
   * - column 2
     - 8.36
     - deskew FIFOs 3 to 5, pins west
   * - middle band
     - 12
     - schedule builder, reweighting controller, register file
   * - column 3
     - 8.36
     - deskew FIFOs 6 and 7 and ingress macro 0, pins east
   * - striper band
     - 16
     - striper and staging queues
   * - column 4
     - 8.36
     - ingress macros 1 to 3, pins west
   * - flit band
     - 14
     - flit ingress and the receive beat register, next to the ``tx_flit``
       and ``rx_flit`` pins

Every pin edge faces a logic band at least 10 um wide. The read data of deskew
FIFOs 6 and 7 crosses the middle band to the reassembler, about 30 um, which
the 450 ps macro read path (with the 10% derate) absorbs.

Clocks
------

core_clk enters at the middle of the north edge, runs in the north strip and
drops into each lane and into the east region. The flit ports set its
budget. A flit output must be valid 941 - 28 - 420 = 493 ps after the edge at
the core_clk port (period, setup uncertainty, output delay). Clock to output
of the register and the output buffer take about 90 ps, so the flit output
registers must be clocked about 400 ps after the port edge. With a skew limit
of 100 ps, every other core_clk leaf then lies between 400 and 500 ps, well
inside the specification's 595 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Split
   * - core_clk, flit registers
     - about 400 ps
     - 100 ps over all core_clk leaves
     - trunk 200 ps, east region branch 200 ps
   * - core_clk, every other leaf
     - at most 500 ps
     - as above
     - trunk 250 ps, lane mux and tree 250 ps
   * - cfg_clk
     - within 100 ps of core_clk's
     - 100 ps
     - padded in the east region
   * - rx_clk[i]
     - at most 350 ps
     - 80 ps within lane i
     - lane tree only, from the south edge
   * - ptx_clk
     - at most 595 ps
     - 100 ps over all lanes
     - rises in the L3/L4 channel to the north strip, balanced to every lane
   * - scan_clk
     - no target
     - hold only
     - shares every clock root through the mux

The lane's 250 ps share of core_clk is fixed before the lane is hardened,
because the top's tree cannot shorten it afterwards. The flit input registers
sit on the same 400 ps branch as the outputs. Their minimum input delay is 0,
so about 400 ps of hold delay goes in front of them, and likewise about 350 ps
in front of the rx capture registers. The flow inserts these buffers.

Hops between neighbouring lanes are flop to flop across a channel and see up
to 100 ps of skew between two lane trees. Their hold buffers go in the
channels.

Timing budgets
--------------

A lane is hardened before the top, so every path that leaves it gets a fixed
share of its period. The budgets are counted from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Reason
   * - chain bus outputs of a lane
     - 663 ps output delay, driven from a register
     - leaves 278 ps from the clock edge to the output pin
   * - chain bus inputs of a lane
     - 300 ps input delay (at least -20 ps for hold)
     - the neighbour's 278 ps plus the 12 um channel
   * - Gray pointers and other bits into a synchronizer
     - 700 ps from the launch flop to the first synchronizer stage, clock
       latency left out
     - keeps the bits of a pointer within one capture cycle of each other
   * - every other path between two clocks
     - one period of the capturing clock
     - held words are read only after a synchronized qualifier
   * - reset pins to their synchronizers
     - 500 ps in the lane, 1,200 ps at the top
     - the top's bound covers the north strip out to lane 0

Crossings and resets are not checked for hold.

Power
-----

The grid ends on M7, the top's highest layer. The block's supply pins are the
M7 straps, where the chiplet's grid lands, and the IR analysis feeds them at
those landing points. M7 straps over the lanes land on the lanes' M6 supply
pins. The IR limit is split as 1% in a lane and 2% in the top, measured from
the M7 landing points.
