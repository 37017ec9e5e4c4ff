Run top-r8: core_clk without the tree builder's padding, long clock nets split
==============================================================================

Run top-r7 signed off, but two of our own checks failed on it: the flat
clock tree check (core_clk 540.8 to 626.5 ps at SS through the hierarchy,
against the specification's 595 ps) and the clock slew check (70 tree pins
over 90 ps at SS, worst 131.7 ps). Run top-r8 rebuilds the top from its
clock tree (``make top-gds``, 8 threads, on the scan database and the lane
views of runs top-r7 and lane-r11) with one change in
``flow/cts_balance_wbl_top.tcl``, a script that only the top runs.

Causes, from the routed database of run top-r7
----------------------------------------------

- **Padding on both sides of core_clk.** The flat clock path to the latest
  lane register (``g_lane[2]``, 626.5 ps) runs through 11 ``delaybuf_*``
  cells that the tree builder put on the lanes' branches of core_clk's port
  tree, about 200 ps. The tree builder balances the lane pins, whose views
  carry the lane's own insertion, against the top's tree behind its root
  mux. The lane balance of ``cts_scan.tcl`` then found the lanes late and put
  four delay buffers (about 110 ps) in front of the top's root mux, and
  cfg_clk took 13 at its root to follow core_clk. The top's registers
  themselves sit behind six more of the tree builder's delay buffers, which
  balance the ungated registers against the 49 clock gates' subtrees.
- **Long leaf-level nets in gated trees.** The reassembler's ``beat_clk`` and
  ``skid_clk`` trees and cfg_clk's tree have one branch level over up to 15
  leaf buffers. ``beat_clk``'s leaf buffers stand in the strip under the
  south register files, 60 um along it, and its branch buffers 38 um above,
  so its two leaf-level nets run about 135 um on one BUFx12f each. Their far
  leaf buffers saw 130 ps at every corner: the slew is the wire's, not the
  driver's (15 to 20 ps at the driver).

Fix
---

After the scan_clk tree, in ``cts_balance_wbl_top.tcl``:

1. The tree builder's delay buffers on core_clk's port tree (up to the lane
   pins' drivers and the root muxes), the lane balance's delay buffers in
   front of the top's root mux and cfg_clk's root delay buffers are taken
   out: 48 and 13 cells.
2. Every clock tree net over buffers, gates or lane pins whose far end sees
   more than 70 ps at SS on placement estimates is split. With four loads or
   more, the loads are cut in two along their wider spread, each half behind
   a BUFx12f at its centroid; a short net's load beyond 40 um gets a
   repeater half way. One round split 15 nets with 31 buffers, and the next
   round found none over 70 ps.
3. The balances are made again: the lanes' core_clk pins against the top's
   registers (27 delay buffers, now in front of the lane pins' drivers) and
   cfg_clk against core_clk (10 delay buffers at its root).

Figures
-------

Placement estimates at SS after the step (``5_1_cts_balance.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r7
     - top-r8
   * - lane registers, mean (pin plus the view's insertion)
     - 553.7 ps
     - 476.8 ps
   * - top registers, mean
     - 543.9 ps
     - 483.3 ps
   * - cfg_clk mean, against core_clk's
     - 419.4 against 467.1 ps at the tree (13 root delay buffers)
     - 447.8 against 483.3 ps (10)
   * - clock pins over 90 ps
     - 9 nets' loads, worst 125.5 ps
     - only the bare ptx_clk port net (201.7 ps), which the next stage buffers
   * - worst setup after the flavour swaps
     - -24.73 ps
     - -24.73 ps

After the tree's repair and on global routes (``5_cts_clocks.txt``,
``5_1_groute_clocks.txt``, ``5_1_groute_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r7
     - top-r8
   * - core_clk at the top's registers, SS, after the tree's repair
     - 516.5 to 566.2 ps
     - 448.1 to 497.8 ps
   * - the same on global routes
     - 549.5 to 597.8 ps
     - 512.5 to 560.1 ps
   * - cfg_clk mean on global routes, SS
     - 533.3 ps
     - 472.1 ps
   * - lane core_clk pins on global routes, SS
     - 357.4 to 391.4 ps
     - 300.7 to 331.0 ps
   * - global route overflow
     - 0
     - 0
   * - core_clk setup / hold on global routes
     - -7.1 / -4.1 ps
     - -9.5 / -2.3 ps

On global routes the gain is smaller than on placement estimates (about
40 ps at the top's registers and 55 ps at the lane pins, against 65 and 75),
since the trunks without the tree builder's buffers are longer nets. The
lanes' registers then come to about 576 ps at the latest (331 ps at the pin
and about 245 ps inside), under the 595 ps limit.

Detailed route and after
------------------------

The detailed route of run top-r8 ended with 0 violations in 68 minutes at 8
threads. The machine shut down during its ECO stage, and the run's results
were lost with it, so the run has no final database, extraction or sign-off
run. The change is carried on by release 1.0 (``release_1_0.rst``), whose
``make signoff`` from a clean checkout builds the top with it.

