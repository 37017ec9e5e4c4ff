# Sweetgale-WBL

Sweetgale-WBL is the multi-wavelength bonding layer of an optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each
way: a 256-bit valid/ready flit stream toward the die-to-die adapter, and
eight 64-bit PHY lanes of 32 Gb/s, one per wavelength. Eight lane partitions
(`wbl_lane`, hardened once) stand in a row along the south edge, and the top
(`wbl_top`) at the east end holds the striper, the reassembler, twelve
`fakeregfile_128x64` macros, the reweighting controller and an AXI4-Lite
register port. The kit is ASAP7 and the core clock is 1.0625 GHz.

![Top placement](runs/wbl_top_place.png)

The design is described in `doc/`: the specification (`specification.rst`),
ports and registers (`interface.rst`), the floorplan and clocking plan
(`plan.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).

## Status

The design is **not signed off**. RTL freeze is declared at commit 2747629,
the last change to `rtl/`. Any later RTL change needs a reason from a report,
a review or a failing test. The die outlines that the floorplans give at the
planned utilizations are:

| Level | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| `wbl_lane` | 56.592 | 111.240 | 6,295.3 |
| `wbl_top` | 682.344 | 121.500 | 82,904.8 |

The lane is routed and streamed, with an ECO of flavour swaps, and its whole
`signoff run` (run lane-r5) says OPEN: 24 checks pass, and shift-mode hold and
the electrical checks stand open. The top has been placed and its clock trees
built and repaired on the routed lane's views (run top-r3). Its global route
reached no overflow with settings of its own, but the incremental route after
the repairs had not ended, so the top has no routed database and no whole
sign-off run yet. The figures
below come from commit dade377 (flow) with the runs named in
`runs/runs.rst`; the lane's sign-off figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7637 | bench `test=workload`, sign-off run lane-r5 |
| Transmit throughput | at least 3.76 words per cycle | 3.7630 | as above |
| Receive latency | at most 22 core cycles | 14.72 worst | as above |
| Bench | all runs pass | 12 of 12 at each level | sign-off bench check |
| Coverage | 90% of lines and branches | lane 99.8% / 99.4% (lane-r5), top 98.8% / 98.0% (local CI on commit e953751) | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 | lane 27 / 16 (lane-r5), top 27 / 18 | sign-off mutant check |
| Setup, lane, every corner | slack at least 0 | +17.6 ps at SS | sign-off run lane-r5 |
| Hold, lane, func | slack at least 0 | +2.7 ps at FF | sign-off run lane-r5 |
| Hold, lane, shift | slack at least 0 | -46.4 ps at SS (open) | sign-off run lane-r5 |
| Setup, top | slack at least 0 | -66.7 ps after the tree, -13.8 ps on global routes after repair (open) | run top-r3 |
| core_clk insertion and skew | at most 595 ps, 100 ps through the hierarchy | lane 233 / 21 ps; top flops 437 to 532 ps, lane pins 296 ps plus 233 ps inside | runs lane-r5, top-r3 |
| cfg_clk against core_clk | within 100 ps | 470 against 494 ps mean | run top-r3 |
| rx_clk insertion and skew | 350 ps, 80 ps in each lane | 239 / 16 ps inside the lane, lane pin at 44 ps | runs lane-r5, top-r3 |
| ptx_clk insertion and skew | 595 ps, 100 ps | lane pins 273 to 292 ps, 156 / 30 ps inside the lane | runs lane-r5, top-r3 |
| Static IR drop | 1% lane, 2% top | lane 0.54% on VDD, 0.32% on VSS; top not routed | sign-off run lane-r5 |
| DRC, LVS | clean | lane clean; top not routed | sign-off run lane-r5 |
| Router markers | 0 | lane 0 | run lane-r4 |
| Power | no target | lane 7.38 mW at SS on the workload | sign-off run lane-r5 |
| Gray pointer buses | skew under 150 ps, delay under 700 ps | 25.7 ps, 115.9 ps at SS (FF: 11.4 ps, 57.5 ps) on the routed lane with sign-off parasitics | `scripts/gray_bus.tcl`, run lane-r5 |
| SLVT share | at most 28% of cells | lane 11.0%, top 4.7% at placement | `scripts/cells.tcl` |
| Starting utilization | 58% lanes, 52% top | 57.8%, 52.0% | `scripts/cells.tcl` |
| Clock path slew (own check) | 90 ps at every corner | lane 108.2 ps at SS on the root mux inputs (open) | `scripts/clock_slew.tcl` |
| No unknown control output after reset (own check) | none | none in 200 samples, top synthesized with the lane's final netlist | `make check-reset-x`, run lane-r5 |

Closed: the specification and interface, the design review, the Murphi models
(`make model`, both pass), the RTL (frozen), the bench with its throughput and
latency goals, coverage at both levels (now in CI), the mutant bars at both
levels, the constraints for both levels and modes, the floorplans and pin
plans, and the lane's layout checks: DRC, LVS, IR drop, equivalence, crossings,
placement, routing, the grid, corners, clocks and setup.

Open: the lane's shift-mode hold misses, its 275 unbuffered ports and 5 pins
over the slew limit (a next pass of the lane from the floorplan); the top's
routing, its setup misses on the deskew FIFOs' clock-gate enables, and its
whole sign-off run; the own checks that need the routed top (Gray buses on the
final netlists, flat clock trees, cell mix, four-state reset, scan shift).
`signoff/pending` lists each open item with its figure and cause.

## Using the repository

Tools: Yosys (with read_slang), OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog, the `signoff` command installed on the machine, and rumur for
`make model`. The ASAP7 views are read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: configurations, benches, coverage and mutants at both levels, the lane flow through scan stitching, early sign-off at both levels, floorplan and reset checks, and the own checks' bad inputs |
| `make lane`, `make top-gds` | the flow of one level, stage by stage to the GDS, each stage rerun only when the content of its inputs changes |
| `make signoff` | both levels' sign-off runs and our own checks (Gray buses, clock trees, cell mix, clock slew, four-state reset, scan shift) |
| `make model` | the Murphi models of the reweighting protocol and the reassembler (outside CI) |

`build/` holds every result and may be a link to a cache folder.
