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
   | north strip (26 um): core_clk and ptx_clk trunks, resets, scan enable             |
   | L0 |12| L1 |12| L2 |12| L3 |12| L4 |12| L5 |12| L6 |12| L7 |12| east region       |
   +----------------------------------------------------------------------------------+
    south: PHY lane 0 ... PHY lane 7 (ptx_clk in the L3/L4 channel), tx_flit and rx_flit at the east end

The sizes below are measured. Lane figures come from the depth sweep in
"Elastic buffer depth" and from run lane-24 of "Placement runs". Top figures
come from run top-f of "Placement runs" and "Lane and top placement".

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Source
   * - lane cells
     - 22,948 synthesized at ``EB_DEPTH`` 24
     - depth sweep (19,986 at 16, 20,036 at 18, 21,539 at 20, 21,818 at 22,
       22,948 at 24)
   * - lane outline
     - 56.6 x 111.2 um at 58%
     - run lane-24, core sized from the cell area at 58% and a height of
       twice the width
   * - channels
     - 8 x 12 um
     - seven between lanes and one between lane 7 and the east region
   * - top cells
     - 31,293 synthesized in run top-f, about 35,800 on the current RTL
     - the current RTL adds the registered ``rxb`` entry and the receive
       protocol fixes, and is not placed yet
   * - macros
     - 12 x 8.36 x 33.6 um = 3,371 um2
     - eight deskew FIFOs and four ingress buffer macros
   * - east region
     - 140.0 um wide at 55.5%, macros included
     - run top-f (54.1% in run top-d)
   * - outline
     - 647.0 x 112.3 um, 5.8:1
     - run top-f, with the 52.1 um lanes of ``EB_DEPTH`` 16

The depth-24 lane is 4.5 um wider than the lane of run top-f, so the row
grows by 8 x 4.5 = 36 um to about 683 x 112 um (6.1:1) once the top is placed
with it.

The north strip was first 8 um, which the trunks need. Run top-r4 then left
1,482 router markers at the second macro column, whose three register files
passed the east region's horizontal traffic through four gaps of 4.6 um. From
run top-r5 the strip is 26 um, so the core is about 18 um taller, the gaps
are about 9 um, and the east region is narrower at the same 52%.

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
edge vertical. The band widths below are those of run top-f, 140.0 um in all.
From west to east:

.. list-table::
   :header-rows: 1

   * - Band or column
     - Width (um)
     - Contents
   * - entry band
     - 21.3
     - where lane 7's buses enter. No macro stands here.
   * - column 1
     - 8.36
     - deskew FIFOs 0 to 2, pins east
   * - deskew band
     - 21.3
     - faces the pins of deskew FIFOs 0 to 2
   * - column 2
     - 8.36
     - deskew FIFOs 3 to 5, pins east
   * - reassembler band
     - 25.6
     - faces the pins of deskew FIFOs 3 to 7
   * - column 3
     - 8.36
     - deskew FIFOs 6 and 7, pins west, and ingress macro 0, pins east
   * - striper band
     - 25.6
     - faces the pins of the four ingress macros
   * - column 4
     - 8.36
     - ingress macros 1 to 3, pins west
   * - edge band
     - 12.8
     - above the ``tx_flit`` and ``rx_flit`` pins

The bands are not fenced, and global placement puts the logic in them. Every
pin edge faces a band at least 10 um wide. The read data of deskew FIFOs 0 to
2 crosses column 2 to reach the reassembler band, about 30 um, which the
450 ps macro read path (with the 10% derate) absorbs.

Clocks
------

core_clk enters at the middle of the north edge, runs in the north strip and
drops into each lane and into the east region. Port budgets count from the
mean clock arrival at the registers, so a flit output gets 941 - 28 - 420 =
493 ps from the clock at its register, whatever the insertion, as long as the
port registers sit near the mean. Sign-off holds the registers on port paths
within 5% of the period (47 ps) of the mean, so the flit registers are not
pulled early. Every core_clk leaf, top flops and lane flops alike, lies within
the specification's 595 ps, and all of them within 100 ps of each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Split
   * - core_clk, every leaf
     - at most 595 ps through the hierarchy
     - 100 ps over all core_clk leaves, flit registers within 47 ps of the mean
     - lane pins reached about 250 ps after the port, lane tree about 240 ps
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

The lane's share of core_clk is fixed before the lane is hardened, because
the top's tree cannot shorten it afterwards. The top's flops are balanced to
the lanes' flops through the hierarchy, not to the lane pins. The flit input
registers have a minimum input delay of 0 at the mean arrival, so they need
hold delay only for the spread of the tree.

The receive registers are all inside the lanes. Where the top times a lane by
its view, no rx_clk register is left at the top, so the top's SDC counts the
receive inputs from a virtual clock whose latency is the tree's arrival at the
lane pin plus the middle of the view's insertion range, which is the lanes'
own reference.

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
