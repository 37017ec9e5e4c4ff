Lane ECO (run lane-r5)
======================

Run lane-r5 is the ECO stage (``flow/eco.tcl``, ``make lane-eco``) on the
routed database of run lane-r4, followed by the final stage, the stream and the
three views. It reads the routes through OpenROAD's extraction, with SS and FF
loaded and the SDC in merged mode.

First try: hold buffers and incremental routing
-----------------------------------------------

The first script repaired setup and hold with the stock commands, legalized
only the new and resized cells, destroyed the wires of every net whose pins had
changed and routed again::

  [INFO RSZ-0032] Inserted 970 hold buffers.
  ECO: 1939 nets to route again
      Completing 70% with 644089 violations.
      Completing 80% with 902041 violations.

With an 8 ps hold margin, 987 endpoints (most of them scan inputs) took a
buffer each. The router's first pass then held 900,000 markers at 80%, against
10,285 at the end of the first pass of the whole route in run lane-r4, so the
router was rebuilding every net among the old wires. The run was stopped after
an hour.

Fix: flavour swaps only
-----------------------

ASAP7's LVT, RVT and SLVT cells of one function share footprint and pins, so a
swap keeps every wire. The stage now repairs setup with ``repair_timing
-sequence vt_swap`` alone (pin swaps, buffering, cloning and sizing off), and
hold with its own loop, which gives one cell of each short path the next slower
flavour (SLVT to LVT, LVT to RVT) while that cell keeps 40 ps of setup slack.
Two OpenROAD crashes shaped the script: a swap with the global router closed
fails in its net callback, so the stage opens it with ``global_route
-start_incremental`` and routes nothing, and a slack query can free the path
objects of ``find_timing_paths``, so each round reads its paths into names
before it asks for slack.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells changed
     - Endpoints under the margin
   * - setup, margin 5 ps
     - 1 (to SLVT)
     - 3 endpoints below 0, then none
   * - hold round 0, margin 5 ps
     - 187
     - 381
   * - hold round 1
     - 4
     - 16
   * - hold round 2
     - 0
     - 8, all above 0

Result
------

Final stage of run lane-r5, OpenROAD's extraction:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS / TNS at SS (ps), lane-r4
     - Setup WNS at SS (ps), lane-r5
     - Hold WNS (ps), lane-r4
     - Hold WNS (ps), lane-r5
   * - core_clk
     - -13.6 / -15.7
     - +17.6
     - +0.5
     - +2.7
   * - rx_clk
     - +51.0
     - +37.9
     - -0.9
     - +5.0
   * - ptx_clk
     - +324.8
     - +324.8
     - +8.5
     - +8.5

Insertion is unchanged (core_clk 233 ps mean and 21 ps skew, rx_clk 239 and
16, ptx_clk 156 and 30 at SS).

Left open
---------

The whole sign-off run of lane-r4 also found what this stage cannot mend
without new routes: 275 ports with no buffer, shift-mode hold misses into the
synchronizers' first stages (up to 46 ps) and on the PHY outputs (up to 21 ps),
which the merged mode hides from repair, and 5 pins over the 320 ps slew limit
at SS. They are listed in ``signoff/pending`` and need the next pass from the
floorplan.
