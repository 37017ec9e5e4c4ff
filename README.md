# Sweetgale-WBL

Sweetgale-WBL is the multi-wavelength bonding layer of an optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each
way: a 256-bit valid/ready flit stream toward the die-to-die adapter, and
eight 64-bit PHY lanes of 32 Gb/s, one per wavelength. Eight lane partitions
(`wbl_lane`, hardened once) stand in a row along the south edge, and the top
(`wbl_top`) at the east end holds the striper, the reassembler, twelve
`fakeregfile_128x64` macros, the reweighting controller and an AXI4-Lite
register port. The kit is ASAP7 and the core clock is 1.0625 GHz.

![Top, routed (run top-r6)](runs/wbl_top_routed.png)

![Top, placed on the new floorplan (run top-s2)](runs/wbl_top_place.png)

![Top, estimated congestion after global route (run top-s2)](runs/wbl_top_congestion.png)

The design is described in `doc/`: the specification (`specification.rst`),
ports and registers (`interface.rst`), the floorplan and clocking plan
(`plan.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).

## Status

The design is **not signed off**. RTL freeze is declared at commit 2747629.
Two RTL changes have followed it, each for a failing bench phase in the lane
registers. The first (commit 59f930d) drops a counter value still in flight
when a new request arrives. The second (commit fe04f3a) holds the snapshot
request back for one cycle when a new request arrives in the cycle in which
it would rise, since a counter read arriving then was answered with the
previous read's counter (3 of 49 reads in the phase, which now runs in
`test=axi` and passes).

The lane with the second fix signed off: run lane-r9 says **SIGNOFF PASS
wbl_lane** (27 checks pass, setup +5.8 ps, hold +5.0 ps, one slew miss of
the first whole run mended by the ECO's new slew swap). Its outline came out
two rows shorter than the top's floorplan expects (57.240 x 111.780 um),
because the lane's outline was still derived from its cell area. The outline
is now fixed at 57.240 x 112.320 um. Run lane-r10 rebuilt the lane with it
(LEF byte for byte that of run lane-r7), and its whole sign-off run misses
only hold in shift at FF, by 0.17 ps on one of 9,636 endpoints, on a path
whose cells are all of the slowest flavour already.

The top was routed on its new floorplan in run top-r6 (685.224 x 123.660 um,
84,735 um2, within the 85,000 um2 goal), on the lane views of run lane-r9
from the global route on. Its tree repair now uses HB delay cells for hold
(1,861 cells where 8,698 BUFx2 did not fit beside the flit pins). A sign-off
run of the layout checks on run top-r6 with the lane of run lane-r10 (not a
whole run: bench, coverage, mutants, gate-level simulation, DRC and the
record were left out) shows setup met in every mode and corner, hold met
except 5 PHY outputs in shift at FF (-9.9 ps), IR drop 1.69%, and power and
macros passing. It fails on the detailed router's 131 markers at three lane
edges, where the core grid's M6 straps ended 0.1 um from the lanes'
chain-bus pins (the grid now keeps them 1 um away, which only a new top run
will show), on tap cells missing in east-region rows beside the macros, on
the scan gates of two root muxes that share one long scan_clk net (423 ps of
slew), on 424 inputs that reach a lane pin with no port buffer at the top,
and on clock-pin slew at TT (88 pins over 60 ps, worst 121.2 ps at the
striper's registers). Records: `runs/top_r6.rst`, `runs/closure.rst`,
`runs/runs.rst` and `runs/signoff.csv`.

The figures below come from runs lane-r9 (RTL of commit fe04f3a, flow of
commit 192ab37, its ECO rerun with commit 63b4884), lane-r10 (commit
31b3ef3) and top-r6 (stages from commit 4590fde to commit 63b4884, as
`runs/top_r6.rst` sets out).

| Level | Width (um) | Height (um) | Area (um2) | Goal (um2) |
|---|---|---|---|---|
| `wbl_lane` (runs lane-r7 and lane-r10, fixed outline) | 57.240 | 112.320 | 6,429.2 | 6,500 |
| `wbl_lane` (run lane-r9, outline from cell area) | 57.240 | 111.780 | 6,398.3 | 6,500 |
| `wbl_top` (run top-r6, routed) | 685.224 | 123.660 | 84,734.8 | 85,000 |
| `wbl_top` (run top-r5, last signed-off run) | 668.160 | 140.940 | 94,170.5 | 85,000 |

| Target | Specification | Measured | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7637 | bench `test=workload`, sign-off run lane-r9 |
| Transmit throughput | at least 3.76 words per cycle | 3.7630 | as above |
| Receive latency | at most 22 core cycles | 21.25 worst at full skew, counted from the first capture of the latest word (14.72 in the workload) | bench `test=skew`, sign-off run lane-r9 |
| Bench | all runs pass | 18 of 18 items (run lane-r9), coverage 99.8% of lines and 99.4% of branches; 26 of 26 at the top on the current RTL (`--only bench`, not a whole run) | sign-off runs |
| Sign-off | SIGNOFF PASS | lane: PASS (run lane-r9, outline not the top's), FAIL by 0.17 ps of hold (run lane-r10, the top's outline); top: FAIL (run top-r5 whole; run top-r6 layout checks only) | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | lane 27 / 18 (run lane-r9), top 27 / 18 with the phase for survivor 12 (CI, commit 180c1e2) | sign-off mutant check |
| Setup, lane, every corner | slack at least 0 | +5.8 ps at SS | sign-off run lane-r9 |
| Hold, lane, func and shift | slack at least 0 | +5.0 ps, every mode and corner | sign-off run lane-r9 |
| Setup and hold, top | slack at least 0 | setup met in every mode and corner; hold met except 5 PHY outputs in shift at FF (-9.9 ps) | sign-off layout checks of run top-r6 with lane-r10 |
| Router markers | 0 | lane 0 (runs lane-r9, lane-r10); top 131 after 20 iterations, all at three lane edges (run top-r6, open) | runs |
| Static IR drop | 1% lane, 2% top | lane 0.29% on VDD, 0.31% on VSS (run lane-r9); top 1.69% on VDD and on VSS (run top-r6) | sign-off runs |
| DRC, LVS | clean | lane clean (runs lane-r9, lane-r10); top LVS 2 shorts and 30 untapped n-wells, DRC not run (run top-r6) | sign-off runs |
| Power | no target | lane 7.85 mW (run lane-r9); top with eight lanes 110.3 mW (run top-r6) | sign-off runs |
| SLVT share, utilization | at most 28%; 58% lanes, 52% top | lane 57.6% at floorplan (run lane-r10); others as in runs lane-r6 and top-r5 | `scripts/cells.tcl`, floorplan log |
| Own checks on the final netlists | pass | lane clock slew passes on lane-r9 (worst 87.7 ps); the rest not run on lane-r9 or top-r6 (see `signoff/pending`) | `make signoff`, `scripts/clock_slew.tcl` |

Closed: the specification and interface, the design review (with a review
of the new east region), the Murphi models (`make model`, both pass), the
RTL with its two fixes, the bench with its throughput and latency goals,
coverage, the mutant bars, the constraints for both levels and modes, the
floorplans and pin plans, the lane's sign-off on the current RTL (run
lane-r9), and the hand-off scripts (`make handoff`, `make pin-orders`,
`make gray-bus-report`), which were tried on runs top-r5 and lane-r7.

Open, each with its figure and cause in `signoff/pending`:

- the lane at the fixed outline: 0.17 ps of hold in shift at FF (run
  lane-r10), which needs a hold cell on the routed database;
- the top on the current grid: routing (131 markers in run top-r6 at the
  lane edges, fixed in the grid for the next run), tap cells in the east
  region's rows beside the macros, a driver beside each root mux's scan
  gate, port buffers on the inputs that reach only lane pins, then its whole
  sign-off, own checks, the hand-off views and the release;
- the top's flit input paths, which need about 100 ps of hold delay because
  the ingress registers sit late in the tree and the port budget counts from
  the register nearest the mean arrival; they carry HB cells and reached
  setup -70.3 ps on global routes in run top-r6;
- the scan_clk root balance between the top's core_clk and cfg_clk trees
  (commit 192ab37), tried on a copy of run top-r6's tree only;
- the top's clock-slew own check; the lane's passes on run lane-r9 with the
  root buffer beside each clock pin (worst 87.7 ps against 90 ps, at SS in
  shift);
- the top's mutant survivors 7, 20, 102 and 103, analysed in
  `runs/top_mutants.rst`; survivor 2 changes only a discarded snapshot since
  the fix, and survivor 12 is caught by a new phase.

## Using the repository

Tools: Yosys (with read_slang), OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog, the `signoff` command installed on the machine, and rumur for
`make model`. The ASAP7 views are read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: configurations, benches, coverage and mutants at both levels, the lane flow through scan stitching, early sign-off at both levels, floorplan and reset checks, and the own checks' bad inputs |
| `make lane`, `make top-gds` | the flow of one level, stage by stage to the GDS, each stage rerun only when the content of its inputs changes |
| `make signoff TOP_RUN=... LANE_RUN=...` | the flow of both levels, their sign-off runs, our own checks (Gray buses, clock trees with flat timing, cell mix, clock slew, four-state reset, scan shift) and the hand-off views, whose manifest names the two runs |
| `make lane-abstract-early`, then `make top-final LANE_VIEW_DIR=build/wbl_lane_early` | lane views from the lane's global route, so that the top can start while the lane routes (run top-r5); sign-off reads only the routed views |
| `make pictures` | copies the layout pictures that the flow leaves in each level's build folder into `runs/` |
| `make model` | the Murphi models of the reweighting protocol and the reassembler (outside CI) |
| `make handoff TOP_RUN=... LANE_RUN=...` | the integration views of both levels (GDS, LEF, Liberty, netlists, SPEF and each mode's SDC) in `build/handoff`, listed with their runs and checksums in `MANIFEST.txt`; `make signoff` builds them last |
| `make pin-orders TOP_RUN=... LANE_RUN=...` | each level's pins, checked against its pin plan and listed in `doc/pins` |
| `make gray-bus-report TOP_RUN=... LANE_RUN=...` | every Gray pointer bus of the eight lanes, timed flat in the block at SS and FF, in `runs/gray_bus_report.txt` |

`build/` holds every result and may be a link to a cache folder.
