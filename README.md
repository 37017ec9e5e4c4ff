# Sweetgale-WBL

Sweetgale-WBL is the multi-wavelength bonding layer of an optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each
way: a 256-bit valid/ready flit stream toward the die-to-die adapter, and
eight 64-bit PHY lanes of 32 Gb/s, one per wavelength. Eight lane partitions
(`wbl_lane`, hardened once) stand in a row along the south edge, and the top
(`wbl_top`) at the east end holds the striper, the reassembler, twelve
`fakeregfile_128x64` macros, the reweighting controller and an AXI4-Lite
register port. The kit is ASAP7 and the core clock is 1.0625 GHz.

![Top, routed (run top-r5)](runs/wbl_top_routed.png)

![Top, placed on the new floorplan (run top-s2)](runs/wbl_top_place.png)

![Top, estimated congestion after global route (run top-s2)](runs/wbl_top_congestion.png)

The design is described in `doc/`: the specification (`specification.rst`),
ports and registers (`interface.rst`), the floorplan and clocking plan
(`plan.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).

## Status

The design is **not signed off**. RTL freeze is declared at commit 2747629.
One RTL change has followed it, for a failing test: the lane registers
(commit 59f930d) now drop a counter value still in flight when a new request
arrives, so a counter read after a timed-out read returns the counter that it
addresses. The bench phase that found it failed on the frozen RTL and passes
now.

The lane is closed in its own sign-off. Run lane-r7 rebuilt it from synthesis
with the flow of commit ab63c46 (port buffers, root muxes beside their clock
pins, a scan_clk tree, merged-mode constraints that keep the shift paths, and
views with scan_clk arcs). Its first whole `signoff run --record` failed only
on three pending rows with nothing left under them (port buffers and
shift-mode hold, now fixed), which were removed; the second whole run says
**SIGNOFF PASS wbl_lane** (28 checks pass, the record check within 2% of the
first run's figures). The lane's coverage is 99.8% of lines and 99.4% of
branches.

The top's last routed layout and whole sign-off run are still those of run
top-r5 (flow of commit 2c38c7d, on the lane of run lane-r6), so the top's
figures below come from that run. The top has a new floorplan since: the
north strip is back to 8 um and the twelve macros stand two to a column, so
the outline is 685.224 x 123.660 um (84,735 um2, within the 85,000 um2 goal;
run top-r5 was 94,171 um2). Run top-s1 placed it and built the new clock
trees, and its hold repair after the tree stopped in legalization, since the
flit pins' buffers had no rows under the south macros. Run top-s2, with the
macros off the core's edges, was taken to global route as a trial without
hold repair, to judge congestion and setup: its first global route has no
overflow (one gcell after the incremental route), and core_clk setup is
-5.8 ps on one endpoint after repair, with hold not repaired (see
`runs/closure.rst` and the pictures above). It is not routed. Figures:
`runs/signoff.csv`, `runs/runs.rst` and `runs/closure.rst`.

| Level | Width (um) | Height (um) | Area (um2) | Goal (um2) |
|---|---|---|---|---|
| `wbl_lane` (run lane-r7) | 57.240 | 112.320 | 6,429.2 | 6,500 |
| `wbl_top`, floorplan of runs top-s1 and top-s2 | 685.224 | 123.660 | 84,734.8 | 85,000 |
| `wbl_top`, run top-r5 (last routed) | 668.160 | 140.940 | 94,170.5 | 85,000 |

| Target | Specification | Measured | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7637 | bench `test=workload`, sign-off runs lane-r7, top-r5 |
| Transmit throughput | at least 3.76 words per cycle | 3.7630 | as above |
| Receive latency | at most 22 core cycles | 14.72 worst | as above |
| Bench | all runs pass | 18 of 18 items at the lane (run lane-r7), 12 of 12 runs at the top (run top-r5) | sign-off runs |
| Sign-off | SIGNOFF PASS | lane: PASS (run lane-r7, second whole run); top: FAIL (run top-r5) | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | lane 27 / 18 (run lane-r7), top 27 / 18 (run top-r5) | sign-off mutant check |
| Setup, lane, every corner | slack at least 0 | +7.9 ps at SS | sign-off run lane-r7 |
| Hold, lane, func and shift | slack at least 0 | +0.5 ps, every mode and corner | sign-off run lane-r7 |
| Port buffers, lane | every switching port | all (1,466 inserted) | sign-off run lane-r7 |
| Setup, top | slack at least 0 | -62.1 ps at SS on 1 of 20,306 endpoints, a flit input (open) | sign-off run top-r5 |
| Hold, top | slack at least 0 | func -17.6 ps at FF, 185 lane-to-top bus endpoints; shift -177.0 ps at SS, AXI inputs (open) | sign-off run top-r5 |
| core_clk insertion and skew | at most 595 ps, 100 ps through the hierarchy | top-r5: 444.1 to 560.4 ps, 116.3 ps (open); top-s2 after the tree: top registers 545.5 to 616.2 ps, lane registers about 583 ps | `scripts/clock_tree.tcl` (top-r5), tree step log (top-s2) |
| Static IR drop | 1% lane, 2% top | lane 0.34% on VDD, 0.36% on VSS (run lane-r7); top 1.99% on VDD, 1.91% on VSS (run top-r5) | sign-off runs |
| DRC, LVS | clean | lane clean (run lane-r7); top LVS 5 shorts, DRC 10 markers (run top-r5, open) | sign-off runs |
| Router markers | 0 | lane 0 (run lane-r7); top 148 after 5 iterations (run top-r5, open) | runs |
| Power | no target | lane 7.93 mW (run lane-r7); top with eight lanes 171.9 mW (run top-r5) | sign-off runs |
| SLVT share, utilization | at most 28%; 58% lanes, 52% top | as in runs lane-r6 and top-r5 (not measured again) | `scripts/cells.tcl` |
| Own checks on the final netlists | pass | run on lane-r6 and top-r5 (see `signoff/pending`); not run again on lane-r7 | `make signoff` |

Closed: the specification and interface, the design review (with a review
of the new east region), the Murphi models (`make model`, both pass), the
RTL, the bench with its throughput and latency goals, coverage, the mutant
bars, the constraints for both levels and modes, the floorplans and pin
plans, and the lane's sign-off. At the top, run top-r5 passed bench,
coverage, mutants, equivalence, RTL, gate-level simulation, structure,
crossings, placement, macros, the grid, IR drop, power, corners, parasitics,
SDC and exceptions.

Open, each with its figure and cause in `signoff/pending`:

- the top's layout on the new floorplan: routing, and with it the top's
  router markers, DRC, LVS, slack, slew, clock slew and port buffers, which
  stand at run top-r5's figures until a routed top replaces them;
- the top's hold repair after the tree, which found 4,721 endpoints (worst
  -205.3 ps) in run top-s1 and ran 75 minutes; most come from the top's own
  tree spread and from scan_clk, whose top registers spread 282 ps;
- the top's outline goal, met by the new floorplan but not by a routed
  layout yet;
- the own checks on the lane of run lane-r7 and on a new top;
- the top's five surviving mutants, analysed by reading the RTL against the
  specification (`runs/top_mutants.rst`, no simulation): four change nothing
  that the ports can show, and one (survivor 2) points at a lane register
  defect, where a counter read that reaches the lane in the very cycle in
  which the lane raises the previous read's request is answered with the
  previous read's counter. No bench phase for that case is written yet, so
  the defect is found by reasoning only and stays open, with the RTL
  unchanged.

## Using the repository

Tools: Yosys (with read_slang), OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog, the `signoff` command installed on the machine, and rumur for
`make model`. The ASAP7 views are read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: configurations, benches, coverage and mutants at both levels, the lane flow through scan stitching, early sign-off at both levels, floorplan and reset checks, and the own checks' bad inputs |
| `make lane`, `make top-gds` | the flow of one level, stage by stage to the GDS, each stage rerun only when the content of its inputs changes |
| `make signoff` | the flow of both levels, their sign-off runs and our own checks (Gray buses, clock trees with flat timing, cell mix, clock slew, four-state reset, scan shift) |
| `make lane-abstract-early`, then `make top-final LANE_VIEW_DIR=build/wbl_lane_early` | lane views from the lane's global route, so that the top can start while the lane routes (run top-r5); sign-off reads only the routed views |
| `make pictures` | copies the layout pictures that the flow leaves in each level's build folder into `runs/` |
| `make model` | the Murphi models of the reweighting protocol and the reassembler (outside CI) |
| `make handoff TOP_RUN=... LANE_RUN=...` | the integration views of both levels (GDS, LEF, Liberty, netlists, SPEF and each mode's SDC) in `build/handoff`, listed with their runs and checksums in `MANIFEST.txt`; `make signoff` builds them last |
| `make pin-orders TOP_RUN=... LANE_RUN=...` | each level's pins, checked against its pin plan and listed in `doc/pins` |
| `make gray-bus-report TOP_RUN=... LANE_RUN=...` | every Gray pointer bus of the eight lanes, timed flat in the block at SS and FF, in `runs/gray_bus_report.txt` |

`build/` holds every result and may be a link to a cache folder.
