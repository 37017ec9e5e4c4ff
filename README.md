# Sweetgale-WBL

Sweetgale-WBL is the multi-wavelength bonding layer of an optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each
way: a 256-bit valid/ready flit stream toward the die-to-die adapter, and
eight 64-bit PHY lanes of 32 Gb/s, one per wavelength. Eight lane partitions
(`wbl_lane`, hardened once) stand in a row along the south edge, and the top
(`wbl_top`) at the east end holds the striper, the reassembler, twelve
`fakeregfile_128x64` macros, the reweighting controller and an AXI4-Lite
register port. The kit is ASAP7 and the core clock is 1.0625 GHz.

![Top, routed (run top-r7)](runs/wbl_top_routed_small.png)

The design is described in `doc/`: the specification (`specification.rst`),
ports and registers (`interface.rst`), the floorplan and clocking plan
(`plan.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).

## Status

Both levels are **signed off**: run lane-r11 says SIGNOFF PASS wbl_lane (27
checks pass), and run top-r7, on the lane of run lane-r11, says SIGNOFF PASS
wbl_top (29 checks pass; `runs/top_r7.rst`). Two of our own checks still
fail at the top (the flat clock tree and clock slew, below), and release 1.0
is running.

RTL freeze is declared at commit 2747629. Two RTL changes have followed it,
each for a failing bench phase in the lane registers. The first (commit
59f930d) drops a counter value still in flight when a new request arrives.
The second (commit fe04f3a) holds the snapshot request back for one cycle
when a new request arrives in the cycle in which it would rise, since a
counter read arriving then was answered with the previous read's counter.

Run top-r7 rebuilt the top from its floorplan (flow of commit 90e500c) with
fixes for every sign-off miss of run top-r6: taps in the rows that the
register files' halos cut, a buffer on every input port, a clock buffer of
its own beside each register file, repeaters on the long scan_clk leaves,
and the core grid's M6 straps kept 1 um from the lane edges. Run lane-r11 is
the routed lane of run lane-r10 (the top's outline) with the ECO's new hold
step (commit 8f974a4): seven HB1xp67 delay cells and 14 rerouted nets. The
records are `runs/top_r7.rst`, `runs/runs.rst` and `runs/signoff.csv`.

The figures below come from the whole sign-off runs of lane-r11 and of top-r7
on the lane of lane-r11 (the top's third, at commit eb22455, which changed
no flow or design file since 8f974a4).
Release 1.0, a `make signoff` from a clean checkout of commit eb22455, is
running; its figures are not in this file yet.

| Level | Width (um) | Height (um) | Area (um2) | Goal (um2) | Placed cells |
|---|---|---|---|---|---|
| `wbl_lane` (run lane-r11) | 57.240 | 112.320 | 6,429.2 | 6,500 | 28,333 |
| `wbl_top` (run top-r7), lanes aside | 685.224 | 123.660 | 84,734.8 | 85,000 | 44,005 |
| Block, eight lanes and the top | | | | | 270,669 (plan about 209,000) |

Placed cells are standard cells other than taps and fill, counted by
`scripts/placed_cells.tcl` on the final databases. The block has about 30%
more than planned, mostly buffers and hold cells (12,087 buffers and
inverters at the top, 8,225 in each lane).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7637 | bench `test=workload`, sign-off runs lane-r11 and top-r7 |
| Transmit throughput | at least 3.76 words per cycle | 3.7630 | as above |
| Receive latency | at most 22 core cycles | 21.25 worst at full skew, counted from the first capture of the latest word (14.72 in the workload) | bench `test=skew`, as above |
| Bench | all runs pass | lane 18 of 18, top 26 of 26; coverage 99.8% of lines and 99.4% of branches (lane) | sign-off runs lane-r11 and top-r7 |
| Sign-off | SIGNOFF PASS | lane PASS (run lane-r11); top PASS (run top-r7 on the lane of lane-r11) | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | lane 27 / 18, top 27 / 18 | sign-off runs lane-r11 and top-r7 |
| Setup, every mode and corner | slack at least 0 | lane +6.2 ps at SS; top +6.0 ps at SS | sign-off runs |
| Hold, func and shift | slack at least 0 | lane +4.5 ps at FF in shift; top +1.8 ps at FF | sign-off runs |
| Router markers | 0 | lane 0, top 0 | runs lane-r11 and top-r7 |
| Static IR drop | 1% lane, 2% top | lane 0.27% on VDD and on VSS; top 1.72% on VDD, 1.69% on VSS | sign-off runs |
| DRC, LVS | clean | clean at both levels | sign-off runs |
| Clock-pin slew at TT | at most 60 ps | lane 24.3 ps; top 38.1 ps | sign-off runs |
| Power | no target | lane 7.73 mW; top with eight lanes 171.8 mW at SS on the workload, each lane at its own run's 7.73 mW | sign-off runs |
| SLVT share, utilization | at most 28%; 58% lanes, 52% top | SLVT 12.9% lane, 11.0% top, 12.6% of the block; utilization 57.6% lane and 51.9% of the top's east region at the floorplan (runs lane-r11, top-r7) | `make check-cells` (`scripts/cells.tcl`) |
| Own checks on the final netlists | pass | cells pass; Gray buses pass (worst 13.8 ps of skew and 245.3 ps of delay at SS, `runs/gray_bus_report.txt`); lane clock slew passes (worst 47.7 ps in shift at FF); top clock slew fails (70 tree pins over 90 ps at SS, worst 131.7 ps); flat clock tree check fails (see below); reset and scan shift simulations not run on these netlists | `make signoff` |

Closed: the specification and interface, the design review, the Murphi
models (`make model`, both pass), the RTL with its two fixes, the bench with
its throughput and latency goals, coverage, the mutant bars, the constraints
for both levels and modes, the floorplans and pin plans, the lane's sign-off at the top's outline (run lane-r11),
the top's sign-off (run top-r7 on the lane of run lane-r11) and the
hand-off scripts (`make handoff`, `make pin-orders`,
`make gray-bus-report`).

Open, each with its figure and cause in `signoff/pending` where it has one:

- release 1.0, a `make signoff` from a clean checkout, with its hand-off
  folder and the Gray bus report of that run;
- our flat clock tree check on runs top-r7 and lane-r11: core_clk through
  the hierarchy spans 540.8 to 626.5 ps at SS against the 595 ps limit (the
  lanes' registers are the late end), flat setup reads -34.1 ps at SS on the
  flit input `tx_flit_data[150]` and flat hold -41.4 ps in shift at FF on
  `ptx_data[147]`, both against port budgets that the check counts from
  another reference register than sign-off;
- our clock slew check at the top: 70 pins of the tree over 90 ps at SS in
  func, worst 131.7 ps at a leaf buffer's input in the reassembler's gated
  `beat_clk` tree, whose leaf-level nets run about 100 um;
- the four-state reset and scan shift simulations, not run on these
  netlists;
- thin hold margins at the top (+1.8 ps at FF in the reassembler, +3.4 ps
  at TT in the striper's scan path), which any change of the lane's views
  can move;
- the top's mutant survivors 7, 20, 102 and 103, analysed in
  `runs/top_mutants.rst`.

## Using the repository

Tools: Yosys (with read_slang), OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog, the `signoff` command installed on the machine, and rumur for
`make model`. The ASAP7 views are read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: configurations, benches, coverage and mutants at both levels, the lane flow through scan stitching, early sign-off at both levels, floorplan and reset checks, and the own checks' bad inputs |
| `make lane`, `make top-gds` | the flow of one level, stage by stage to the GDS, each stage rerun only when the content of its inputs changes |
| `make signoff TOP_RUN=... LANE_RUN=...` | the flow of both levels, their sign-off runs (with `--record`), our own checks (Gray buses, clock trees with flat timing, cell mix, clock slew, four-state reset, scan shift), the hand-off views, whose manifest names the two runs, the Gray bus report and the pin orders. Steps run side by side where their inputs allow (the lane's sign-off beside the top's flow); each step's exit status is kept in `build/steps`, and the target fails if any step failed |
| `make lane-abstract-early`, then `make top-final LANE_VIEW_DIR=build/wbl_lane_early` | lane views from the lane's global route, so that the top can start while the lane routes (run top-r5); sign-off reads only the routed views |
| `make pictures` | copies the layout pictures that the flow leaves in each level's build folder into `runs/` |
| `make model` | the Murphi models of the reweighting protocol and the reassembler (outside CI) |
| `make handoff TOP_RUN=... LANE_RUN=...` | the integration views of both levels (GDS, LEF, Liberty, netlists, SPEF and each mode's SDC) in `build/handoff`, listed with their runs and checksums in `MANIFEST.txt`; `make signoff` builds them too |
| `make pin-orders TOP_RUN=... LANE_RUN=...` | each level's pins, checked against its pin plan and listed in `doc/pins` |
| `make gray-bus-report TOP_RUN=... LANE_RUN=...` | every Gray pointer bus of the eight lanes, timed flat in the block at SS and FF, in `runs/gray_bus_report.txt` |

`build/` holds every result and may be a link to a cache folder.
