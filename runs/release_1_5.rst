Release 1.5
===========

Release 1.5 lays out again the RTL of commit 622ff62 (the marker seed word,
``line_seed.rst``), the RTL of release 1.4. It keeps release 1.4's lane up
to its detailed route and its top up to the scan tree, both from the same
build folder, and mends in the flow the three misses that release 1.4's
records show at the top: hold in shift at FF on the register port's inputs,
the clock slew on the reassembler's beat clock, and flat hold in the own
clock tree check. Each cause below was read off release 1.4's final
databases and sign-off parasitics.

Hold on the register port's inputs in shift
-------------------------------------------

Sign-off read -1.0 ps of hold in shift at FF from ``s_axi_wdata[23]`` into
``u_regs.w_data[23]_reg``, where the top's ECO had timed +3.80 ps. On the
same database and parasitics both read the data path (488.3 ps from the
port's reference) and the capture clock (488.9 ps) alike; the input's
reference did not. The SDC's ``at_mean_arrival`` puts each input's reference
on the register nearest the mean clock arrival over the registers, and:

- The kit's clock gates time CLK to GCLK under ``when : "(ENA) + (!ENA *
  SE)"``. With ``scan_en`` held at 1 in shift, OpenSTA then passes no rising
  edge through a gate, and the registers behind one have no rising clock
  arrival. The ECO's shift sessions counted 3,007 of the top's 6,949
  scan_clk registers, and put the mean at 469.5 ps at FF, where sign-off,
  which reads the gates without the condition, puts it at 461.9 ps.
- With SS and FF loaded in one session, the register chosen is the one
  nearest the mean at both corners, not at FF alone.

The two together placed the ECO's reference 7.9 ps after sign-off's
(``dealt_words[3]_reg`` against ``g_queue[2].u_queue.entry[52]_reg``). The
ECO's timing sessions now read run-time copies of the sequential views with
the gates' condition taken out, as sign-off does (``flow/icg_views.tcl``), and
time each mode and corner in a session of its own (setup budgets at SS).
Rerun on release 1.4's final top with sign-off's FF parasitics, the ECO's
shift session at FF reads -1.0007 ps on the same path, as sign-off does.
The stages that time the merged mode keep ``scan_en`` free, and the gates
pass both edges there.

The flat clock tree check, which read the same views, timed no register
behind a gate in shift either. Read with the copies, its shift run at FF on
release 1.4 counts 45,921 scan_clk sinks and reads -14.0 ps of flat hold on
``s_axi_wdata[23]``: the block's mean scan_clk arrival, five sixths of it
the lanes' registers, stands 17.1 ps before the top's (444.8 against
461.9 ps), and the ECO held only the scan and receive inputs against the
lanes' arrival in shift. It now holds every input on scan_clk so (871
ports). It took the lanes' arrival as each lane pin's arrival plus the
middle of the insertion range that the lane's view gives, 137.5 ps on
scan_clk at FF, where the lane's registers sit 157.2 ps from its pin on
average; the lane's flow now writes that mean for each clock at SS and FF
(``flow/lane_arrivals.tcl``), and the top's ECO reads it. On release 1.4's
final top at FF the ECO's shift session then puts the lanes at 444.7 ps and
reads -18.2 ps on ``s_axi_wdata[23]``.

Clock slew on the beat clock
----------------------------

Sign-off read 152.37 ps at TT (limit 60 ps) at ``rx_flit_data[33]_reg/CLK``,
and the own clock slew check up to 160.9 ps (limit 90 ps) on 15 to 18 pins in
every mode and corner, all on one net,
``clknet_1_0__leaf_u_rx_path.u_reassembler.beat_clk``. The tree builder made
it (it stands unchanged from ``5_1_cts_tree.odb`` to ``6_final.odb``): a
BUFx12f at (610.2, 40.8) driving 14 BUFx8 leaf buffers, one BUFx12f and the
register, strung along the south rows from x 552 to 610 um, routed on 39 um
of M3 down from the driver and 58 um of M4 along the row (3.9 kOhm in
sign-off's TT extraction, the first segment 1.2 kOhm). The clock balance
stage splits a tree net whose far end its estimate puts over 70 ps at SS,
but it passes over every net with a register load as a leaf net, and so never
judged this one, though its estimate read 196 ps. The balance stage
(``flow/cts_balance_wbl_top.tcl``) now moves a register on a net of more
buffers than registers to the nearest leaf buffer among its loads (two nets
on this tree: ``rx_flit_data[33]_reg``, 1.8 um, and ``skid_head_reg``,
15.1 um), and the split then cuts the net in two behind buffers at the
halves' centroids (122.2 ps estimated).

Flat hold in func at FF
-----------------------

The flat clock tree check read -0.7 ps of hold in func at FF from
``tx_flit_data[4]`` into ``beat_data[4]_reg``, with the port launched at
313.5 ps against a mean core_clk arrival of 373.9 ps. The check read the SDC
before any parasitics, so ``at_mean_arrival`` chose its reference on
unannotated arrivals. It now reads the parasitics, the SDC and the
parasitics again. Run so on release 1.4's final netlists and sign-off's FF
parasitics, func at FF reads +5.0 ps of flat hold and passes.

The build
---------

The build started from release 1.4's build folder at 01:31 UTC on
2027-01-01, on a machine of 15 cores and 48 GB shared by the runs below.

.. list-table::
   :header-rows: 1

   * - Step
     - Flow (commit)
     - Result
   * - The top's clock balance and repair (``5_1_cts_balance.odb`` and
       ``5_cts.odb``), on release 1.4's tree and scan tree
     - 48b3982
     - two registers moved off branch nets; 59 split buffers (57 before);
       core_clk at SS 468.4 to 522.5 ps, scan_clk 628.4 to 685.3 ps; setup
       +5.1 ps, hold +2.3 ps on placement estimates
   * - The top's global route
     - 48b3982
     - no overflow; setup -10.6 ps and hold -0.9 ps (core_clk) after its
       repair
   * - The top's detailed route
     - 48b3982
     - 14,271, 2,333, 1,299, 37, 2, 2 and 0 markers (02:50 to 03:35)
   * - The lane's ECO, final stage, views and register arrivals
     - 5723264
     - hold before the delay cells -1.90 ps in shift at FF (the registers
       behind the clock gates now timed), after +5.00 ps; setup +7.96 ps
   * - The lane's sign-off
     - 5723264
     - **SIGNOFF PASS wbl_lane**, 27 checks, ended 03:34
   * - The top's ECO, first attempt: flavour swaps, then a round of
       delay cells
     - 5723264
     - swaps: no setup endpoint under 5 ps, 41 cells slower for hold, 9
       for slew; delay cells: before them hold -24.39 ps in shift at FF
       (175 endpoints under the 5 ps margin), 182 cells; the detailed route
       stopped on DRT-0218 for ``_05415_``
   * - The top's ECO, second attempt
     - e0b4077
     - the delay cell on ``_05415_`` (0.43 ps of margin) taken out, routed
       with 12,616, 1,970, 1,218, ... 7, 7 and 0 markers; after the round,
       hold +0.70 ps in func at FF and -4.52 ps in shift at FF
       (``tx_flit_data[19]`` into ``beat_data[19]_reg``, against the lanes'
       mean arrival; every path inside the top at +0.61 ps or more), setup
       +9.62 ps at SS; the second round put 119 delay cells beside the flit
       inputs and the register port, and its route ended after 20
       iterations with 176 markers (74 shorts, most against ``net8405``
       along y 74.7 um); the flow stopped with no database
   * - The top's ECO, third attempt: the first round again, the second
       round not run (below)
     - 50b3d36
     - the swaps and the first round as in the second attempt, to the
       same figures (hold -4.52 ps in shift at FF after it); round 2 was
       not run again: on the same database and inputs its route had left
       176 markers, and since commit 50b3d36 such a round writes nothing
       and the first round's database stands
   * - The top's final stage, stream and picture
     - 50b3d36
     - 45,070 placed cells; the flow's final report reads core_clk setup
       +9.6 ps and hold +0.7 ps
   * - Our checks on the final layouts
     - 50b3d36
     - cell mix (SLVT 15.3% lane, 10.7% top, 14.6% of the block;
       utilization 59.1% lane core and 52.0% of the top's east region at
       the floorplan), four-state reset (200 samples, none unknown), scan
       shift (28 chains), hand-off, pin orders and the Gray bus report (32
       buses at SS and FF, worst 24.6 ps of skew and 239.6 ps of delay at
       SS) pass, 05:41 to 06:06
   * - The top's sign-off, from 05:39
     - 50b3d36
     - **SIGNOFF PASS wbl_top**, 29 checks, ended 06:27
   * - Our checks on sign-off's parasitics, from 06:27
     - 50b3d36
     - below

The lane's ECO ran at commit 5723264. The two later changes to
``flow/eco_hold.tcl`` act only when the router stops on DRT-0218 or when a
second round's route leaves markers; the lane's first round closed with
neither, so its key was written again by hand and its database kept. In the
same way the top's clock stage reran only its balance and repair steps by
hand, on the tree and scan tree that its inputs left unchanged, and its
first ECO's swaps script was kept for the later attempts.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS wbl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=6429.2 cell_area_um2=4069.1 wire_length_um=2.0437e+05 power_mw=7.9387 setup_slack_ns=0.00796 hold_slack_ns=0.004996
   SIGNOFF PASS wbl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=84681 cell_area_um2=6311.3 wire_length_um=4.2954e+05 power_mw=172.83 setup_slack_ns=0.009625 hold_slack_ns=0.000696

The top's ``slack`` passes 39 of 39 items: hold +0.7 ps at FF from
``tx_slot_lane[61]_reg`` (into the striper's ``slot_window[61]_reg``), the
path and the figure that the ECO's own timing gave after its first round;
the port paths that the ECO read under 0 against the lanes' mean arrival
hold at sign-off, which counts them from the top's registers. Its ``clocks`` check passes: the beat clock branch is
split, and no register clock pin is over 60 ps at TT. Static IR drop reads
1.10% (6.96 mV) on VDD at lane 2's deskew FIFO and 1.14% (7.20 mV) on VSS at
lane 3's, as in release 1.4. Bench 26 of 26 at the top and 18 of 18 in the
lane; mutants 27 of 30 and 17 of 20 in the lane (survivors 10, 22, 30 and
91, 97, 99), 26 of 30 and 19 of 20 at the top (survivors 2, 7, 18, 19 and
102). Placed cells: 28,770 in the lane, 45,070 at the top, 275,230 in the
block.

Our checks on sign-off's parasitics
-----------------------------------

- Gray buses: pass at SS and FF.
- Clock slew: the lane passes in every mode and corner (worst 87.1 ps at
  ``clkbuf_0_scan_clk/A`` in shift at SS). The top fails: in func one pin,
  ``clock_split_51/A`` at 92.0 ps at SS, 91.1 ps at TT and 92.6 ps at FF; in
  shift four, the inputs of ``clock_split_39``, ``43``, ``45`` and ``46`` on
  scan_clk's tree, 99.5 to 127.2 ps at SS. The beat clock branch of release
  1.4 (up to 160.9 ps) reads under the limit. Read off the final database:
  ``clock_split_43``'s input net (``scan_clk_repeater_32_net``, one load)
  joins a BUFx8 in the channel west of lane 6 at x 418 um to the split
  buffer in the channel east of it at x 480 um, 62 um apart, and is routed
  on 36 um of M5 up the channel, 59 um of M6 along the north strip and
  38 um of M5 down again, since the lane blocks the layers below;
  ``clock_split_51``'s (``clknet_1_1_2_core_clk``, a BUFx24 with three
  loads) runs the same way on M5 and M4. The clock balance stage split
  these nets on placement estimates of the straight distance.
- Flat clock tree: passes in func at FF (flat hold +0.7 ps, setup +240.7
  ps) and in shift at SS (45,921 scan_clk sinks, flat hold +7.1 ps). Fails
  in func at SS on core_clk insertion through the hierarchy, 536.5 to
  603.7 ps against 595 ps (release 1.4: 522.9 to 586.7 ps); the ECO's lane
  clock balance found lane 1's core_clk pin 18.9 ps after the lanes'
  median with no faster flavour left on its path. A flat run at SS on the
  same netlists and parasitics (a scratch copy of the check, not
  committed) puts the late end in lane 1's transmit buffer:
  ``entries[1192]_reg`` at 603.72 ps and 14 more over 601 ps, behind lane
  1's core_clk pin, which the top's tree reaches at 338.0 ps at SS on the
  flow's extraction against 298.3 to 324.8 ps for the other lanes. Fails in shift at FF on flat hold,
  -0.36 ps from ``tx_flit_data[19]`` into
  ``u_tx_path.u_ingress.beat_data[19]_reg`` (the next endpoint +0.06 ps):
  the ECO's first round left that input at -4.52 ps against the lanes' mean
  scan_clk arrival, and its second round, which would have held it, was
  discarded for its router markers.

``make signoff`` therefore ends with SIGNOFF TARGET FAILED, on
``step-check-clock-slew`` and ``step-check-clock-tree``; both misses stand
in ``signoff/pending``.
