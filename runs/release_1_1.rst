Release 1.1
===========

Release 1.1 is ``make signoff`` on a machine of 15 cores and 48 GB:

.. code-block:: sh

   make signoff THREADS=10 TOP_RUN=release-1.1 LANE_RUN=release-1.1

It started from a clean checkout of commit 2b4cb7b with an empty build
folder and took four attempts. Each later attempt ran in the same build
folder after the fixes were pulled, and the flow redid every stage whose
inputs' content had changed and kept the others. Its figures are from the
fourth attempt, at commit dab6edf: **SIGNOFF PASS wbl_lane** (27 checks)
and **SIGNOFF PASS wbl_top** (29 checks). Of our own checks, every one
passes except the flat clock tree check, which fails by 1.0 ps of core_clk
insertion at SS in func and by -36.9 ps of flat hold at FF in shift (below).
A fresh build of commit dab6edf would not repeat this layout exactly, since
the lane's placer varies from one build to the next (first attempt, below).
The logs are kept with the build and not committed.

First attempt (commit 2b4cb7b, then ffef9bf and 8cc5e39)
--------------------------------------------------------

The clone was made at commit 2b4cb7b at 19:26 UTC on 2026-12-27. Commits
ffef9bf, aef453b and 8cc5e39, which change only the top's paths in
``flow/eco_hold.tcl`` (runs top-r14 and top-r15, ``runs/top_r14.rst``),
were pulled into it while the lane's global route and the top's detailed
route ran, stages that do not read that file. The lane's ECO ran at commit
ffef9bf. It was run again at 8cc5e39 in a second checkout on the same routed
lane and wrote a byte-identical database.

The lane's layout differs from release 1.0's from its clock tree stage on,
although every input of that stage was the same file: its detailed placement
after the tree's repair mirrored 11,339 instances here and 11,340 in release
1.0 (``optimize_mirroring``, 12 threads), and every later stage differs. We
did not trace which step of the placer varies. So a release does not repeat
its predecessor's layout, and the runs of the working build (top-r13 to
top-r15, on release 1.0's lane) predict a release's figures only roughly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - lane, synthesis to global route
     - 19:34
     -
   * - lane, detailed route
     - 20:12
     - 10,139, 1,627, 1,176, 38, then 0 violations (38 min; release 1.0: 71)
   * - lane, ECO
     - 20:22 (with final and views)
     - 2 setup swaps, 315 hold swaps, 1 slew swap; setup +5.78 ps at SS, hold
       +5.00 ps at FF; router 28, 1, 0
   * - lane, sign-off run
     - 21:11
     - **SIGNOFF FAIL wbl_lane**: electrical, 11 pins over the 320 ps slew
       limit at FF in func and shift, worst ``_29417_/B`` 325.3 ps, all loads
       of one net (``net536``: ``place536``, a BUFx10 in SLVT, 64 loads);
       the other 25 checks pass. Release 1.0's lane had the same net under
       the limit. The ECO's slew step swaps flavours only, and this driver
       was already SLVT.
   * - top, floorplan to scan stitching
     - 20:32
     -
   * - top, clock tree, balance and repair
     - 21:47
     -
   * - top, global route
     - 22:13
     -
   * - top, detailed route
     - 23:00
     - 14,211, 2,264, 1,336, 34, then 0 violations
   * - top, ECO
     - stopped at 23:31
     - core_clk setup -59.9 ps (TNS -112.2 ps) on extraction (run top-r11:
       -33.4 ps); the setup swaps stopped after their six rounds at -4.7 ps
       on one cfg_clk to core_clk path into ``u_regs.core_read_value[13]``,
       so the delay cell step, which cannot mend setup, could only fail.
       Its estimate put the lanes' scan_clk registers 46.7 ps before the
       top's at SS and 41.2 ps at FF (run top-r14: 18.7 and 23.8 ps), and
       the shift session at FF read -21.3 ps with 432 pins under the margin.
       It swapped 373 buffers for delay cells and added 168 delay cells, its
       detailed route went 306, 14, 4, 0 markers, and it was stopped in its
       closing sessions, which read setup -4.66 ps at SS and hold +4.97 ps
       at FF in func.

Fixes
-----

- Commit 17b8970: the ECO's setup swaps go on while a round swaps a cell, to
  at most 20 rounds. On the first attempt's routed top, eight rounds left no
  endpoint under the 5 ps margin. The lane ends its setup rounds at the
  second, so its result does not change.
- Commit f76aa19: a net that still reaches a pin above the ECO's 300 ps slew
  limit after the flavour swaps is split in the delay cell step. A buffer of
  the driver's kind takes the half of the loads farthest from the driver,
  placed at their centre. On the lane it took 32 of ``net536``'s 64 loads,
  the router went 85, 2, 0 markers, no pin stayed above 300 ps in our
  extraction, and setup stayed +5.78 ps at SS.

Second attempt (commit f76aa19)
-------------------------------

``make signoff`` was started again in the same clone at commit f76aa19 at
23:33. Every stage whose inputs had not changed was kept by its key. The
lane's ECO ran again (its scripts had changed) and split ``net536``; its
final database changed, but its three timing views and its abstract came out
the same as the first attempt's, so the top kept its stages through detailed
route and ran its ECO again.

- Lane: **SIGNOFF PASS wbl_lane** (26 checks pass, 00:51). The lock and
  record checks were not applicable: the clone stood under ``/var/cache``,
  where the sign-off finds no locked limits beside the project, so nothing
  was compared. The next attempt runs from a clone beside the project.
- Top ECO: the setup swaps took eight rounds, to +6.3 ps. The delay cell
  step then read 540 pins under the margin and 57 pins above 300 ps: 36 loads
  of one net of 64 loads (``net4818``, up to 323.8 ps, as on the lane), 19
  lane pins of ``core_rst_n``, ``ptx_rst_n``, ``scan_mode`` and ``scan_en``
  (up to 998.2 ps; sign-off sets no slew limit on a view's pins) and two
  more. It split six nets, swapped 373 buffers for delay cells, added 173 delay cells, and
  its detailed route went 573, 21, 6, 0 markers. Its closing sessions read
  setup +4.51 ps at SS, hold +3.95 ps in shift and -2.52 ps in func at FF
  (``u_tx_path.u_ingress.beat_data[5]_reg/D``, 24 pins under the margin),
  and the stage stopped there. After the step the lanes' ``ptx_rst_n`` pins
  read 333 to 479 ps and one split buffer's input 757 ps.

The delay cells are sized on parasitics that their own rerouting changes,
and the step runs once. Commit ffe87d1 runs it up to three times: a round
that ends with hold under 0 writes its database and the next round starts
from it; nets are split in the first round only.

A second round of the step at that commit, run by hand in a scratch folder
on the database that the first round wrote (8 threads, 31 minutes), took 38
pins with 38 delay cells, its detailed route went 37, 2, 2, 0 markers, and
its closing sessions read hold +5.01 ps in func and +5.06 ps in shift at FF
and setup +1.71 ps at SS (from +4.51 ps). Setup is thin there, and the slews
on the lanes' ``ptx_rst_n`` pins (333 to 479 ps) and on one split buffer's
input (757 ps) stay above the ECO's limit, which sign-off does not judge.

Third attempt (commit ab9ebbc)
------------------------------

The release resumed at 01:36 UTC on 2026-12-28 from a clone beside the
project (so that the sign-off compares the locked limits), with the build
folder kept.

- Lane: its ECO ran again for the changed script, closed in its first round
  and left the views unchanged, so the top kept its stages through detailed
  route. **SIGNOFF PASS wbl_lane** (27 checks pass, lock compared; 02:40),
  setup +5.7 ps at SS, hold +4.9 ps at FF.
- Top ECO: the first round repeated the second attempt's (the same 173
  delay cells and six splits, markers 573, 21, 6, 0, hold -2.52 ps at FF in
  func); the second round added 38 delay cells (markers 37, 2, 2, 0) and
  closed at hold +5.01 ps (func) and +5.06 ps (shift) at FF, setup +1.71 ps
  at SS.
- Top sign-off (stopped at 03:14 with drc, mutants and a few more still
  running): **electrical fails**, 3 pins over the 320 ps slew limit in every
  mode and corner: ``eco_slew13185/A`` 748.9 ps at SS, ``eco_slew13186/A``
  425.9 ps and ``eco_slew13188/A``. Every other check that had ended passed,
  slack among them (setup +1.7 ps at SS, hold +5.0 ps at FF). Our pin order,
  cell, four-state reset and Gray bus checks passed and the hand-off was
  written; the clock tree, clock slew and scan shift checks had not ended.

Cause: the three are the split buffers of three of the top's long nets, the
``core_rst_n``, ``ptx_rst_n``, ``scan_en`` and ``scan_mode`` nets that run
along the lanes' pin row (y 114.1 um) across the block. A half split places
its buffer at the centre of the far half of the loads: on ``net7119``
(driver ``wire7119`` at x 553.8 um) that was x 175.3 um, so the buffer's input
hung on 380 um of wire. The step listed those inputs after the route (756.8
ps) but did not stop on them, and the before list had counted only the lane
pins, whose slew sign-off does not judge.

Fix, commit dab6edf: a net with a load more than 120 um from its driver
becomes a chain of BUFx8 repeaters. On each side of the anchor (the driver,
then each repeater), the loads beyond 120 um go to a repeater placed 120 um
from the anchor toward the nearest of them, which becomes the next anchor.
The lane's split net spans 48 um and keeps its half split. A cell pin above
sign-off's 320 ps after a round now stops the step. On run top-r15's
database (four such nets, 19 lane pins from 301.8 to 1,027.5 ps) the chain
placed 13 repeaters, and a placement estimate read every pin of those nets
under 200 ps.

Fourth attempt (commit dab6edf)
-------------------------------

The release resumed at 03:15 UTC at commit dab6edf.

.. list-table::
   :header-rows: 1

   * - Stage or step
     - Ended (UTC)
     - Figures
   * - lane, ECO
     - 03:30
     - ran again for the changed script; 11 delay cells and the half split of
       ``net536`` as before (markers 85, 2, 0), closed in its first round;
       its database came out the same, so its final stage, views and
       abstract were kept
   * - top, ECO setup swaps
     - 03:37
     - eight rounds, 55 swaps in all (setup, hold and slew); core_clk
       setup +6.3 ps, hold +3.1 ps on extraction
   * - top, ECO delay cells (round 1)
     - 04:10
     - before: hold -21.3 ps at FF in shift (432 pins under the margin) and
       +3.10 ps in func (114 pins); 57 pins above 300 ps. The four long
       nets (``net7119``, ``net5746``, ``net7117``, ``net8298``, 313 to 518 um
       from their drivers) were chained with 13 BUFx8 repeaters, two short
       nets got half splits; 182 delay cells added, 373 port buffers swapped
       for delay cells; markers 472, 22, 7, 0. After: hold +1.27 ps at FF in
       func (``u_tx_path.u_ingress.beat_data[5]_reg/D``) and +4.57 ps in
       shift, setup +5.05 ps at SS; the only pin above 300 ps was a lane view
       pin (``g_lane[7].u_lane/txb_in_data[116]``, 303.7 ps). Hold closed, so
       rounds 2 and 3 ended at once
   * - top, final, GDS, picture
     - 04:14
     -
   * - lane, sign-off run
     - 04:24
     - **SIGNOFF PASS wbl_lane**, 27 checks (lock compared); record written
   * - top, sign-off run
     - 05:12
     - **SIGNOFF PASS wbl_top**, 29 checks; record written
   * - our checks
     - 05:25
     - pin orders, cells, four-state reset, Gray buses, scan shift (28
       chains) and clock slew pass; the flat clock tree check fails (below)

Sign-off figures
~~~~~~~~~~~~~~~~

Lane: setup +5.7 ps (func, SS), hold +4.9 ps (FF), 28,341 placed cells,
cell area 3,992.4 um2, 66.4% of the core, 7.73 mW on the workload, IR drop
0.27% on VDD (1.69 mV) and 0.27% on VSS (1.67 mV), clock-pin slew 25.7 ps
at TT, 0 router markers and 0 DRC violations; bench 18 of 18, 99.8% of
lines and 99.4% of branches, mutants 27 of 30 and control mutants 18 of 20
(survivors 9, 18, 24, 90, 92).

Top: setup +5.0 ps (func, SS), hold +5.0 ps (func and shift, FF), 44,859
placed cells, die 685.224 x 123.660 um (84,734.8 um2), 171.9 mW for the
block with its eight lanes on the workload, IR drop 1.83% on VDD (11.5 mV)
and 1.70% on VSS (10.7 mV), clock-pin slew 49.4 ps at TT, 0 router markers
and 0 DRC violations; bench 26 of 26, 98.8% of lines and 98.0% of
branches, mutants 27 of 30 and control mutants 18 of 20 (survivors 2, 7,
20, 102, 103). Both levels: receive 3.7637 and transmit 3.763 words per
cycle, worst receive latency 21.25 cycles.

Our checks
~~~~~~~~~~

- Cells: utilization 57.6% (lane) and 51.9% (east region) at the
  floorplan; SLVT 12.9% (lane), 11.3% (top), 12.6% of the block's 271,587
  placed cells.
- Gray buses: 32 buses pass at SS and FF, worst skew 11.7 ps and delay
  242.8 ps at SS (``runs/gray_bus_report.txt``).
- Four-state reset: 200 samples of every control output, none unknown.
- Scan shift: 28 chains shift a 96-bit pattern.
- Clock slew: passes at both levels in every mode and corner; lane worst
  84.1 ps (shift, SS, ``clkbuf_0_scan_clk/A``), top worst 79.1 ps (SS,
  ``clock_split_13/A``), against 90 ps.
- Flat clock tree: **fails**. In func at SS core_clk spans 535.9 to 596.0 ps
  against the specification's 595 ps: 12 registers of lane 1 lie above it
  (``u_transmit_buffer.entries[765]_reg`` 596.03 ps, and the
  ``rxb_out_*`` registers up to 595.48 ps), 434 above 590 ps. In shift at FF
  flat hold reads -36.9 ps from ``scan_in[18]`` into lane 4's first chain
  register (``u_transmit_buffer.u_read_handshake.settle[1]_reg/SI``): the
  port counts from the block's mean scan_clk arrival (388.0 ps, over every
  register, most of them the lanes'), and that register's clock arrives at
  449.9 ps; sign-off counts the port from the top's own registers and reads
  the lane's pin through its view, and passes. Everything else passes: func
  at FF (flat hold +4.9 ps, core_clk 341.8 to 412.9 ps), shift at SS (flat
  hold +24.1 ps), cfg_clk 96.9 ps from core_clk at SS, every rx_clk 242.3 to
  261.4 ps at SS with 18.9 ps of skew, ptx_clk 386.4 to 420.6 ps.

Causes and next fixes, not tried in this release:

- core_clk's late end is lane 1. Read flat at SS on the sign-off
  parasitics, the input of lane 1's pin driver (``lane_clock_driver8311``)
  sees core_clk at 331.7 ps, against 291.7 to 305.8 ps for the other seven
  lanes, behind four of the balance step's delay buffers
  (``core_clk_rebalance_delay_17``, ``_27``, ``_34``, ``_35``, BUFx2 in LVT,
  about 17 ps each). The balance step sizes those chains on placement
  estimates, and lane 1's came out about 30 ps later than the others once
  routed. A what-if in the flat timer, on the release's netlists and
  sign-off parasitics, with those four buffers replaced by their SLVT twins
  (same footprint, so no new routing) in the timing session only: lane 1's
  driver input moved from 331.7 to 318.0 ps at SS and from 233.5 to 228.6
  ps at FF, the latest core_clk sink became a top register at 584.7 ps
  (``u_tx_path.u_striper.group_table[44]_reg``), flat setup stayed +4.7 ps
  at SS and flat hold +4.9 ps at FF in func, the worst setup into lane 1
  went from +173.4 to +161.3 ps at SS, and the worst hold out of it stayed
  above +95 ps at FF. The swap, as a scripted step of the ECO ahead of its
  delay cells, is the fix for the next release; it was not run through the
  flow or sign-off here.
- The ECO holds the receive inputs in shift against the lanes' mean scan_clk
  arrival, but not the ``scan_in`` ports that enter a lane's chain. Holding
  those against the arrival at the chain's first register would give the
  delay that the flat check asks for.
