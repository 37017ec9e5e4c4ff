Runs top-r14 and top-r15: the lanes' inputs and outputs held at the top
=======================================================================

Run top-r13 left one class of the flat clock tree check open: hold in shift
at FF on four lane inputs (-1.1 ps at ``g_lane[0].u_lane/capture_data[1]_reg/D``
from ``rx_data[1]``), which the top timed alone holds at +20.7 ps
(``runs/top_r11.rst``). Run top-r14 takes that into the top's ECO. It starts
from run top-r11's routed top (global and detailed route at commit 21b5686)
and release 1.0's lane, as run top-r13 did, and runs the ECO stage, final and
a whole sign-off run of the top in the working build (8 threads). It is not a
release.

Rule
----

In shift the receive inputs (``rx_valid``, ``rx_data``) reach no register of
the top: each runs through a hold buffer, the port buffer and a second hold
buffer to a lane pin. The SDC counts them from the lanes' mean rx_clk arrival
in func for that reason, but in shift, like every input, from the mean
scan_clk arrival at the top's own registers. Commit ffef9bf holds them in
the ECO's shift sessions against the lanes' mean scan_clk arrival as well
(the arrival at each lane's scan_clk pin plus the middle of its view's
insertion), as commit d7ab886 holds the flit inputs against core_clk in
func. On this database that estimate puts the lanes' registers at 430.2 ps
at FF against the top's 454.0 ps, 23.8 ps apart (669.3 against 688.0 ps at
SS). The flat check's reference, the mean over every register of the block,
lies between the two, and the 8.8 ps beyond it covers the lane view's
shortfall on its own hold arc (about 6 ps on run top-r13). Sign-off still
reads the SDC as written.

Before the step the shift session at FF read -7.42 ps with 169 pins under
the 5 ps margin, 157 of them lane pins (48 in lane 0, 48 in lane 1, 5 in
lane 2, 56 in lane 4); the func session read -2.67 ps with 130, as in run
top-r13.

First trial: delay cells at the lane pins
-----------------------------------------

The step at commit ffef9bf places a delay cell for a lane or register file
pin at the pin (until then, at the block's origin, which stalled run
top-r12's route). It added 287 delay cells, 157 of them on lane pins. The
ECO's detailed route went 1,092, 383, 124, 97, 97, 62, 62, 61, 61, then 60
to 75 markers to its 20th iteration, and the stage stopped on 74 markers:
69 shorts, 3 cut spacing and 2 end-of-line markers, all on lane 0's receive
nets (``rx_data[15]``, ``[17]``, ``[22]``, ``[29]``, ``[41]`` among them)
between 8.8 and 20 um above the core's lower edge, along lane 0's west edge
and over its obstruction. Lane 0's 67 receive pins stand between 6.8 and
33.5 um on its south edge, above the three rows below the lanes, and on run
top-r14's final database 86% of those rows under the pins are taken by
cells (22% of the rest of the strip under lane 0). We did not read where the
legalizer put the trial's cells, since the failed stage wrote no database;
the markers' places suggest the column west of lane 0.

Second trial: the port buffer swapped for a delay cell
------------------------------------------------------

Each receive chain is hold buffer (HB4xp67), port buffer (BUFx2), hold
buffer (HB4xp67), each with one load. The hold buffers are already the
largest delay cells. Swapping the port buffer on run top-r13's database,
merged mode, at lane 0's ``rx_data[1]``:

.. list-table::
   :header-rows: 1

   * - port buffer cell
     - width (um)
     - hold gained at the pin (ps)
     - setup left at the pin (ps)
   * - BUFx2 (as placed)
     - 0.270
     - 0
     - 785.3
   * - HB2xp67
     - 0.270
     - +8.05
     - 758.9
   * - HB3xp67
     - 0.324
     - +16.53
     - 730.9
   * - HB4xp67
     - 0.378
     - +25.43
     - 701.1

Commit aef453b swaps, for a lane or register file pin under the margin, the
first BUFx2 upstream on a chain of single loads for the smallest of HB2xp67,
HB3xp67 and HB4xp67 that lifts the pin, and inserts a delay cell at the pin
only for what is left. The swapped buffers may move in the ECO's
legalization, and their nets are routed again. The lane has no block pin, so
its code path is unchanged.

The step swapped 157 port buffers, all on lane pins (134 to HB2xp67, 23 to
HB3xp67), and each swap alone lifted its pin. It added 130 delay cells, as in run top-r13: 123 at the
top's registers and 7 at register file pins, where no port buffer stands
upstream, and those 7 are now placed at their pins. The detailed route went 153, 1, 0 markers (run top-r13: 211, 6, 1, 0),
and the stage took 23 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - ECO session (our extraction)
     - before the step
     - after the step
   * - hold, func FF
     - -2.67 ps, 130 pins under 5 ps
     - +4.94 ps
   * - hold, shift FF (lanes' reference)
     - -7.42 ps, 169 pins under 5 ps
     - +5.02 ps
   * - setup, func SS
     - +5.73 ps
     - +5.74 ps

Final and sign-off of run top-r14
---------------------------------

Final, GDS and picture took 4 minutes. A whole sign-off run of the top on
release 1.0's lane (``signoff run signoff/wbl_top.toml -D build=build -j 8``,
without ``--record``, beside the release's lane flow) says **SIGNOFF PASS
wbl_top**: 30 checks pass (not applicable: frozen, antenna, rebuilt,
faults). Setup +5.7 ps (func, SS), hold +4.9 ps (FF), cell area 6,233.6 um2,
171.8 mW with eight lanes at SS on the workload.

Our own checks on its final netlists and sign-off's parasitics all pass:

.. list-table::
   :header-rows: 1

   * - check
     - run top-r13
     - run top-r14
   * - flat clock tree, func SS
     - pass: core_clk 517.9 to 583.9 ps, flat setup +5.4 ps
     - pass: core_clk 517.9 to 584.0 ps, flat setup +5.7 ps, flat hold +9.2 ps
   * - flat clock tree, func FF
     - pass: flat hold +3.7 ps
     - pass: flat hold +3.6 ps at ``entry_data[241]_reg/D``
   * - flat clock tree, shift SS
     - pass
     - pass: flat hold +23.0 ps
   * - flat clock tree, shift FF
     - **fail**: -1.1 ps at ``g_lane[0].u_lane/capture_data[1]_reg/D``
     - pass: +0.02 ps at ``entry_data[241]_reg/D``
   * - clock slew, both levels, every mode and corner
     - pass, top worst 75.1 ps at SS
     - pass, top worst 75.1 ps at SS
   * - cells, Gray buses, four-state reset, scan shift (28 chains)
     - pass
     - pass

The receive inputs no longer lead the flat list in shift at FF. Its new worst
paths, in shift and in func at FF alike, run from lane 7's receive buffer
outputs (``rxb_out_data``, ``rxb_out_rsp_rdata``) into the top's
``entry_*`` registers: ``g_lane[7].u_lane/rxb_out_data[241]_reg`` to
``entry_data[241]_reg`` holds +0.02 ps flat in shift and +3.60 ps in func.
The top timed alone, through the lane view's clock-to-output arc, held the
same path at +8.40 ps in the ECO's shift session. The picture is
``runs/top_r14_routed.png``.

Run top-r15: paths launched in a lane
-------------------------------------

The lane view's clock-to-output arc lets the top see a path launched in a
lane 8.4 ps better than flat timing does (run top-r14, above); the same
class led the flat list in func at FF. Commit 8cc5e39 holds such a path, one
whose startpoint is a lane pin in the ECO's sessions, 8 ps above the margin
at the top. Run top-r15 ran the delay cell step again with it on run
top-r14's database after the swaps (8 threads, 22 minutes), then final and a
whole sign-off run of the top, and the flat clock tree check on its
parasitics.

Before the step the func session at FF read 156 pins under the margin
(run top-r14: 130) and the shift session 201 (169). The step swapped the
same 157 port buffers and added 162 delay cells (27 of the new ones at
``entry_data`` registers), and the detailed route went 222, 1, 0 markers.
The sessions closed at +4.95 ps (func) and +5.01 ps (shift) of hold at FF
and +5.74 ps of setup at SS.

Sign-off (``signoff run signoff/wbl_top.toml -D build=build -j 8``, without
``--record``, release 1.0's lane) says **SIGNOFF PASS wbl_top**, 30 checks
pass: setup +5.7 ps (func, SS), hold +5.0 ps (FF), cell area 6,235.5 um2,
171.8 mW. The flat clock tree check on its parasitics:

.. list-table::
   :header-rows: 1

   * - flat timing
     - run top-r14
     - run top-r15
   * - func SS: setup, hold
     - +5.7 ps, +9.2 ps
     - +5.7 ps, +9.2 ps
   * - func FF: hold
     - +3.6 ps (``entry_data[241]_reg/D``)
     - +5.0 ps
   * - shift SS: hold
     - +23.0 ps
     - +23.0 ps
   * - shift FF: hold
     - +0.02 ps (``entry_data[241]_reg/D``)
     - +2.9 ps (``entry_data[217]_reg/D``, from lane 7)

core_clk through the hierarchy is unchanged (517.9 to 584.0 ps at SS). The
path launched in lane 7 still leads the list in shift at FF: the view's arc
read ``entry_data[217]`` at least 10 ps better than flat timing, more than
the 8 ps that the rule allows, but it holds.

Excerpts
--------

Sign-off's summary of run top-r15 and our clock tree check in shift at FF on
its parasitics::

    PASS  slack        39 of 39 items passed, 1206 s
    PASS  corners      11 of 11 items passed, 1206 s
    PASS  clocks       13 of 13 items passed, 2911 s
    SIGNOFF PASS wbl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    scan_clk               shift   FF  16443 sinks  latency  383.5 to  557.6 ps  skew 174.1 ps  INFO
    flat timing            shift   FF worst setup slack   5361.2 ps  PASS
    flat timing            shift   FF worst hold slack      2.9 ps  PASS
    CLOCK TREE CHECK PASSED: shift at FF

Runs top-r14 and top-r15 are runs of the working build, not releases: their
routes were made at commit 21b5686 and their lane is release 1.0's. Release
1.1 takes the ECO of commit 8cc5e39 from a clean checkout.
