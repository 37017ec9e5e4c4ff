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
   | north strip (6.9 um): core_clk, ptx_clk and scan_clk trunks, resets, scan enable   |
   | L0 |12| L1 |12| L2 |12| L3 |12| L4 |12| L5 |12| L6 |12| L7 |12| east region       |
   | south rows (1.9 um): the PHY pins' port and hold buffers under each lane          |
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
     - 57.240 x 112.320 um (6,429 um2), 59.5% placed
     - runs lane-r6 and lane-r7, core sized from the cell area at 58% and a
       height of twice the width (56.6 x 111.2 um in run lane-24). The
       outline has been fixed since, because the top routes to the lanes'
       pins. The lane on the current RTL fills 57.6% of its core at
       floorplan (run lane-r10)
   * - channels
     - 8 x 12 um
     - seven between lanes and one between lane 7 and the east region
   * - top cells
     - 31,293 synthesized in run top-f, 35,792 on the current RTL
     - the current RTL adds the registered ``rxb`` entry and the receive
       protocol fixes (see "Cell counts")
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
passed the east region's horizontal traffic through four gaps of 4.6 um. Run
top-r5 made the strip 26 um to widen those gaps, which cost 14% of the block's
area over eight lanes that did not need it. From run top-s1 the strip is 8 um
again and the macros stand two to a column (see "East region"), which leaves
a 44 um channel across the east region. Rows of 0.27 um under the
lanes hold the port buffers of the PHY pins and the receive inputs' hold
buffers, since the top can reach a lane's south pins only from below. There
were three rows until release 1.2, whose receive inputs into lane 0 took up to
three hold buffers each for shift. They did not fit, the legalizer moved them
and their port buffers into the west corner, and global routing overflowed
there (1,929) and sent nets around lane 0. Seven rows are now taken from the
north strip, which is 6.92 um, so that the die keeps its height. Runs top-s1 and top-s2 give 685.224 x
123.660 um (84,735 um2, 5.5:1) with an east region 136.7 um wide, against the
85,000 um2 of the limits.

Cell counts
-----------

The top synthesizes to 35,792 standard cells, 6,925 of them flops. That does
not count the twelve ``fakeregfile_128x64`` macros or the eight lanes. The
figure is 2.1 times the 17,000 cells that we estimated for the east region
before synthesis. The reassembler holds 41% of the cells, and the striper
with its staging queues holds another 26%.

Synthesis flattens the top, so only the flops and clock gates keep their
hierarchy in their names. Each of the other cells is counted with the unit
that most of its loads belong to. As a result, logic between two units counts
with the unit that registers its result. For example, the read path from the
deskew FIFOs counts with the reassembler. About 1,200 cells (3.4%) drive more
than one unit. If cells are counted by their drivers instead, about 3,600
cells move from the reassembler to the deskew FIFOs, and no other unit changes
by more than 450. The deskew FIFOs include the overflow count. The last row
holds the two clock root muxes, the two reset synchronizers and the top's
four unused scan outputs. ``scripts/cells_by_unit.py`` prints the table from
the top's synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - Cells
     - Flops
     - Share
   * - rxb entry register
     - 664
     - 347
     - 1.9%
   * - Deskew FIFOs
     - 4,173
     - 940
     - 11.7%
   * - Reassembler
     - 14,621
     - 1,870
     - 40.8%
   * - Schedule builders
     - 308
     - 79
     - 0.9%
   * - Reweighting controller
     - 3,564
     - 826
     - 10.0%
   * - Flit ingress
     - 1,259
     - 311
     - 3.5%
   * - Striper staging queues
     - 3,642
     - 1,080
     - 10.2%
   * - Striper
     - 5,553
     - 1,023
     - 15.5%
   * - Register file
     - 1,987
     - 445
     - 5.6%
   * - Clocks, resets and scan
     - 21
     - 4
     - 0.1%
   * - Total
     - 35,792
     - 6,925
     - 100.0%

After routing, the top of release 1.0 contains 44,008 placed standard cells,
and its lane contains 28,347. These counts leave out taps,
fillers, the macros and the lanes. The kit places no decaps. A clock buffer
is a buffer or inverter whose input net CTS has marked as a clock, and the
tree's dummy loads are included. In the top, the logic count includes tie
cells (1,151 on run top-r5), because a tie cell is placed for each tied pin. These pins are the
macro write masks (768) and the lane inputs (375, which are lane 0's ``rxb``
inputs and the lane numbers), plus six reset synchronizer pins and two scan
outputs. ``scripts/placed_cells.tcl``
gives the counts for each class.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``wbl_top`` (release 1.0)
     - ``wbl_lane`` (release 1.0)
     - Block, top + 8 lanes
   * - logic
     - 23,084
     - 14,108
     - 135,948
   * - flops
     - 6,925
     - 4,799
     - 45,317
   * - clock gates
     - 49
     - 48
     - 433
   * - clock buffers
     - 1,894
     - 1,153
     - 11,118
   * - other buffers and inverters
     - 12,056
     - 8,239
     - 77,968
   * - placed, total
     - 44,008
     - 28,347
     - 270,784
   * - synthesized
     - 35,792
     - 23,711
     - 225,480
   * - estimated before synthesis
     - 17,000
     - 24,000
     - 209,000
   * - taps (not counted)
     - 10,772
     - 1,226
     - 20,580

The block holds 44,008 + 8 x 28,347 = 270,784 placed cells. That is 30% more
than the 209,000 we estimated before synthesis. Of the 61,784 extra cells,
the layout flow adds 45,304 as buffers, clock tree cells and tie cells
(8,216 in the top and 4,636 in each lane). The top's synthesis adds another
18,792. The lanes synthesize 2,312 cells under their estimate, which reduces
the total.

Lane partition
--------------

* The PHY pins (``rx_clk``, ``rx_rst_n``, ``rx_valid``, ``rx_data``,
  ``ptx_valid`` and ``ptx_data``) are on the south edge. Capture, aligner,
  descrambler, pacer and the elastic buffers sit next to them, so the four
  Gray pointer buses of a lane stay within a few microns of the south edge.
* The chain bus pins are on the west and east edges, at the height of the
  lane's core-side logic: ``txb`` from 33.7 to 69.6 um and ``rxb`` from 69.7
  to 110.3 um above the lane's south edge. A bus field has its west and east
  pins at the same height, so every hop across a channel is straight.
* ``core_clk``, ``core_rst_n``, ``ptx_clk``, ``ptx_rst_n``, the scan pins and
  ``lane_id`` are on the north edge, where the trunks of the north strip drop
  into the lane.
* The lane routes on M1 to M6 and brings its supply out on M6.

East region
-----------

The macro pins are on M4, which is horizontal, so a macro's pin edge can face
only east or west. The macros block M1 to M4, so traffic can cross a column
only on M6 or through the gaps between its macros. The twelve macros stand in
six columns of two, one macro 4 um below the core's north edge and one 6 um
above its south edge, and the 44 um between them is a channel across the
whole east region. The rows outside the macros hold the port and hold
buffers of the flit and AXI pins, which have no other room near their pins.
The ``txb`` bus from the striper to lane 7 and the deskew FIFOs' read data
into the reassembler run in it. Columns whose backs face each other stand
4 um apart, which holds wires only. The band widths below are those of run
top-s2, 136.728 um in all (the columns stand on a 0.216 um grid, so the
bands below are rounded). From west to east:

.. list-table::
   :header-rows: 1

   * - Band or column
     - Width (um)
     - Contents
   * - entry band
     - 12.6
     - where lane 7's buses enter (``txb`` at 35 to 71 um, ``rxb`` at 71 to
       111 um). No macro stands here.
   * - column 1
     - 8.36
     - deskew FIFOs 0 (north) and 1 (south), pins east
   * - first deskew band
     - 18.9
     - faces the pins of deskew FIFOs 0 to 3
   * - column 2
     - 8.36
     - deskew FIFOs 2 and 3, pins west
   * - back gap
     - 4.0
     - wires only
   * - column 3
     - 8.36
     - deskew FIFOs 4 and 5, pins east
   * - second deskew band
     - 18.9
     - faces the pins of deskew FIFOs 4 to 7
   * - column 4
     - 8.36
     - deskew FIFOs 6 and 7, pins west
   * - back gap
     - 4.0
     - wires only
   * - column 5
     - 8.36
     - ingress macros 0 and 1, pins east
   * - striper band
     - 20.4
     - faces the pins of the four ingress macros
   * - column 6
     - 8.36
     - ingress macros 2 and 3, pins west
   * - edge band
     - 7.9
     - behind column 6

The bands are not fenced, and global placement puts the logic in them. Every
pin edge faces a band at least 14 um wide, halos included, which two facing
pin edges share. The reassembler (about 5,200 um2 at the region's density)
spreads along the channel from the deskew bands, so the farthest FIFO's read
data runs 56 to 90 um to it. The ``rx_flit`` pins leave the south edge under the
deskew bands, and the ``tx_flit`` pins enter under the ingress columns and
the striper band, both on M5 and M7 over the south macros.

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
