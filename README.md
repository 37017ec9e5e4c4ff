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

The design is **not signed off**. The RTL and the bench are complete and pass
at both levels. The lane has been routed without router violations and streamed to GDS
(run lane-r4), with 13.6 ps of setup and 0.9 ps of hold still to recover.
The top has been placed and its clock trees built in a trial. No level has
its views from the routed lane or a whole `signoff run` yet, so every layout and sign-off check stands open in
`signoff/pending`. The figures below come from commit 0b73d06 and the
runs named in `runs/runs.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7637 | bench `test=workload` on RTL |
| Transmit throughput | at least 3.76 words per cycle | 3.7630 | bench `test=workload` on RTL |
| Receive latency | at most 22 core cycles | 14.72 worst, 13.25 mean | bench `test=workload` on RTL |
| Bench | all runs pass | 12 of 12 at each level | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | lane 99.8% / 98.8%, top 98.6% / 97.6% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | lane 27 / 16 (met), top 24 / 18 (open) | `signoff run --only mutants` |
| core_clk setup at SS, lane | slack at least 0 | -13.6 ps routed, OpenROAD extraction | run lane-r4 |
| core_clk setup at SS, top | slack at least 0 | -37.5 ps at placement, ideal clocks | run top-t1 |
| Hold, lane | slack at least 0 at SS and FF | -0.9 ps routed (rx_clk) | run lane-r4 |
| core_clk insertion and skew | at most 595 ps, 100 ps | lane 233 / 21 ps; top flops 465 to 537 ps, 72 ps | runs lane-r4, top-t1 |
| Flit output registers | about 400 ps insertion | at the top's mean, about 495 ps (open) | run top-t1 |
| cfg_clk against core_clk | within 100 ps | 477 against 495 ps | run top-t1 |
| rx_clk insertion and skew | 350 ps, 80 ps in each lane | 239 / 16 ps | run lane-r4 |
| ptx_clk insertion and skew | 595 ps, 100 ps | 232 to 385 ps at the lane pins, 153 ps (open) | run top-t1 |
| Gray pointer buses | skew under 150 ps, delay under 700 ps | 4.4 ps, 513.7 ps on the synthesized lane with ideal wires only | `scripts/gray_bus.tcl` |
| SLVT share | at most 28% of cells | lane 11.0%, top 4.7% at placement | `scripts/cells.tcl` |
| Starting utilization | 58% lanes, 52% top | 57.8%, 52.0% | `scripts/cells.tcl` |
| Lane size | 24,000 cells planned | 22,948 synthesized at `EB_DEPTH` 24 | run lane-24 |
| Static IR drop | 1% lane, 2% top | not measured yet | |
| Router markers, lane | 0 | 0 | run lane-r4 |
| DRC, LVS, antennas | clean | not run yet | |

Closed: the specification and interface, the design review, the Murphi models
(`make model`, both pass), the RTL, the bench with its throughput and latency
goals, coverage, the lane's mutant bars, the constraints for both levels and
modes (early sign-off passes sdc, constrained and exceptions), the floorplans
and pin plans, and the lane's clock trees against their targets.

Open: the lane's last setup and hold misses (an ECO), its views and a whole
sign-off run (IR drop, DRC and LVS among it), the top's routing with the routed lane's
views, the top's core_clk insertion at the flit outputs and the ptx_clk
spread across lanes, the top's mutant bar, and RTL freeze. `signoff/pending`
lists each open item with its figure.

## Using the repository

Tools: Yosys (with read_slang), OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog, the `signoff` command installed on the machine, and rumur for
`make model`. The ASAP7 views are read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: configurations, benches and mutants at both levels, the lane flow through global placement, early sign-off at both levels, floorplan and reset checks |
| `make lane`, `make top` | the flow of one level, stage by stage, each stage rerun only when its inputs change |
| `make signoff` | both levels' sign-off runs and our own checks (Gray buses, clock trees, cell mix, clock slew, four-state reset, scan shift) |
| `make model` | the Murphi models of the reweighting protocol and the reassembler (outside CI) |

`build/` holds every result and may be a link to a cache folder.
