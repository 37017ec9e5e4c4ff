Scan flop swap
==============

Synthesis maps every flop to DFFHQNx1, and the floorplan stage replaces each by
its scan twin (SDFHx1 of the same threshold flavour), with SE on ``scan_en``.
The reset synchronizers' DFFASRHQNx1 flops stay plain, since no scan flop has
an asynchronous reset.

The swap was planned with ``dbInst swapMaster``, which refused::

  [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L capture\[0\]_reg

swapMaster needs masters with the same terminals, and SDFHx1 has SE and SI in
addition. ``floorplan.tcl`` therefore destroys each flop and creates the twin
under the same name, on the same D, CLK and QN nets, so that register names
stay as synthesis wrote them. Until the chains are stitched, SI is looped to
the flop's own QN. That adds one pin to each flop output, as a stitched chain
will, and needs neither a tie cell nor a global net.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops swapped
     - Plain synchronizer flops
   * - wbl_lane
     - 3,733
     - 6
   * - wbl_top
     - 7,361
     - 4

Scan enable tree
----------------

In func mode the SDC holds ``scan_en`` at 0 by case analysis, and repair_design
skips a net held so. After the first real placements ``scan_en`` still drove
all 3,765 SE pins of the lane from its port. ``place.tcl`` now lifts the case
analysis on ``scan_en`` for repair_design and sets it again before the timing
report.

.. list-table::
   :header-rows: 1

   * - Lane run
     - Pins on the scan_en port net
     - Cell area (um2)
     - Utilization
     - core_clk WNS (ps)
   * - lane-16b
     - 3,765
     - 2,819
     - 56.9%
     - +98.6
   * - lane-16c
     - 6 (312 buffers)
     - 2,908
     - 58.7%
     - +99.0
