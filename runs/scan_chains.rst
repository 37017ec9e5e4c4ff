Scan chains
===========

The scan flops are swapped in at the floorplan (``scan_swap.rst``) with SI
looped to their own QN. ``flow/scan.tcl`` stitches the chains on the legal
placement of ``4_place.odb``, before the clock tree, and writes
``4_scan.odb`` after ``repair_design`` and detailed placement.

Chains
------

Each chain holds the scan flops of one functional clock, so that in shift mode
it stays on one root mux and one tree and needs no lockup latch. The flops of a
clock are found with ``all_registers -clock`` in merged mode, and every scan
flop must fall under exactly one chain clock, or the stage stops.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - scan_in / scan_out bit
     - Flops (lane run lane-r2)
   * - wbl_lane
     - core_clk
     - 0
     - 2,455
   * - wbl_lane
     - rx_clk
     - 1
     - 2,123
   * - wbl_lane
     - ptx_clk
     - 2
     - 214
   * - wbl_top
     - core_clk
     - 0, 1, 2
     - one third each
   * - wbl_top
     - cfg_clk
     - 3
     - all

At the top, bits 4 to 27 are the lanes' own chains, which the RTL connects
straight to the lane ports (lane i uses bits 4 + 3i to 6 + 3i), so the stage
leaves them alone. The six plain flops of each lane's reset synchronizers have
no scan twin and stay off the chains.

Order and ends
--------------

The flops of a clock are taken in horizontal bands, alternately west to east
and east to west, starting at the band nearest the chain's scan input. The
band count is ``sqrt(N * height / (3 * width))``, about 50 bands of 2 um in the
lane, so that a hop inside a band is about as long as the step to the next
band. Where a clock has several chains, the band order is cut into equal
parts.

A chain never ends on a synchronizer's first stage (``*sync.stage1*``): where
the last flop is one, it is swapped with the nearest earlier flop that is not.
The flops are SDFHx1 with only QN, so each SI takes the inverted output of the
flop before, and the shift data inverts at every stage.

The RTL ties ``scan_out`` low through a buffer from a tie cell. That buffer is
replaced by ``scan_out_gate_N`` (AND2x2, A on ``scan_mode``, B on the last
flop's QN), so each port stays low in functional mode. The ties and buffers
left without a load are removed.

The order of every chain is written to ``4_scan_chains.txt`` in the level's
build folder (chain bit, clock, position from scan_in, flop name), for the
flush test.

Timing of the chains
--------------------

The stage reads the SDC in merged mode, which leaves ``scan_en``,
``scan_mode`` and the scan ports free, so that ``repair_design`` buffers the
new nets. The clock tree repair and global route stages read merged mode too,
so hold repair covers the shift paths (QN to SI) beside the functional ones.
The tree itself is built in functional mode.
