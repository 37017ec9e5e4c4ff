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
now. The die outlines that the floorplans give at the planned utilizations
are:

| Level | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| `wbl_lane` | 57.240 | 112.320 | 6,429.2 |
| `wbl_top` | 668.160 | 140.940 | 94,170.5 |

The top is 19.4 um taller than in run top-r4, since its north strip is now
26 um so that the register-file columns leave wider gaps for routing (see
`doc/plan.rst`).

Both levels were rebuilt from synthesis in runs lane-r6 and top-r5, with the
flow and RTL of commit 2c38c7d. The lane is routed clean and streamed. Its
whole `signoff run` with `--record` (run lane-r6) says FAIL only because two
pending rows for slew had nothing left to hold; with those rows removed, its
electrical and slack checks say OPEN (shift-mode hold and port buffers). The
top is routed and streamed, with 148 router markers left after five detailed
route iterations (1,482 in run top-r4). Its whole `signoff run` with
`--record` (run top-r5) says FAIL: 21 checks pass, routing, DRC, LVS, slack,
electrical and levels stand open, and clocks, constrained and record failed
on three pending rows that had nothing left to hold (port skew, the shift
reset budget and the missing record), which are now removed. Figures:
`runs/signoff.csv` and `runs/runs.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7637 | bench `test=workload`, sign-off runs lane-r6, top-r5 |
| Transmit throughput | at least 3.76 words per cycle | 3.7630 | as above |
| Receive latency | at most 22 core cycles | 14.72 worst | as above |
| Bench | all runs pass | 12 of 12 at each level | sign-off runs lane-r6, top-r5 |
| Coverage | 90% of lines and branches | lane 99.8% / 99.4%, top 98.8% / 98.0% | sign-off runs lane-r6, top-r5 |
| Mutants | 26 of 30, 14 of 20 | lane 27 / 17 (run lane-r6; 27 / 18 with the bench of commit 73c269e), top 27 / 18 | sign-off mutant check |
| Setup, lane, every corner | slack at least 0 | +7.6 ps at SS | sign-off run lane-r6 |
| Hold, lane, func | slack at least 0 | met at every corner | sign-off run lane-r6 |
| Hold, lane, shift | slack at least 0 | -42.8 ps at SS, 9 endpoints (open) | sign-off run lane-r6 |
| Setup, top | slack at least 0 | -62.1 ps at SS on 1 of 20,306 endpoints, a flit input (open) | sign-off run top-r5 |
| Hold, top | slack at least 0 | func -17.6 ps at FF, 185 lane-to-top bus endpoints; shift -177.0 ps at SS, AXI inputs (open) | sign-off run top-r5 |
| core_clk insertion and skew | at most 595 ps, 100 ps through the hierarchy | 444.1 to 560.4 ps, 116.3 ps skew at SS (open) | `scripts/clock_tree.tcl`, runs lane-r6, top-r5 |
| cfg_clk against core_clk | within 100 ps | 515.3 against 508.0 ps mean, 7.3 ps apart | as above |
| rx_clk insertion and skew | 350 ps, 80 ps in each lane | 246.6 to 263.6 ps, 16.9 ps skew at SS | as above |
| ptx_clk insertion and skew | 595 ps, 100 ps | 365.2 to 401.7 ps, 36.6 ps skew at SS | as above |
| Flat timing (own check) | slack at least 0 | func setup -66.1 ps at SS, hold -22.5 ps at FF; shift hold -269.4 ps (scan_clk spread 430 ps) and setup -3,729.7 ps on the lanes' resets (open) | as above |
| Static IR drop | 1% lane, 2% top | lane 0.29% on VDD, 0.31% on VSS; top 1.99% on VDD, 1.91% on VSS | sign-off runs lane-r6, top-r5 |
| DRC, LVS | clean | lane clean; top LVS 5 shorts, DRC 10 markers in the sampled windows, all on lane edges (open) | as above |
| Router markers | 0 | lane 0; top 148 after 5 iterations (open) | runs lane-r6, top-r5 |
| Power | no target | lane 7.59 mW; top with eight lanes 171.9 mW, on the workload | sign-off runs lane-r6, top-r5 |
| Gray pointer buses | skew under 150 ps, delay under 700 ps | 13.0 ps, 100.7 ps at SS (FF: 7.3 ps, 50.6 ps), all 8 lanes in the top's final netlist | `scripts/gray_bus.tcl`, runs lane-r6, top-r5 |
| SLVT share | at most 28% of cells | lane 15.1%, top 11.2%, top with 8 lanes 14.4% | `scripts/cells.tcl`, runs lane-r6, top-r5 |
| Starting utilization | 58% lanes, 52% top | 58.0%, 52.0% | `scripts/cells.tcl`, runs lane-r6, top-r5 |
| Clock path slew (own check) | 90 ps at every corner | lane 107.4 ps at SS (138.4 ps in shift) on the root mux; top 195.0 ps at the lanes' core_clk pins, 900.9 ps at lane 0's scan_clk pin in shift (open) | `scripts/clock_slew.tcl`, runs lane-r6, top-r5 |
| Scan shift (own check) | every chain shifts a pattern | 28 chains (longest 2,456 flops), 96-bit pattern, on both final netlists | `make check-scan-shift`, runs lane-r6, top-r5 |
| No unknown control output after reset (own check) | none | none in 200 samples, both final netlists | `make check-reset-x`, runs lane-r6, top-r5 |

Closed: the specification and interface, the design review, the Murphi models
(`make model`, both pass), the RTL, the bench with its throughput and latency
goals, coverage at both levels (in CI), the mutant bars at both levels, the
constraints for both levels and modes, the floorplans and pin plans, the
lane's layout checks (DRC, LVS, IR drop, equivalence, crossings, placement,
routing, the grid, corners, clocks and setup), and at the top the checks that
passed in run top-r5: bench, coverage, mutants, equivalence, RTL, gate-level
simulation, structure, crossings, placement, macros, the grid, IR drop,
power, corners, parasitics, SDC, exceptions and goals. Own checks that pass:
scan shift (28 chains), four-state reset, Gray buses in all eight lanes, cell
mix and utilization, and the clock targets for cfg_clk, rx_clk and ptx_clk.

Open, each with its figure and cause in `signoff/pending`:

- the top's 148 router markers, 133 of them on three lanes' edges where top
  wires meet lane pins beside the abstract's obstruction, with the 5 LVS
  shorts and 10 DRC markers that they leave; the route should run more
  iterations, and the lane abstract needs room beside its edge pins;
- the top's setup (-62.1 ps, one flit input) and func hold (-17.6 ps at FF):
  the top was repaired to its global route on early lane views, whose
  clock-to-output at FF is 21.6 ps longer than the routed view's;
- shift-mode hold at both levels, which the flow's merged mode hides from
  repair, and the lane scan outputs unconstrained in the top's shift mode;
- slew (44 pins at SS at the top) and port buffers at both levels, clock
  slew at both levels (80 clock pins at TT at the top, and the lanes'
  core_clk and scan_clk pins), and core_clk skew through the hierarchy
  (116.3 ps);
- surviving mutants above the bars: at the lane, three that no reachable
  behaviour can catch (16 or more entries freed in one cycle, a receive
  buffer within two entries of full, 2^24 CRC errors) and two whose only
  effect the specification does not define (the aligner's lock after a lock
  loss); at the top, five (a counter select that may change while a request
  is raised, which no read can see, a striper close threshold bit, two
  status-synchronizer faults and an unreset synchronizer stage), which were
  not analysed in this pass.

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
| `make model` | the Murphi models of the reweighting protocol and the reassembler (outside CI) |

`build/` holds every result and may be a link to a cache folder.
