Runs top-r7 and lane-r11: the last sign-off misses
==================================================

Run top-r6 was routed on the new floorplan, and its sign-off checks failed on
five causes besides the lane. We fixed each in the flow and rebuilt the top
from the floorplan on the views of run lane-r10 (8 threads, flow of commit
90e500c). The whole sign-off run of the result passes every check of the top
and stays open only on the lane (``levels``).

Causes and fixes
----------------

- **Row taps.** The register files' halos are placement blockages, and the
  taps that fell inside them are removed. In the six rows that a halo cuts at
  each macro row's edge, the checkerboard taps all fell inside the macro
  columns, so those rows kept taps only at the core's ends. A cell stood
  67.2 um from its row's tap, and 30 n-wells of fill had none. The floorplan
  now walks every row's free stretch between macros and halos and adds a tap
  wherever a point lies more than 20 um from a tap of its row (141 taps).
- **Port buffers.** Inputs that reach only lane pins were left bare, since the
  lane buffers them behind its pin. Sign-off counts a lane as logic, so they
  get a buffer beside the pin like every other port (424 ports in run
  top-r6). Clock ports are now recognised from the SDC's clock sources.
- **Clock-pin slew beside the register files.** Each register file's clock
  pins were hung on the leaf net of its nearest flop after the tree, which
  loaded that leaf so that its flops saw up to 121.2 ps of slew at TT
  (limit 60). Each register file now gets a buffer of its own beside its
  pins, a twin of that leaf's buffer on the same parent net.
- **Scan gate slew.** scan_clk's tree is one level over its ten sinks across
  the die, and its two leaf nets ran about 300 um, reaching the root muxes'
  scan gates at 423 ps (limit 320). CTS's buffer distance option did not
  split the leaves. A sink further than 70 um from its leaf buffer now gets a
  chain of repeaters of its own (17 buffers).
- **Router markers at the lane edges.** The core grid's M6 straps stop 1 um
  short of each lane's east and west edges (grid change of the previous
  session, first routed here).

The output hold miss on five PHY outputs in shift at FF (-9.9 ps) came from
the capture reference, a striper register clocked through the slow scan
gate. With the gate's slew fixed it went away without a change of its own.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement (ideal clocks)
     - -17.5 / -17.5
     - n/a
     - 1,724 port buffers, 53.2% of the east region
   * - tree, before repair
     - -24.7 / -40.7
     - -111.7
     - 3,281 hold endpoints
   * - tree, after repair
     - +0.4 / 0
     - +0.8
     - 363 hold cells (1,861 in run top-r6), 56.9% of the east region
   * - global route, after repair
     - -7.1 / -7.1
     - -4.1
     - overflow 0, 515,171 um
   * - detailed route, extracted
     - -22.2 / -35.7
     - -5.6
     - 14,416, 2,284, 1,326, 16, 4, 1, 1, then 0 markers (47 min)
   * - ECO (flavour swaps)
     - +6.0 / 0
     - +1.8
     - 54 hold swaps, 30 slew swaps

From synthesis to the GDS took about 2 h 50 min, including one restart of
the tree stage after a script error. The tree stage took 55 min, the global
route 25 and the detailed route 47.

Sign-off
--------

The whole run (``signoff run signoff/wbl_top.toml -j 10 --record``) took
56 minutes. Every check of the top passed. It failed only on the pending
rows that it showed closed (placement taps, routing, DRC, LVS, output hold,
clock-pin slew, slew and port buffers), which are now removed, and it is open
on ``levels``, since the lane of run lane-r10 fails its own run by 0.17 ps of
hold::

  SIGNOFF FAIL wbl_top (not signed off): 21 passed; failed: placement, routing,
  drc, lvs, slack, clocks, electrical; open: levels

.. list-table::
   :header-rows: 1

   * - Item
     - Run top-r6
     - Run top-r7
   * - Setup, worst (func SS)
     - +1.7 ps
     - +6.0 ps
   * - Hold, worst
     - -9.9 ps (output, shift FF)
     - +1.8 ps (func and shift FF)
   * - Output hold, shift FF
     - -9.9 ps, 5 endpoints
     - +4.8 ps
   * - Router markers, DRC
     - 131, not run
     - 0, clean (258 rules)
   * - LVS
     - 2 shorts, 30 untapped n-wells
     - clean
   * - Cells further than 30 um from a tap
     - 636
     - 0
   * - Clock-pin slew at TT
     - 121.2 ps, 88 pins over 60
     - 38.1 ps
   * - Worst slew, every pin
     - 423 ps at a scan gate
     - 314.7 ps (limit 320)
   * - Ports without a buffer
     - 424
     - 0
   * - IR drop, VDD / VSS
     - 1.69% / 1.69%
     - 1.72% / 1.69%

Power on the workload is 171.8 mW at SS, with each lane counted at its own
run's 7.73 mW. Bench (26 items), coverage, gate-level simulation (24),
mutants (27 of 30, 18 of 20), equivalence and the clock items pass.

Hold margins are thin: +1.8 ps at FF inside the reassembler and +3.4 ps at
TT in the striper's scan path. Any change of the lane's views can move them.

Lane hold cells (run lane-r11)
------------------------------

Run lane-r10 missed hold by 0.17 ps in shift at FF on one path whose cells
were all of the slowest flavour, so the ECO's swaps could not slow it. A new
step of the ECO stage (``flow/eco_hold.tcl``, lane only) times func and shift
in sessions of their own at SS and FF on extracted routes. Each pin under
5 ps of hold gets the smallest HB delay cell that covers the shortfall, as
long as setup at the pin stays above 5 ps. Only the new cells are legalized,
and only the nets that they cut are routed again. Run lane-r11 is run
lane-r10 with this step applied to its routed database, then the final
stage, the GDS and the three views, written one corner a session.

- 7 HB1xp67 cells: on the D pins of three bus registers
  (``rxb_out_tx_up[1]_reg``, ``rxb_out_rx_up[6]_reg``,
  ``rxb_out_rx_up[1]_reg``) and ahead of the port buffers of four PHY outputs
  (``ptx_data[12]``, ``[15]``, ``[32]``, ``[40]``), 9.7 to 11.6 ps each at
  FF.
- 14 nets routed again. Router markers 44, 1, then 0 (9.6 min). The stage
  takes 15 to 18 minutes.
- The LEF is byte for byte that of run lane-r10.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold before (ps)
     - Hold after (ps)
     - Setup before (ps)
     - Setup after (ps)
   * - func SS
     - 15.97
     - 15.96
     - 6.44
     - 6.33
   * - func FF
     - 5.00
     - 5.01
     - 126.79
     - 126.78
   * - shift SS
     - 25.80
     - 25.80
     - 125.65
     - 125.66
   * - shift FF
     - 0.48 (7 pins under 5 ps)
     - 5.02
     - 445.41
     - 445.42

These are the stage's own figures. Its sessions load SS and FF together, so
the port budgets count from another reference register than sign-off's
sessions with one corner each. The repaired path read +0.48 ps here and
-0.17 ps at sign-off.

The hand ECO of the previous session stalled at 223 router markers. The
cause was not the two new nets. Any rerun of the detailed router over the
routed lane, even on the database before the ECO, reports spacing markers on
the 114 clock nets that carry the tree's non-default rule, and rerouting
those nets converged back to the same count. The stage therefore takes the
rule off the nets that keep their wires during its route and puts it back
after, so that the new wires are held to the LEF's spacing from the clock
wires, which is what sign-off's routing check applies. Extraction also drops
the router's patches from the database in memory (49,478 shapes down to
1,475 in a DEF), so the stage extracts only in its timing sessions, which
write nothing but the SPEF and the report.

The step's retry when the router stops on a pin without an access point
(DRT-1231) was never triggered, so it is untested.

Sign-off on the lane of run lane-r11
------------------------------------

The lane's whole run (``signoff run signoff/wbl_lane.toml -j 5 --record``)
says **SIGNOFF PASS wbl_lane**: 27 checks pass, setup +6.2 ps at SS, hold
+4.5 ps in shift at FF (``rxb_out_valid[2]_reg/D``), IR drop 0.27%, clock-pin
slew 24.3 ps at TT, 7.73 mW on the workload.

The top's GDS was streamed again with the lane of run lane-r11, and its
second whole run (``-j 8 --record``) was started beside the lane's. It passed
28 checks and failed only ``levels``::

  fail wbl_lane: no run of its own has judged this GDS

The lane's run had emptied its folder and not yet written its report when
the top's run read it. A ``levels`` run of its own after the lane's run
passes (``--only levels``, 17 s). In that second run the lanes' power came
from their views only, so it reads 110.0 mW in place of 171.8 mW. The other
figures match the first run's: setup +6.0 ps, hold +1.8 ps, IR drop 1.72%.

The third whole run (``signoff run signoff/wbl_top.toml -j 8 --record``,
started after the lane's report existed, 63 min, beside the lane's flow of release 1.0) says **SIGNOFF PASS
wbl_top**: 29 checks pass, and frozen, antenna, rebuilt, faults and record
have nothing to judge. Setup +6.0 ps at SS, hold +1.8 ps at FF (func and
shift), IR drop 1.72%, clock-pin slew 38.1 ps at TT, 171.8 mW on the
workload with each lane at the 7.73 mW of its own run. With run lane-r11,
both levels are signed off. ``runs/signoff.csv`` holds this run's figures.

Own checks on runs top-r7 and lane-r11:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cells
     - pass: SLVT 12.9% lane, 11.0% top, 12.6% block; utilization 57.6%
       lane, 51.9% of the east region at the floorplan
   * - Gray buses
     - pass: 32 buses, worst skew 13.8 ps and delay 245.3 ps at SS
   * - clock slew
     - lane pass (worst 47.7 ps in shift at FF); top fail, 70 tree pins over
       90 ps at SS in func, worst 131.7 ps at
       ``clkbuf_leaf_2_u_rx_path.u_reassembler.beat_clk/A``
   * - clock tree, flat
     - fail: core_clk 540.8 to 626.5 ps at SS through the hierarchy (limit
       595); flat setup -34.1 ps at SS on ``tx_flit_data[150]``; flat hold
       -41.4 ps in shift at FF on ``ptx_data[147]``; every other mode and
       corner passes
   * - reset in four states, scan shift
     - not run
