Global placement checks
=======================

``make lane-gpl`` (and ``make top-gpl``) runs synthesis, floorplan, grid and
timing-driven global placement, then ``flow/gpl_checks.tcl``, and fails when:

* an SDC command matches nothing (counted while the SDC is read, so the run
  stops at the floorplan),
* ``check_setup`` reports an unconstrained endpoint, an unclocked register, a
  combinational loop or a generated clock problem,
* a macro is not fixed, lies outside the core, is off the manufacturing grid or
  overlaps another,
* a supply pin is on no net, or ``check_power_grid`` finds a loose grid shape.

On the lane's own inputs it passes in 2 min 27 s with 4 threads, synthesis
included, and in 2 min 17 s with 2 threads from an empty build folder, as CI
runs it::

  GPL CHECKS PASSED: 0 macros, supplies connected, every endpoint constrained

Each check was seen to fail once on a damaged input. The SDC cases ran through
the make target with a copy of ``constraints/wbl_lane.sdc`` in the build
folder. The layout cases ran the same check script on a copy of the top's grid
database in a scratch session, because the lane holds no macro.

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - ``set_false_path -to [get_ports ptx_dta*]`` added
     - ``nomatch.sdc: 2 warning(s) of constraints that match nothing``, exit 2
   * - ptx output delays removed
     - ``There are 65 unconstrained endpoints`` (``ptx_data``, ``ptx_valid``), exit 2
   * - deskew macro 0 moved onto deskew macro 1
     - ``macro ...g_lane[0]...u_macro overlaps ...g_lane[1]...u_macro``, and PSM-0069
   * - VDD of one reset synchronizer flop disconnected
     - ``1 supply pins on no net, first u_cfg_reset_sync.stage1_reg/VDD``

Open at the top
---------------

In func mode ``check_setup`` lists 48 unconstrained endpoints at the top, so
``make top-gpl`` fails. They are the 24 lane scan outputs that the top SDC cuts
by ``set_false_path -to``, and the 24 lane reset pins (``core_rst_n``,
``rx_rst_n``, ``ptx_rst_n`` of each lane). The lane views carry only a setup
arc on a reset pin, because the lane SDC removes its hold checks, so the top
sees no hold constraint there. CI runs the lane only.
