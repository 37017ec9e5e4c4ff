Lane routing
============

``flow/groute.tcl`` routes the clock-tree database globally on M2 to M6
(``set_routing_layers`` in ``flow/open.tcl``), reads the timing on the routed
estimates, repairs setup and hold once more inside an incremental global
route, and checks antennas. ``flow/route.tcl`` then runs the detailed router
on the stored guides. We start it only when global routing has no overflow and
setup is within a few ps.

Diagnosis
---------

Run lane-r2 used the platform's flat layer adjustment of 0.25. Global routing
ended without overflow and with core_clk at -4.8 ps, so detailed routing was
started, but each of its iterations took 16 to 20 minutes at 8 threads and the
markers fell slowly::

  [INFO DRT-0199]   Number of violations = 13372.
  [INFO DRT-0199]   Number of violations = 2787.
  [INFO DRT-0199]   Number of violations = 1975.

Nine tenths of the markers were on M2 and M3 (end-of-line keep-out and spacing
on M2, spacing on M3), while global routing had left the upper layers nearly
empty:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, flat 0.25 (lane-r2)
     - Usage, per-layer (lane-r3)
   * - M2
     - 56.7% of 142,611
     - 62.9% of 94,776
   * - M3
     - 55.0% of 216,999
     - 63.0% of 166,134
   * - M4
     - 41.6%
     - 48.4%
   * - M5
     - 18.5%
     - 24.9%
   * - M6
     - 15.4%
     - 19.5%

We stopped the run after its third iteration (58 minutes).

Fix
---

The adjustments are set per layer in ``flow/wbl_lane_layout.cfg``: 0.50 on
M2, 0.40 on M3, 0.25 on M4 and 0.10 on M5 and M6 (the top adds M7 at 0.10).
The demand on M2 fell from 80,839 to 59,635 and on M3 from 119,402 to 104,720,
and the wire went up to M4 to M6. Global routing stayed without overflow, and
setup at global route was core_clk -6.0 ps against -4.8 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after iteration 0
     - CPU time of iteration 0
   * - lane-r2, flat 0.25
     - 13,372
     - 1 h 52 min
   * - lane-r3, per layer
     - 10,285
     - 1 h 37 min

Run lane-r3 then fell to 1,764 markers after iteration 1 and 1,215 after
iteration 2, against 2,787 and 1,975 for lane-r2, and was stopped during
iteration 3 for lack of time. The next detailed route starts from the global
route of lane-r3 (``make lane``).

Note that the machine was shared during both runs, so elapsed times are not
comparable, and lane-r3 ran at 6 threads so that the top could run beside it.

Run lane-r4
-----------

Run lane-r4 repeated the detailed route of lane-r3 from the same global route
at 8 threads. It gave the same markers after iterations 0 to 2 (10,285, 1,764,
1,215) and then converged::

  Completing 100% with 0 violations.
  [INFO DRT-0199]   Number of violations = 0.

The final stage first stopped in filler placement::

  [ERROR DPL-0050] No fillers found for LVTN.

The placer fills next to each cell with a filler of the same implant, and the
platform settings named only the RVT fillers. ``flow/platform.tcl`` now names
the fillers of every flavour in use, and the final stage then passed. With
OpenROAD's extraction at SS and FF:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Insertion mean / skew at SS (ps)
   * - core_clk
     - -13.6 / -15.7
     - +0.5
     - 233 / 21
   * - rx_clk
     - +51.0 / 0
     - -0.9
     - 239 / 16
   * - ptx_clk
     - +324.8 / 0
     - +8.5
     - 156 / 30

The final stage was run by hand on the routed database of lane-r4 after the
filler fix, since the fix changes a file that keys every stage, so ``make
lane`` rebuilds the lane from synthesis. The GDS was streamed by the flow's
rule. The remaining setup and hold misses are for the ECO stage.
