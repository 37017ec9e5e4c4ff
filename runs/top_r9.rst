Run top-r9: clock slew and flat latency at their causes
=======================================================

Release 1.0 signed off at both levels, and two of our own checks failed on
it: the flat clock tree check (core_clk 522.2 to 609.6 ps at SS through the
hierarchy against the specification's 595 ps; flat hold -13.3 ps at FF in
func and -23.9 ps at FF in shift) and the clock slew check (4 clock-tree pins
of the top over 90 ps at SS in func, 2 in shift). Run top-r9 rebuilds the top
from its scan stage (``make top``, 8 threads) on the views of release 1.0's
lane, with commits fa404a7 and c22a2ad: changes in
``flow/cts_balance_wbl_top.tcl``, ``flow/groute_wbl_top.tcl`` and
``flow/wbl_top_layout.cfg``, files that only the top reads. It failed at
global route on setup and was not signed off; run top-r10 carries what it
taught.

Causes, read on release 1.0's routed databases and sign-off parasitics
----------------------------------------------------------------------

- **The late end of core_clk is the register files.** A flat timing session
  at SS (both final netlists, sign-off's SPEF for the top and each lane)
  grouped the core_clk sinks: the top's registers 522.2 to 577.6 ps, the
  lanes' 534.9 to 586.9 ps, the twelve register files 586.1 to 609.6 ps.
  ``cts.tcl`` gives each register file one buffer beside it, a BUFx8 twin of
  its leaf's buffer, for both clock pins (25 fF each): 50.5 fF, 78.4 ps of
  slew and 59.9 ps of delay, against 30.7 ps on the leaf's own BUFx8 to its
  flops.
- **The bare ptx_clk port net.** The ptx_clk pin stands on the south edge
  (275.9, 0.0 um) and its only load, ``clkbuf_0_ptx_clk``, at (282.7,
  114.5 um): 124.5 ps at its input at SS. The root muxes' ports get a buffer
  beside the pin in ``cts.tcl``; ptx_clk has no root mux at the top, so its
  port drove the wire alone.
- **Long nets that placement estimates misjudge.** The split step judged
  every clock net by its slew on placement estimates against 70 ps. On the
  nets of one to three loads the estimate fails for long nets: read on the
  final database, ``clkbuf_1_1_1_scan_clk/A`` (62.7 um from its driver) had
  31.5 ps on estimates and 93.1 ps on sign-off's parasitics at SS,
  ``clock_split_6/A`` (80.5 um) 52.2 and 111.1 ps, the scan_clk chains'
  repeaters (60 to 65 um apart, where the lanes' gaps allow cells) 30 to 37
  ps and up to 91.2 ps. Length alone does not tell the misses apart:
  ``clkbuf_1_1_1_core_clk/A``, on the same 62.7 um, read 62.2 ps.
- **A delay cell driving a long wire.** cfg_clk's last root delay cell
  (BUFx2) drove 71.6 um to the next cell: 90.9 ps at its output, 94.0 ps at
  the far end (88.1 ps on estimates).
- **The flat check's port reference.** Port budgets count from the mean
  clock arrival at the registers. Sign-off times the top with the lanes as
  views, so its mean is the top's own registers'; the flat check reads every
  register of the block, the lanes' included. Its reference register for
  core_clk stood about 16 ps later at FF, and for scan_clk about 25 ps. All
  nine flat func hold misses at FF are flit input paths
  (``rx_flit_ready`` to ``skid_head_reg``, ``skid_count``,
  ``rx_flit_valid_reg``; ``tx_flit_data`` to ``u_ingress``), and all 247
  flat shift hold misses at FF are PHY outputs (``ptx_data``,
  ``ptx_valid``), none of them in sign-off.

Fixes
-----

In ``cts_balance_wbl_top.tcl``, after the padding is taken out of core_clk's
port tree:

1. A clock port whose loads stand more than 20 um from its pin gets a
   BUFx12f beside the pin (ptx_clk only, 121.4 um).
2. Each register file clock pin gets a BUFx12f of its own (12 more buffers).
3. Nets of one to three loads behind the scan_clk and ptx_clk ports are
   split by length: a load more than 50 um from its driver gets a repeater
   half way. ``wbl_top_layout.cfg`` sets the scan_clk chains' spacing to
   45 um (70 before). Such nets of core_clk's and cfg_clk's port trees, whose
   insertion is near the limit, get a BUFx24 driver where they are longer
   than 50 um and read over 45 ps on estimates, and are split only over
   70 ps as before: a trial that split them by length put the lanes' and the
   top's registers 48 ps later on estimates, and one that split them where
   they also read over 45 ps, 12 to 18 ps later. Nets behind a mux or a clock
   gate keep release 1.0's rule (their split nets read 48.6 to 76.2 ps on
   sign-off's parasitics).
4. After the balances, a BUFx2 or BUFx4 that drives a clock net over 70 ps
   on estimates becomes a BUFx12f, and the split runs again.

In ``groute_wbl_top.tcl``, the session that repairs hold on global routes
sets the flit inputs' min input delay (core_clk) and the PHY outputs' min
output delay (scan_clk) 35 ps tighter, so that the repair meets either
reference. Sign-off and the checks read the SDC as written.

Trials of the split rule
------------------------

The balance step was run alone on release 1.0's scan database and then on
run top-r9's (4 threads, placement estimates at SS; ``5_1_cts_balance.log``
of each):

.. list-table::
   :header-rows: 1

   * - Rule for nets of one to three loads
     - lane registers, mean
     - top registers, mean
   * - release 1.0: estimate over 70 ps
     - 493.9 ps
     - 490.8 ps
   * - every net by length (over 45 um)
     - 542.4 ps
     - 544.6 ps
   * - core_clk's over 45 um and over 45 ps on estimates split
     - 512.3 ps
     - 503.0 ps
   * - the same nets given a BUFx24 driver (run top-r9)
     - 475.4 ps
     - 497.6 ps
   * - every long net of the port trees given a BUFx24 driver
     - 516.1 ps
     - 520.8 ps

A BUFx24's input pin loads the stage before it, so a stronger driver on
every long net made the trees slower. On the four nets whose far end read
over 45 ps (run top-r9) the balance ended with the lanes 22.2 ps before the
top's registers, within its 25 ps, and the top's registers 6.8 ps later
than in release 1.0. The last trial was stopped after its balance step.

Global route
------------

The tree's repair met setup (+1.9 ps) and hold (+5.0 ps, 2,677 hold cells
against 2,195 in release 1.0). On the global routes:

- **Overflow under lane 0.** The first route ended with 801 of overflow (at
  most 5 in a gcell), along the south edge under lane 0's receive pins, and
  the setup repair stopped there with GRT-0232, since ``groute.tcl`` starts
  the incremental routes without ``-allow_congestion``. 130 hold cells stood
  there (57 in release 1.0), all of them on ``rx_data`` inputs of lane 0.
  With scan_clk's chains at 45 um and its short nets split by length after
  ``cts_scan.tcl`` had balanced it, the top's registers met scan_clk 640.9
  to 704.5 ps at SS after the tree's repair, against 515.6 to 577.0 ps in
  release 1.0. Commit c22a2ad lets every global route of the top allow
  congestion, and the stage was run again.
- **Setup broken by the flit inputs' hold margin.** After the repairs,
  core_clk setup read -92.6 ps (TNS -2,407.7 ps) on the global routes, against
  -4.3 ps in release 1.0. The worst path runs from ``tx_flit_data[169]``
  through three HB4xp67 cells (138.4, 161.8 and 135.2 ps at SS) to
  ``u_ingress.beat_data[169]_reg``: the 35 ps of extra hold at FF took a delay
  cell that costs about three times as much at SS, in a window that the
  400 ps input budget leaves narrow. Hold read -1.0 ps.
- **Clocks.** core_clk reached the top's registers at 519.2 to 583.7 ps at
  SS, the register files at 564.1 to 581.9 ps (no longer the late end), and
  the lanes' core_clk pins at 306.0 to 327.6 ps.

The stage went on to detailed routing, kept only to read the clock nets'
slew and the flat clock tree on routed wires (below); the run is not signed
off.

Detailed route and the clock checks on its wires
------------------------------------------------

The detailed route ended with 0 violations after 14,601, 2,273, 1,345, then
42, 4, 4 and 0 (62.6 min at 8 threads, beside another run's tree stage), so
the overflow under lane 0 was resolved. The run was stopped at its ECO
stage. ``5_2_route.odb`` was then extracted with the kit's rules
(``rcx_patterns.rules``, with sign-off's via resistances), and our clock
slew and flat clock tree checks were run on that SPEF, the final lane of
release 1.0 and its sign-off parasitics. These are not sign-off figures:
the database is before the ECO and the extraction is our own.

.. list-table::
   :header-rows: 1

   * - Check
     - release 1.0 (sign-off parasitics)
     - run top-r9 before its ECO
   * - top clock pins over 90 ps, SS func
     - 4, worst 124.5 ps (``clkbuf_0_ptx_clk/A``)
     - 0, worst 78.7 ps (a skid_clk leaf buffer)
   * - top clock pins over 90 ps, SS shift
     - 2, worst 93.1 ps
     - 0, worst 78.7 ps
   * - core_clk through the hierarchy, SS
     - 522.2 to 609.6 ps (FAIL)
     - 517.8 to 587.6 ps, skew 69.7 ps (PASS)
   * - cfg_clk against core_clk, SS
     - 65.2 ps apart
     - 79.3 ps apart (PASS)
   * - ptx_clk, SS
     - 363.6 to 396.6 ps
     - 389.4 to 418.6 ps (PASS)
   * - flat setup, SS func
     - +4.0 ps
     - -134.9 ps, at ``u_ingress.beat_data[190]_reg`` (the flit inputs' hold cells)
   * - flat hold, FF func
     - -13.3 ps (flit inputs)
     - -5.9 ps at ``assembly_upper[187]_reg/SI``; no flit input under 0
   * - flat hold, FF shift
     - -23.9 ps (247 PHY outputs)
     - -3.3 ps at a register file's ``wdata_in[18]``, 7 endpoints; no PHY output under 0

The clock changes meet the specification's 595 ps and the 90 ps clock-path
slew at SS on routed wires; the PHY outputs' margin clears the flat shift
misses. The flit inputs' margin does not fit their setup window and is
taken out by commit bf79197. The remaining flat hold misses are of the size
that the ECO stage's hold swaps closed in release 1.0 (-3.4 ps on global
routes to +2.8 ps).

What follows
------------

Run top-r10 takes run top-r9's tree stage as it is (its key is unchanged)
and starts again at global route with commit bf79197. Its first route
ended with the same 801 of overflow; it was stopped in its setup repair,
before any figure of its own. A trial that kept
scan_clk as in release 1.0 (chains at 70 um, no split by length) was
stopped in its tree repair once the routed slew check above had passed with
the scan_clk changes.
