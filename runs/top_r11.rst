Runs top-r11 to top-r13: the top's inputs held against the lanes' clock
=======================================================================

Run top-r9 took our own clock slew check and the flat insertion of core_clk
under their limits on its routed wires, and left one class of the flat clock
tree check open: hold at the flit inputs at FF. Sign-off times the top with
the lanes as views, so it counts the port budgets from the mean clock arrival
at the top's own registers. The flat check reads every register of the block,
and three quarters of the core_clk registers are the lanes'. Runs top-r11 to
top-r13 take that difference into the top's ECO and carry run top-r9's tree
stage through global route, detailed route, ECO and final.

Cause, read on release 1.0 and run top-r9
-----------------------------------------

A flat timing session (both final netlists, each lane's parasitics under its
instance, the SDC as written) grouped the core_clk sinks by level:

.. list-table::
   :header-rows: 1

   * - database, corner
     - top's registers, mean (ps)
     - lanes' registers, mean (ps)
     - every register, mean (ps)
   * - release 1.0, FF (sign-off parasitics)
     - 381.2
     - 362.5
     - 367.3
   * - run top-r9, FF (our extraction before its ECO)
     - 378.4
     - 358.2
     - 363.3
   * - run top-r9, SS (our extraction before its ECO)
     - 550.7
     - 539.8
     - 542.6

The lanes' registers meet core_clk 19 to 20 ps before the top's at FF and 11
ps before at SS. The clock balance step sets the lanes' pins against the top's
mean on placement estimates at SS, within half of its 50 ps tolerance, and the
difference is larger at FF. We did not trace why. Closing 20 ps at FF with
delay cells in front of the lanes' pins would cost them about 30 ps at SS, by
the ratio of the two corners' delays on the lanes' clock paths, and their
latest register (563.4 ps at SS in run top-r9) would then stand within a few
ps of the 595 ps limit. The tree therefore stays as it is.

Fix
---

The top now runs the ECO's delay cell step (``flow/eco_hold.tcl``), as the
lane does. In its func timing session the flit inputs (``tx_flit_valid``,
``tx_flit_data``, ``rx_flit_ready``) get a second minimum input delay that
counts from the lanes' mean arrival, taken as the arrival at each lane's
core_clk pin plus the insertion in the lane's view at that corner. The larger
difference of the two corners applies. A pin under the 5 ps margin against
either reference gets the smallest delay cell that lifts it, placed at the
capture register's input, so that the setup paths from the port keep their
delay. Sign-off still reads the SDC as written. The top's hold and port
buffers were legalized without padding in global route, and the ECO's
legalization now leaves them and its delay cells that way; its first trial
stopped in the placement check on 3,436 padding faults.

Trial on release 1.0's routed top
---------------------------------

``eco_hold.tcl`` at commit d7ab886 ran on release 1.0's top after its swaps
(6 threads, 47 minutes, beside run top-r11's global route). The lanes'
registers came to 339.6 ps at FF against the top's 356.4 ps (16.8 ps apart),
and to 517.5 ps at SS against 514.4 ps. The step put 160 delay cells at
register inputs, and the router's markers fell 367, 9, 1, 0.

.. list-table::
   :header-rows: 1

   * - reading
     - before
     - after
   * - hold, func FF, ECO session (either reference)
     - -10.01 ps, 128 pins under 5 ps
     - +4.99 ps
   * - hold, shift FF, ECO session
     - +0.68 ps, 38 pins under 5 ps
     - +5.01 ps
   * - setup, func SS, ECO session
     - +4.00 ps
     - +3.97 ps
   * - flat hold, func FF (our extraction, the flat check)
     - -13.3 ps (release 1.0, sign-off parasitics)
     - +2.2 ps
   * - flat setup, func SS (our extraction, the flat check)
     - +4.0 ps
     - +4.0 ps
   * - flat hold, shift FF (our extraction, the flat check)
     - -23.9 ps at ptx_data[136]
     - -19.4 ps at ptx_data[492]

Release 1.0 was routed without the PHY outputs' 35 ps margin in shift that
global route has held since run top-r9, so the shift misses there stand for
that database only. The release's tree is unchanged by the step, so core_clk
still read 522.4 to 609.6 ps at SS.

The lane reads ``eco_hold.tcl`` too. Its ECO stage was run again with the new
script in a second checkout and wrote a database identical to the one before,
byte for byte, so the lane's layout and views stand.

Global and detailed route
-------------------------

Run top-r11 started from run top-r9's tree stage, whose key was unchanged, at
commit 21b5686 (8 threads): the PHY outputs' 35 ps margin in shift stays in
global route, the flit inputs keep sign-off's budget there. Its first global
route ended with 801 of overflow under lane 0, as in run top-r9 (same
placement and tree). Setup repair took core_clk from -49.6 ps to +0.4 ps on
global routes in 25 minutes, and hold repair added 156 buffers in 22 minutes.
After the incremental route core_clk read -10.0 ps (TNS -13.7 ps) of setup
and -3.7 ps of hold on global routes, against -4.3 ps and -3.4 ps in release
1.0 and -92.6 ps of setup in run top-r9 with the flit inputs' margin. Detailed
route took 43 minutes, its markers fell 14,505, 2,209, 1,418, 18, 0.

ECO of run top-r11
------------------

The swaps (commit d7ab886) took core_clk from -33.4 ps (TNS -43.5 ps) of
setup and -5.2 ps of hold on the extracted routes to +5.7 ps and +2.1 ps in
the flow's report, with 11 swaps for setup and 61 for hold. The delay cell
step then found the lanes' core_clk registers at 335.5 ps at FF against the
top's 353.3 ps (17.8 ps apart, 503.3 and 511.8 ps at SS), and 130 pins under
the margin in func at FF (worst -2.67 ps) and 12 in shift (worst +3.10 ps).
It placed 130 delay cells, and the router's markers fell 211, 6, 1, 0. In
func the step ended at +4.95 ps of hold at FF and +5.40 ps of setup at SS.

A rule for scan_clk in shift (commit 2bc6d6b, run top-r12 below) was
committed while the step ran, and its closing timing sessions start
``eco_hold.tcl`` afresh from the file. They held the inputs in shift 23.8 ps
tighter, read -7.44 ps at FF with 212 pins under the margin, most of them on
lane 0's rx_data pins, and the stage stopped, as it must when a session ends
under 0. The database was deleted with the failed stage, and run top-r11 ends
there. Scripts of a stage are not edited while it runs.

Run top-r12: the same rule on scan_clk in shift
-----------------------------------------------

Run top-r9's flat timing at FF had put the lanes' scan_clk registers 7.5 ps
before the top's and read lane inputs down to -1.1 ps of hold in shift, so
commit 2bc6d6b held every input in shift against the lanes' scan_clk arrival
as well. Run top-r12 ran the ECO stage with it on run top-r11's routed
database, in a second checkout. Its estimate put the lanes' registers at
430.2 ps at FF against the top's 454.0 ps (23.8 ps apart). Against the top's
own reference every input held at least 15.2 ps in shift at FF. We took that
at the time to mean that flat timing would find nothing there either, which
run top-r13 below shows to be wrong. The step placed 342 delay cells, 161 of
them on the lanes' input pins. The step places a cell at its load's instance, and for a
lane that is the lane's origin. The ECO's detailed route then stalled (4,361,
1,975, 802, then 479 to 588 markers over 17 more iterations), and the run was
stopped. The rule was taken out again (commit 19a2540), and the func rule
stays.

Run top-r13: ECO and final at commit 19a2540
--------------------------------------------

Run top-r13 ran the ECO stage of commit d7ab886 again on run top-r11's routed
database (8 threads, about 27 minutes), then final, and a whole sign-off run on the
lane of release 1.0 (``signoff run signoff/wbl_top.toml -D build=build -j 8``,
43 minutes, without ``--record``). It is a run from the working build, not a
release: its global route and detailed route were made at commit 21b5686 and
its ECO at 19a2540, whose top flow reads the same files as run top-r11's ECO
at d7ab886.

The ECO repeated run top-r11's steps exactly: 11 swaps for setup, 61 for
hold, 130 delay cells, router markers 211, 6, 1, 0. Its sessions closed at
+5.40 ps of setup at SS and +4.95 ps (func) and +4.97 ps (shift) of hold at
FF.

Sign-off says **SIGNOFF PASS wbl_top** (30 checks pass; not applicable:
frozen, antenna, rebuilt, faults).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run top-r13
   * - setup, worst of every mode and corner (sign-off)
     - +4.0 ps (func, SS)
     - +5.4 ps (func, SS)
   * - hold, worst of every mode and corner (sign-off)
     - +0.8 ps (shift, FF)
     - +4.9 ps (FF)
   * - cell area (sign-off)
     - 6,202.7 um2
     - 6,233.3 um2
   * - power with eight lanes, SS, workload (sign-off)
     - 171.6 mW
     - 171.8 mW
   * - top clock slew, worst at SS (our check)
     - 124.5 ps, 4 pins over 90 ps in func
     - 75.1 ps, none over 90 ps in any mode or corner
   * - core_clk through the hierarchy at SS (our check)
     - 522.2 to 609.6 ps
     - 517.9 to 583.9 ps
   * - cfg_clk against core_clk at SS (our check)
     - 65.2 ps apart
     - 79.9 ps apart
   * - flat hold, func FF (our check)
     - -13.3 ps
     - +3.7 ps
   * - flat hold, shift FF (our check)
     - -23.9 ps at ``ptx_data[136]``
     - -1.1 ps at ``g_lane[0].u_lane/capture_data[1]_reg/D``
   * - flat setup, func SS (our check)
     - +4.0 ps
     - +5.4 ps

Our own checks on sign-off's parasitics: the clock slew check passes at both
levels in every mode and corner (top worst 75.1 ps at SS, at a leaf buffer of
the reassembler's skid_clk), the cell check, the Gray bus check, the
four-state reset check and the scan shift simulation (28 chains, a 96-bit
pattern) pass. The flat clock tree check passes in func at SS
and FF and in shift at SS, and fails in shift at FF on four endpoints under
0: ``capture_data[1]`` (-1.13 ps), ``capture_data[4]`` (-0.06 ps) of lane 0
and ``capture_data[62]``, ``capture_data[63]`` of lane 4 (-0.18, -0.12 ps).
Each path runs from the top's ``rx_data`` port through the top's hold
buffers into the lane. The flat check's scan_clk reference stood at 413.8 ps
at FF, and the capture register of lane 0 at 554.4 ps. The same four
endpoints read -1.11 to -0.05 ps on run top-r9's routes before its ECO.

The top timed alone, as sign-off times it (final netlist, the lane's FF
view, sign-off's SPEF, shift mode), holds the same path at +20.7 ps, so flat
timing reads it 21.8 ps worse. The data path to the lane's pin is the same
in both within 1 ps (rx_data[1], hold9068, port_buffer5849, hold9069). The
input's reference register meets scan_clk at 428.8 ps alone and at 413.8 ps
flat, 15.0 ps apart, and the lane's view asks about 6 ps less hold at its
rx_data[1] pin than the flat path through the lane's own hold buffers to
``capture_data[1]_reg`` needs. Run top-r12's rule (23.8 ps) would have
covered these paths, but not with its cells placed at the lane's origin.

Sign-off's summary lines of run top-r13, and our clock tree check in shift at FF on its parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  placement    4 of 4 items passed, 249 s
    PASS  grid         7 of 7 items passed, 284 s
    PASS  crossings    4 of 4 items passed, 468 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  bench        26 of 26 items passed, 679 s
    PASS  coverage     3 of 3 items passed, 792 s
    PASS  parasitics   3 of 3 items passed, 827 s
    PASS  electrical   13 of 13 items passed, 827 s
    PASS  slack        39 of 39 items passed, 828 s
    PASS  corners      11 of 11 items passed, 828 s
    PASS  power        14 of 14 items passed, 851 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  routing      5 of 5 items passed, 1331 s
    PASS  gatesim      24 of 24 items passed, 1401 s
    PASS  macros       11 of 11 items passed, 1407 s
    PASS  clocks       13 of 13 items passed, 2226 s
    PASS  exceptions   3 of 3 items passed, 2226 s
    PASS  sdc          31 of 31 items passed, 2229 s
    PASS  constrained  19 of 19 items passed, 2232 s
    PASS  drc          3 of 3 items passed, 2412 s
    PASS  rtl          6 of 6 items passed, 2478 s
    PASS  mutants      2 of 2 items passed, 2562 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wbl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    scan_clk               shift   FF  16443 sinks  latency  383.5 to  557.6 ps  skew 174.1 ps  INFO
    flat timing            shift   FF worst setup slack   5361.6 ps  PASS
    flat timing            shift   FF worst hold slack     -1.1 ps  FAIL
    CLOCK TREE CHECK FAILED: 1 figure(s) out of limits in shift at FF

What follows
------------

- The lanes' inputs in shift need the same treatment as the flit inputs in
  func: about 21 ps more than sign-off's budget at FF, 15 ps of it in the
  reference and 6 ps in the lane view's hold arc. Run top-r12's rule gave
  23.8 ps. The step must then place a delay cell for a lane or register
  file pin beside that pin. It now takes the instance's origin, which for a
  lane lies far from most of its pins, and that stalled run top-r12's
  detailed route. The lane could instead keep more hold margin at its own
  rx_data inputs, which reruns the lane and the whole top.
- A release from a clean checkout, which takes about 6 hours.
