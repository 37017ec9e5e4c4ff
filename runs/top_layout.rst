Top layout (runs top-r1 to top-r5)
==================================

These runs take the top from synthesis with ``make top-gds`` and the views of
the routed lane (run lane-r5), at 8 threads. Synthesis gave 35,792 cells
(6,925 flops, 12 macros, 14.5% SLVT), and the floorplan an outline of 682.344
x 121.500 um with the east region 139.104 um wide.

Receive inputs against the lane views
-------------------------------------

With the lanes as views, the top's trial missed hold by 342 ps on every
``rx_data`` and ``rx_valid`` input, since ``at_mean_arrival rx_clk_N`` finds
no register at the top and counts from the ideal edge, while each view's hold
arcs carry the lane's own insertion. ``constraints/wbl_top.sdc`` now times
those inputs from a virtual clock ``rx_clk_N_phy`` whose source latency is the
tree's arrival at the lane pin plus the middle of the view's insertion range,
which is the lanes' own reference. On the trial database the worst rx input
hold went from -342 ps to -18 ps with the placed-lane views, and on run top-r3
it is +64 ps with the routed-lane views.

Reading the SDC cost 232 s on the trial database, since every measurement of
a clock reran the timer. The SDC now measures the eight lane clock pins before
it sets any input delay: 92 s, with the same constraints.

Placement
---------

Run top-r1 placed with core_clk at +24.8 ps (ideal clocks), against -37.5 ps in
the trial with the placed-lane views. The east region is at 54.1% with the
macros.

Clock trees
-----------

``flow/cts_balance_wbl_top.tcl`` runs after the tree builder, on the same
database, and does three things.

* ptx_clk reaches only the lanes. Each lane pin that the tree reaches early
  gets a chain of BUFx2 in front of it. On the trial, 15 buffers took the
  lane pins from 232 to 385 ps to 300 to 325 ps. On run top-r3, 10 buffers
  gave 273 to 292 ps.
* ``rx_resync_reg`` starts most of the reassembler's long paths and was
  clocked near the late end of the tree. It moves to the earliest leaf of its
  own branch within 40 um, as far as its own input slack allows: 518 to 497 ps
  on run top-r3. The first version took a gated leaf of a deskew FIFO, so the
  candidates are now limited to leaves below the same root mux or clock gate.
* Setup by flavour swaps, below.

Setup repair
------------

The stock setup repair after the tree ran at about 25 s a move at the top
(run top-r1: 10 moves in 4 minutes, the first pass of 335 endpoints not done
after 25 minutes), while a single cell swap with a timing update took 2 to 5 ms
in a session of our own. The balance step therefore swaps every cell on each
path under 30 ps to the next faster flavour, in rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Endpoints under 30 ps
     - Cells swapped
   * - 0
     - 813
     - 1,043
   * - 1
     - 423
     - 400
   * - 2
     - 318
     - 64
   * - 3 to 6
     - 256 to 255
     - 23 in all

The first version (run top-r2) estimated the wires once before the rounds. A
swap drops the estimates of the nets around the cell, so the later rounds saw
those nets without wires and reported every endpoint met, while a fresh
session read -53 ps. Each round now estimates again.

After the swaps, 8 endpoints missed setup, worst -91.0 ps (TNS -332 ps), all
on the clock-gate enables of the deskew FIFOs' marker heads
(``u_rx_path.g_lane[N].u_fifo.u_head_gate``): the gates are clocked about
190 ps ahead of the flops that launch their enables, and the enable path is
680 ps. The stock repair then took them to -5.0 ps with 82 buffers and 55
resized cells.

Run top-r1's clock tree repair kept running after its make was stopped, and
wrote into the same log as run top-r3's until it was found and stopped, so
``5_cts.log`` of run top-r3 has a stretch of mixed lines.

Global route
------------

Run top-r3's global route with the stock settings (``M2 0.50 M3 0.40 M4 0.25
M5 0.10 M6 0.10 M7 0.10``) ran 90 extra iterations without settling and was
stopped. A probe of our own on the same database, three iterations with
overflow allowed, wrote the congestion report::

  M2   505407  111633  22.09%  2 / 0 / 168
  M4   704209  190374  27.03%  2 / 0 / 460
  M6   644426  209504  32.51%  3 / 0 / 2948
  Total                         8 / 0 / 3581

Nearly all of the overflow lies in the band x 580 to 600 um, over the second
macro column, where the register files block M1 to M4 but for four 4.7 um gaps
between them, and only M6 crosses them horizontally. ``flow/groute_wbl_top.tcl``
now keeps more of the horizontal tracks (``M2 0.30 M4 0.10 M6 0.00``) and lets
global routing end with overflow. The first global route then ended with no
overflow.

On the global routes, before repair, core_clk missed setup by 109.7 ps (TNS
-12,896 ps over 432 endpoints) and hold by 28.8 ps. The stock setup repair
took 644 moves to reach -13.8 ps on one endpoint (the clock-gate enable of
deskew FIFO 2), and the hold repair inserted 1,008 buffers. The incremental
global route that follows the repair runs without the level's overflow
allowance and was still disabling non-default rules on clock nets to relieve
congestion when this record was written, so the top has no routed database yet.

The floorplan is the cause: three register files stacked in a 121.5 um column
leave too little horizontal room for the traffic between the deskew band and
the reassembler. The next pass needs wider gaps between the macros of a column,
or columns that leave a horizontal channel, before the top can route cleanly.

Run top-r4: global route to the detailed router
-----------------------------------------------

Run top-r4 starts from run top-r3's clock tree (``5_cts.odb`` unchanged). The
first global route and the repairs on it repeat run top-r3's figures exactly:
setup -109.7 ps before and -13.8 ps after 644 moves, 1,008 hold buffers. The
steps took 6 minutes (route), 17 (setup repair), 8 (hold repair) and 8 (the
incremental route), at 8 threads.

The incremental route now gets the same overflow allowance and iteration
count as the first, and it ended with congestion (GRT-0115): single gcells
with one track over, all at x 594 to 601 um, the east edge of the second
register-file column. The antenna repair after it found no net to repair (the
kit has no diode cell) and left the global router without routes, so the next
parasitic estimate stopped the session::

  [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
  [INFO ANT-0002] Found 0 net violations.
  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A first fix routed the repaired placement again from the start when no routes
were left. That route was timing-driven, and its slack updates
(``FastRouteCore::CalculatePartialSlack`` in a stack sample) kept one core busy
for more than 25 minutes, so it was stopped. ``flow/groute.tcl`` now only
checks antennas, keeps a database of the repaired placement
(``5_1_groute_repaired.odb``), and routes from the start without timing only
where the routes are gone. With these the stage ended in 40 minutes and the
routes survived.

On the final global routes core_clk misses setup by 114.8 ps (TNS -4,815 ps)
and hold by 39.1 ps (FF), scan_clk hold by 24.1 ps. The setup misses are
flit inputs and the deskew FIFO clock-gate enables; the hold misses are flit
inputs, whose hold buffers the setup repair had made faster.

The flit inputs are the cause of both. Their budget counts from a register
at the mean core_clk arrival (``at_mean_arrival``), which lies behind a deskew
FIFO clock gate, while the flit registers hang on the register tree behind
seven delay buffers that the balance step added at SS. On placement
parasitics the reference is clocked 44 ps after the flit registers at SS and
82 ps before them at FF, so the corners eat 126 ps of the window, and the
hold repairs after the tree and after global route stacked up to ten BUFx2
on a flit input (about 480 ps at SS). Those chains then give the flit inputs
118 ps of spare hold at FF and a setup miss of 64 ps at SS on the same
parasitics. The ECO's flavour swaps can turn part of that spare hold into
setup. The next tree needs branches that scale alike across corners (buffers
against buffers rather than against long wires), and the flit budget a
reference on the flit registers' own branch.

Run top-r4: detailed route
--------------------------

The first detailed route of run top-r4 (10 threads) fell from 17,669 markers
after the first iteration to 3,493 after the third, and then stalled: 1,635,
1,534, 1,482, 1,424, 1,391, 1,351 and 1,298 after iterations 3 to 9, at 3 to
6 minutes each. It was stopped during the 10th iteration, and
``flow/route.tcl`` now ends the top's route after the 5th. The second route
(12 threads, so its iterations differ a little from the first) ended with
1,482 markers in 40 minutes::

  Short                    692   (663 on M6)
  Lef58EolKeepOut          372   (285 on M6, 63 on M5)
  Lef58CutSpacingTable     173   (125 on V5, 45 on V6)
  Metal Spacing            159   (76 on M6, 60 on M4)
  Lef58SpacingEndOfLine     78
  Cut Short                  8

Every marker lies between x 560 and 620 um, 1,115 of them between 580 and
600 um: the east edge of the second register-file column, the same band that
overflowed in global routing with the stock settings. The register files
block M1 to M4, so the horizontal traffic from the deskew band to the
reassembler crosses the column on M6 or through the four 4.7 um gaps on M2
and M4, and it turns down to the cells at the column's east edge, where M6
and the V5 and V6 cuts run out of room. The global router's allowance hid
this as single-track overflows; the detailed router cannot resolve it. The
fix is the floorplan: a horizontal channel through the column, or columns of
two register files with wider gaps, so that M2 and M4 carry the traffic.

Run top-r4: ECO, final and sign-off checks
------------------------------------------

On the extracted detailed routes core_clk missed setup by 182.8 ps (TNS
-9,995 ps) and hold by 40.5 ps, scan_clk hold by 31.1 ps. The ECO made 251
flavour swaps for setup in six rounds and 317 for hold, which left setup at
-101.6 ps (TNS -1,776 ps) and hold at -30.2 ps (core_clk) and -23.5 ps
(scan_clk) on the flow's extraction. The worst setup path is again a deskew
FIFO clock-gate enable, then the flit inputs.

The top's sign-off checks were run on the final layout in one run without
bench, coverage and mutants (about 25 minutes at 12 cores); those three ran
on the same RTL and bench in a run of their own and passed (lines 98.80%,
branches 97.98%, mutants 27 of 30 and 18 of 20). Passed: design, size,
equivalence, RTL, gate-level simulation (24 runs), crossings, placement,
macros, grid, IR drop (1.99% on VDD, 2.00% on VSS, at the limit), power
(171.6 mW for the top with its eight lanes), corners, parasitics, SDC and
exceptions. Open, with their figures in ``signoff/pending``: routing (1,482
markers), DRC (119 markers in the sampled windows), LVS (73 shorts, one of
them between VDD and VSS), setup (-101.6 ps), hold (func -28.4 ps, shift
-169.3 ps), clock slew and port skew, electrical slew (576 pins at SS) and
port buffers, two shift-mode constraint gaps, and the lane's own OPEN verdict.

The own checks on the final netlists: scan shift passes (28 chains, 96-bit
pattern), the four-state reset check passes, Gray buses pass in all 8 lanes,
cell mix passes (SLVT 12.5% over the top with its lanes). The flat clock-tree
check fails: core_clk spans 488 to 650 ps through the hierarchy, and flat
timing reads -1,068.7 ps setup and -360.6 ps hold at SS, whose paths the check
does not print and which were not analysed in this pass. Clock slew fails at
the top (144 pins at SS, worst 166.5 ps at the lanes' core_clk pins).

Runs lane-r6 and top-r5: rebuild with a taller core
---------------------------------------------------

Both levels were rebuilt from synthesis on a new machine, whose cache held no
earlier result. The lane took the counter-read fix in
``rtl/wbl_lane_registers.sv``, so its cell area grew a little and its outline
became 57.240 x 112.320 um. The lane ran at 8 threads and routed clean: 9,915,
1,820, 1,174 and 15 markers after iterations 0 to 3, and none after the 4th
(1 h 16 min). Its whole sign-off run is in ``runs/signoff.csv``.

The top started while the lane was in detailed routing. ``make
lane-abstract-early`` wrote views from the lane's global route on placement
estimates, and the top ran with ``LANE_VIEW_DIR`` pointing at them up to its
global route, at 6 threads. Its detailed route, ECO and final stages read
the routed lane's views, at 12 threads. The two sets of views have the same
LEF. Sign-off reads only the routed views.

The floorplan change is the taller north strip (26 um, was 8), which takes
the core from 119.3 to 138.8 um. The register-file gaps went from 4.6 to
9.5 um, and the east region from 139.1 to 119.7 um wide at the same 52%. The
outline is 668.160 x 140.940 um (94,172 um2, 14% more than run top-r4's
82,905 um2).

* Placement: core_clk -14.6 ps with ideal clocks.
* Clock tree: core_clk leaves at 431.7 to 509.1 ps at SS, scan_clk at 890 to
  1,109 ps. The hold repair inserted 6,757 buffers, nearly all on scan paths,
  and the repair step took 85 minutes at 6 threads, most of it in hold
  repair. Setup +2.7 ps and hold +0.1 ps after it, on placement estimates.
* Global route: no overflow. On the routes core_clk missed setup by 100.0 ps
  (TNS -927 ps) before repair and met it after (+0.025 ps), and 434 hold
  buffers cleared hold. Run top-r4 stood at -114.8 ps after the same repair.
* Detailed route (12 threads, 5 iterations, 34 min): 16,790, 3,671, 2,476,
  329, 171 and 148 markers, against 1,482 left by run top-r4.

Of the 148 markers, only 15 lie in the register-file band (x 580 to 600 um).
56 sit on the lanes' east and west edges (x 140 to 160, 280 to 300 and 460 to
480 um), where a top wire on M4 meets a lane pin beside the lane's
obstruction::

  violation type: Metal Spacing
    srcs: inst:g_lane\[2\].u_lane net:rxb_data\[1681\]
    bbox = (143.9390, 88.6080) - (144.0000, 88.6320) on Layer M4

  Metal Spacing  M4  53      Short        M6  37
  Metal Spacing  M6  29      EolKeepOut   M6  11

The markers still fell by about 20 an iteration, so the next route should run
more iterations. A second route of the same global route with 20 iterations
was started at 6 threads beside the sign-off run, and stopped during its
first iteration for lack of time. The lane-edge markers need the lane's
abstract looked at: it is written with ``-bloat_occupied_layers``, which
leaves no room beside an edge pin.

On the extracted routes core_clk missed setup by 170.0 ps (TNS -796 ps) and
hold by 17.6 ps, scan_clk hold by 12.6 ps. The ECO's 247 flavour swaps (207
for hold) left setup at -64.7 ps (TNS -65 ps), core_clk hold at -17.6 ps and
scan_clk hold at -4.9 ps on the flow's extraction.
