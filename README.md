# Sweetgale-WBL

Sweetgale-WBL is the multi-wavelength bonding layer of an optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each
way: a 256-bit valid/ready flit stream toward the die-to-die adapter, and
eight 64-bit PHY lanes of 32 Gb/s, one per wavelength. Eight lane partitions
(`wbl_lane`, hardened once) stand in a row along the south edge, and the top
(`wbl_top`) at the east end holds the striper, the reassembler, twelve
`fakeregfile_128x64` macros, the reweighting controller and an AXI4-Lite
register port. The kit is ASAP7 and the core clock is 1.0625 GHz.

![Top, routed (run top-r4)](runs/wbl_top_routed.png)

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
the electrical checks stand open. The top is routed and streamed on the routed
lane's views (run top-r4), but dirty: the detailed route was stopped after five
iterations with 1,482 markers, all in the band of the second register-file
column (x 560 to 620 um), and its timing misses setup by 101.6 ps. The top's
sign-off checks were run on that layout (run top-r4), apart from bench,
coverage and mutants, which were run on the same commit in a run of their own;
a whole `signoff run` of the top in one go has not been made yet. The figures
below come from commit 8b2fd7c (flow) with the runs named in `runs/runs.rst`; the lane's
sign-off figures are in `runs/signoff.csv`.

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
| Setup, top | slack at least 0 | -101.6 ps at SS, 150 of 20,306 endpoints (open) | sign-off checks of run top-r4 |
| Hold, top | slack at least 0 | func -28.4 ps at FF (flit inputs), shift -169.3 ps at SS (AXI inputs) (open) | sign-off checks of run top-r4 |
| core_clk insertion and skew | at most 595 ps, 100 ps through the hierarchy | 488.4 to 650.0 ps, 161.6 ps skew through the hierarchy at SS (open) | `scripts/clock_tree.tcl`, runs lane-r5, top-r4 |
| cfg_clk against core_clk | within 100 ps | 517.7 against 574.8 ps mean, 57.1 ps apart | `scripts/clock_tree.tcl`, run top-r4 |
| rx_clk insertion and skew | 350 ps, 80 ps in each lane | 245.4 to 265.2 ps, 19.8 ps skew through the hierarchy at SS | `scripts/clock_tree.tcl`, runs lane-r5, top-r4 |
| ptx_clk insertion and skew | 595 ps, 100 ps | 328.3 to 389.3 ps, 60.9 ps skew through the hierarchy at SS | `scripts/clock_tree.tcl`, runs lane-r5, top-r4 |
| Static IR drop | 1% lane, 2% top | lane 0.54% on VDD, 0.32% on VSS; top 1.99% on VDD, 2.00% on VSS | sign-off run lane-r5, sign-off checks of run top-r4 |
| DRC, LVS | clean | lane clean; top LVS 73 shorts (open), DRC 119 markers in the sampled windows (open) | sign-off run lane-r5, sign-off checks of run top-r4 |
| Router markers | 0 | lane 0; top 1,482 after 5 iterations (open) | runs lane-r4, top-r4 |
| Power | no target | lane 7.38 mW; top with eight lanes 171.6 mW, on the workload | sign-off run lane-r5, sign-off checks of run top-r4 |
| Gray pointer buses | skew under 150 ps, delay under 700 ps | 25.7 ps, 115.9 ps at SS (FF: 4.0 ps, 49.9 ps) on the routed lane with sign-off parasitics, all 8 lanes in the top's final netlist | `scripts/gray_bus.tcl`, runs lane-r5, top-r4 |
| SLVT share | at most 28% of cells | lane 12.7%, top 11.3%, top with 8 lanes 12.5% on the final databases | `scripts/cells.tcl`, runs lane-r5, top-r4 |
| Starting utilization | 58% lanes, 52% top | 57.8%, 52.0% | `scripts/cells.tcl` |
| Clock path slew (own check) | 90 ps at every corner | lane 108.2 ps at SS on the root mux inputs, top 166.5 ps at SS at the lanes' core_clk pins (open) | `scripts/clock_slew.tcl`, runs lane-r5, top-r4 |
| Scan shift (own check) | every chain shifts a pattern | 28 chains, 96-bit pattern, on both final netlists | `make check-scan-shift`, runs lane-r5, top-r4 |
| No unknown control output after reset (own check) | none | none in 200 samples, both final netlists | `make check-reset-x`, runs lane-r5, top-r4 |

Closed: the specification and interface, the design review, the Murphi models
(`make model`, both pass), the RTL (frozen), the bench with its throughput and
latency goals, coverage at both levels (in CI), the mutant bars at both
levels, the constraints for both levels and modes, the floorplans and pin
plans, the lane's layout checks (DRC, LVS, IR drop, equivalence, crossings,
placement, routing, the grid, corners, clocks and setup), and at the top the
checks that passed on run top-r4's layout: equivalence, gate-level
simulation, crossings, placement, macros, the grid, IR drop (at the 2% limit),
power, corners, parasitics and SDC. Own checks that pass: scan shift at both
levels, four-state reset, Gray buses in all eight lanes, cell mix.

Open: the top's routing in the band of the second register-file column
(1,482 router markers, 119 DRC markers, 73 LVS shorts), which needs a new
floorplan for that column; the top's setup (-101.6 ps) and hold misses; slew
and port buffers at both levels; the lane's shift-mode hold; clock slew at
both levels; the flat clock-tree check (core_clk skew 161.6 ps through the
hierarchy, and flat timing not yet analysed); a whole top `signoff run` with
`--record`. A lane defect also stands open: after a counter read times out
with the lane's rx_clk stopped, the next counter read of another register
returns the old register's value, against the rule in the specification's
register file section. It was found by a scratch simulation; the fix needs an
RTL change after freeze and a lane rerun, and the bench does not test it yet.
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
