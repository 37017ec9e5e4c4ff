Release 1.2
===========

Release 1.2 is the layout and sign-off of the RTL mended for the receive
side and line format faults (commits 461ad22 and 48cf3d4,
``runs/receive_faults.rst``), on a machine of 15 cores and 48 GB:

.. code-block:: sh

   make signoff THREADS=10 TOP_RUN=release-1.2 LANE_RUN=release-1.2

It ran in a clone beside the project, started at commit 7125cfc at 23:30
UTC on 2026-12-28. The lane's stages through scan stitching, and the top's
synthesis, were taken by their content keys from the working build of run
lane-r14 (same inputs, same thread count); the lane's clock tree stage ran
again, since its key differed from lane-r14's (lane-r14 had read a working
copy of the repair script that differed from the committed one), and wrote
a database byte-identical to lane-r14's, so its global route was kept as
well. Every later stage ran in this release.

Three commits were pulled into the clone while it ran, each ahead of the
stages that read its file (below). For the first (9b8f896, the top's early
start), the make processes of ``make signoff`` were stopped while the
lane's detailed route went on, and the rest ran as ``make top-route`` and
``make step-signoff-lane``, the same rules by their targets.

**State when this record was last written: SIGNOFF PASS wbl_lane** (27
checks, lock compared, 04:52 UTC on 2026-12-29, and again at 17:24 UTC in
run top-r16's build, with the same figures); **wbl_top not signed off
yet**. The top's first attempt went through detailed route with 205 router
markers left in lane 0's south-west corner, and its ECO stopped on them
(below). Its global route had overflowed in that corner because the strip
under the lanes was too narrow for lane 0's receive-input buffers. Commit
d7df79d widens that strip, and run top-r16 took the top again from its
floorplan in a second clone, on the same lane. Its detailed route left 155
markers beside the M5 strap ends at the lanes' edges, and the ECO step
that cuts those ends back left one marker of another kind and stopped, at
19:45 UTC. Its build folder holds every stage through the detailed route.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - clock tree, scan clock tree, repair
     - 23:51
     - identical to run lane-r14: core_clk -48.9 ps before the repair
       (placement estimates), 64.7% utilization
   * - global route (kept)
     -
     - run lane-r14's: no overflow, core_clk setup -6.0 ps, hold rx_clk
       -0.3 ps and scan_clk -1.1 ps after its repair, 68.1% utilization
   * - detailed route
     - 02:21
     - 12,376, 2,329, 2,118, 181, 29, 24, 10, 6, then 0 violations (2 h 29
       min at 12 threads; release 1.1's lane took 38 min at 57.6%
       utilization, this one starts at 60.4%)
   * - ECO, first run (commit 9b8f896)
     - 02:53, stopped
     - setup swaps 4, hold swaps 361, slew swaps 2; 64 delay cells, and
       a repeater on each of two scan output nets (``scan_out_gate_0/B``
       319.4 ps, ``scan_out_gate_2/B`` 314.0 ps); markers 356, 6, 3, 0. After: func at SS
       setup **-16.24 ps**, and the stage stopped (below)
   * - ECO (commit 88ea736)
     - 03:30
     - the same swaps and repeaters; 64 delay cells, 7 of them moved up
       the miss path; markers 424, 13, 7, 0. After: setup +12.79 ps (func,
       SS), hold +4.94 ps (func, FF) and +2.84 ps (shift, FF); closed in the
       first round
   * - final, GDS, views, picture
     - 03:35
     -
   * - sign-off run
     - 04:52
     - **SIGNOFF PASS wbl_lane**, 27 checks (lock compared, record written).
       Setup +15.2 ps, hold +4.8 ps; 29,123 placed cells (28,341 in release
       1.1), cell area 4,098.2 um2 (67.5% of the core), wire 227,945 um,
       7.85 mW on the workload, IR drop 0.27% (1.71 mV), clock-pin slew
       30.3 ps at TT, DRC and LVS clean; bench 18 of 18 (47 s in all),
       mutants survivors 9, 10, 18 and 25 (all modules), crossings pass on
       the routed lane

The ECO's first run: the delay cell step sizes its cells in a merged-mode
session (functional and shift clocks at once). It put an HB1xp67 on
``rxb_out_data[9]_reg/D`` for a shift miss at FF (1.1 ps needed), which left
setup positive in that session. In func at SS a path from ``rxb_in_phase``
(input delay 300 ps after the core_clk leaves) enters the same AO21 through
another input and reached the D pin with 57.1 ps of slack; the cell took
about 70 ps of it, and the path read -13.2 ps after the route.

Fix, commits 80a2947 and 88ea736 (``flow/eco_hold.tcl``): the timing
sessions list each miss path's last six data pins; a second session of each
signed-off mode reads those pins' setup slack; a delay cell goes on the pin
nearest the endpoint with at least 60 ps (or 2.5 times the hold needed)
above the 5 ps floor, and its gain is measured at the endpoint. A cell that
would leave a pin's worst-mode setup under the floor stops the stage. The
first version read each pin's clocks inside the path loop, which searched
again, freed the path ends and crashed the shift session (signal 11); the
second skips the path's first point instead.

Top
---

The top started at 01:19, while the lane routed, on the lane views written from the lane's global
route (commit 9b8f896): its stages up to detailed route read those, and
its ECO and final stages the routed lane's views. Before that commit the
top's floorplan waited for the routed views; the lane's detailed route,
which took two and a half hours here, would have pushed the whole top
behind it.

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - early lane views, floorplan, power grid, placement, scan stitching
     - 01:30
     - placement: core_clk -5.2 ps with ideal clocks (the reassembler's
       ``waited[5]`` from a deskew FIFO's ``nearly_full``); 48,659 cells,
       53.2% of the east region
   * - clock tree, scan clock tree, balance, repair
     - 03:03
     - core_clk setup -4.4 ps, hold +0.8 ps after the repair
   * - global route
     - 03:57
     - before its repair core_clk setup -41.5 ps and hold -49.2 ps (455
       endpoints); after: core_clk setup -26.3 ps (TNS -68.6 ps), rx_clk_0
       -35.0 ps, hold -0.1 ps (core_clk and scan_clk); 57.1% of the east
       region
   * - detailed route
     - 09:38
     - 16,848, 3,078, 1,825, 417, 293, then 281 to 199 and 205 markers
       after 20 iterations (1 h 56 min at 8 threads; release 1.1: 14,211,
       2,264 and 0 after iteration 7)
   * - ECO swaps
     - 09:47
     - before: core_clk setup -19.3 ps, rx_clk_0 -35.9 ps, hold -3.9 ps
       (core_clk) and -5.5 ps (scan_clk); 46 swaps; after: core_clk +5.9
       ps, rx_clk_0 +35.7 ps, hold -0.5 ps and -5.5 ps
   * - ECO delay cells
     - 10:44, stopped
     - 275 pins to delay; the detailed route of the new cells went 600,
       207, 206, then 202 to 182 and 189 markers after 20 iterations, and
       the stage stopped on them ("router markers are left")
   * - final, sign-off run, our checks
     - not run
     -

The worst setup path after global route, rx_clk_0's -35.0 ps, runs from
``rx_data[19]`` into lane 0 through three hold buffers (HB4xp67) and three
wire buffers (BUFx16f); the last hold buffer's input sees 519.5 ps of slew
behind 172.9 ps of wire. The ECO's setup swaps took it to +35.7 ps.

The two sets of lane views have the same LEF (the files are identical). The
timing views differ: ``rxb_out_data[40]``'s clock-to-output at the smallest
load reads 446.3 ps at SS and 253.3 ps at FF in the early views, and 424.0
ps and 241.8 ps in the routed ones. So the top's repairs up to its detailed
route see lane outputs 11.5 ps later at FF than the ECO will, and its hold
on those paths will read up to 11.5 ps thinner there; the ECO's delay
cells, timed on the routed views, are the step that holds them.

Cause of the markers
~~~~~~~~~~~~~~~~~~~~

Every one of the 205 markers lies in lane 0's south-west corner (x under
45 um, y under 30 um): 178 shorts (wires inside lane 0's obstruction on M2
to M6, and against the VDD and VSS straps on M6), 14 end-of-line spacing, 8
cut spacing and 5 spacing. The global route had already overflowed there,
and the flow went on to detailed route with it:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - Overflow, first global route
     - 482
     - 454
     - 107
     - 58
     - 821
     - 7
     - 1,929

The nets that overflow are lane 0's receive inputs, each a chain from the
PHY port through two or three hold buffers and a port buffer to the lane
pin. Lane 0's scan_clk pin is reached later than the other lanes' (549.4
ps at SS after global route, against 460 to 507 ps), so its inputs need
more hold in shift, and the strip under the lanes, three rows high (0.81
um), held 193 hold buffers and 110 port buffers beside lane 0 alone. The
legalizer pushed the rest west, out to x 5.2 um, and their nets ran
through gcells that lane 0 blocks on every layer up to M6 (``rx_data[19]``
went round the lane, which is also its -35 ps path above).

Fix, commit d7df79d (``flow/wbl_top.cfg``): the strip under the lanes grows
from 0.81 um to 1.89 um (seven rows), taken from the north strip (8.00 to
6.92 um), so the die keeps its height of 123.66 um and its area of 84,735
um2. The placement's density map had shown the north strip uncongested.

Top, second attempt (run top-r16)
---------------------------------

Run top-r16 takes the top of commit d7df79d from its floorplan, in a clone
of its own with the lane of this release (the lane's build folder copied,
so its stages are not run again).

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - floorplan to scan stitching
     - 10:14
     - placement: core_clk +19.5 ps with ideal clocks (first attempt
       -5.2 ps); 48,606 cells, 53.2% of the east region
   * - clock tree, scan clock tree, balance, repair
     - 11:53
     - core_clk setup +4.1 ps, hold +2.9 ps after the repair; lane 0's
       scan_clk pin still the latest (549.4 ps at SS after global route)
   * - global route
     - 12:45
     - overflow 731 (M6 726, M4 3, M5 2), none in lane 0's corner; the M6
       overflow lies along the south edge under the flit pins (x 560 to
       680 um), as in the first attempt, whose detailed route cleared it.
       Before the repair core_clk setup -32.8 ps and hold -49.4 ps (core)
       and -29.5 ps (scan); after: core_clk setup -25.7 ps (TNS -79.2
       ps), hold +1.7 ps, rx_clk_0 +659.4 ps
   * - detailed route
     - 16:49
     - 14,248, 2,324, 1,485, 164, then 139 to 138 and 155 markers after 20
       iterations (1 h 47 min at 8 threads, beside the lane's sign-off run);
       none in lane 0's corner
   * - ECO swaps
     - 17:15
     - before: core_clk setup -13.0 ps (TNS -22.3 ps), hold +0.6 ps,
       scan_clk hold -4.1 ps (TNS -20.9 ps); 32 swaps; after: core_clk
       +5.4 ps, hold +1.4 ps, scan_clk hold -4.1 ps, left to the delay
       cells
   * - ECO strap ends (commits 8417308, 7078918, 0043c03)
     - 19:45, stopped
     - 67 strap ends cut back, 33 vias removed, the wires of the 67 nets
       that the markers name destroyed; the route stopped once on two
       scan-enable pins without an access point (DRT-1231) and went again
       without those nets' wires, then 96, 2, 2, then 1 marker; the second
       route, without the wires of that marker's two nets, kept 1 marker
       for 13 iterations, and the step stopped ("router markers are left")
   * - ECO delay cells, final, sign-off run, our checks
     - not run
     -

The overflow's place was read from the global route guides stored in the
database (per gcell and layer), since the router's congestion report lists
only three gcells.

Strap ends at the lane edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of run top-r16's 155 markers stands at a lane's south edge (y 2.96
to 3.07 um) or north edge (y 115.4 to 115.5 um): 55 M5 spacing, 34 M5
end-of-line spacing, 27 M5 end-of-line keep-out, 24 M4 spacing, 12 M5 shorts
and 3 M6 spacing, each between a signal wire to a lane's edge pin and a
VDD or VSS strap, or the lane itself. The core's M5 straps in the strips end
on the last rail of their net before a lane:

.. list-table::
   :header-rows: 1

   * - Strip
     - Strap end (um)
     - Lane edge (um)
     - Gap (um)
   * - south, first attempt (three rows)
     - VDD 1.373, VSS 1.737
     - 1.920
     - 0.183
   * - south, run top-r16 (seven rows)
     - VDD 2.992, VSS 2.723
     - 3.072
     - 0.080
   * - north, both
     - VSS 115.537
     - 115.392
     - 0.145

The seven-row strip ends 0.102 um below the lanes, so its top VDD rail and
the straps' ends on it stand right under the lanes' M4 edge pins, which
are reached on M5 between the straps. The router kept 138 to 155 markers
there for 17 iterations.

Fix, commit 8417308 (``flow/eco_strap_ends_wbl_top.tcl``, a step of the
top's ECO after the swaps): each strap end within 0.2 um of a lane's edge
with a router marker within 0.4 um of it is cut back one rail of its net
(0.54 um), its last via stack is removed, and the router runs again. On
run top-r16's routes it cut 67 ends (56 VDD ends at the south edge, 11 VSS
ends at the north) and removed 33 vias. Each of the 56 south ends reached past its
last via stack already (the top rail of the strip has no via on those
straps), so only the 11 north ends lost a stack of three vias, and their
rail keeps the vias of the other straps. The fix in the grid itself, a halo
under and over the lanes in ``flow/pdn_wbl_top.tcl``, reruns the top from
its power grid and has not been tried.

The first version of the step routed over the old wires and kept 12 of the
markers (155, 68, 39, 14, then 12 after 20 iterations): M4 stubs under lane
pins that stand right above a strap, on nets that kept the access they had
beside the uncut strap. Commit 0043c03 routes the marked nets from scratch,
which cleared them. The one marker left is new, a short on M2 at (239.43,
121.54) um between ``net6600`` and ``net6601``, the outputs of two port
buffers in the top row of the north strip (``port_buffer6600`` and
``port_buffer6601``, 2 um apart) that drive lane 3's ``scan_in[0]`` and
``scan_in[1]``. Routing both nets again did not move it, so its cause lies
in the pins' access in that row rather than in the strap ends. It is the
next thing to mend. Each try of the ECO stage costs about 45 minutes (the
swap choice, then the step's route), and the step's DRT-1231 retry alone
took 12 minutes of each.
