# Sweetgale-WBL

Sweetgale-WBL is the multi-wavelength bonding layer of an optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each
way: a 256-bit valid/ready flit stream toward the die-to-die adapter, and
eight 64-bit PHY lanes of 32 Gb/s, one per wavelength. Eight lane partitions
(`wbl_lane`, hardened once) stand in a row along the south edge, and the top
(`wbl_top`) at the east end holds the striper, the reassembler, twelve
`fakeregfile_128x64` macros, the reweighting controller and an AXI4-Lite
register port. The kit is ASAP7 and the core clock is 1.0625 GHz.

![Top, routed (release 1.0)](runs/wbl_top_routed_small.png)

The design is described in `doc/`: the specification (`specification.rst`),
ports and registers (`interface.rst`), the floorplan and clocking plan
(`plan.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).

## Status

Release 1.0 is one `make signoff` from a clean checkout of commit d467e5f
(`runs/release_1_0.rst`). It built both levels from the RTL in 6 h 6 min and
says **SIGNOFF PASS wbl_lane** (27 checks pass) and **SIGNOFF PASS wbl_top** (29 checks pass).
Of our own checks, the cell mix, the Gray buses, the four-state reset and scan shift simulations and the lane's clock slew pass; the flat clock tree check and the top's clock slew check still fail, on fewer and smaller misses than on run top-r7 (below). The hand-off folder, the pin orders (`doc/pins`) and the
Gray bus report (`runs/gray_bus_report.txt`) come from the same run.
`make signoff` therefore ends with SIGNOFF TARGET FAILED: every step passed
except `check-clock-tree` and `check-clock-slew`.

RTL freeze is declared at commit 2747629. Two RTL changes have followed it,
each for a failing bench phase in the lane registers. The first (commit
59f930d) drops a counter value still in flight when a new request arrives.
The second (commit fe04f3a) holds the snapshot request back for one cycle
when a new request arrives in the cycle in which it would rise, since a
counter read arriving then was answered with the previous read's counter.

The release's top carries the clock change of commit eed504f (run top-r8,
`runs/top_r8.rst`): the tree builder's delay buffers are taken out of
core_clk's port tree, the lanes are balanced against the top's registers
again, and clock nets whose far end sees over 70 ps at SS are split. The
lane's flow runs at 12 threads since commit d467e5f, so its layout differs
from run lane-r11's in detail. Every figure in the tables below is from
release 1.0 (commit d467e5f).

Since then the top's clock tree stage, global route and ECO have changed
(commits fa404a7, c22a2ad, bf79197, d7ab886, ffef9bf, aef453b and 8cc5e39;
`runs/top_r9.rst`, `runs/top_r11.rst` and `runs/top_r14.rst`): a buffer
beside the ptx_clk pin, a clock buffer for each register file pin, scan_clk
chains at 45 um, short scan_clk and ptx_clk nets split by length, BUFx24
drivers on long core_clk nets, upsized delay cells on long clock nets,
congestion allowed in every global route of the top, a 35 ps hold margin on
the PHY outputs in shift, and in the ECO delay cells that hold the flit
inputs against the lanes' core_clk arrival and the receive inputs against
their scan_clk arrival (by swapping each receive port buffer for a delay
cell), and paths launched in a lane 8 ps above the hold margin. They have not
been through a release. Run top-r15 (global and detailed route at commit
21b5686, ECO and final at 8cc5e39, on the lane of release 1.0) says
**SIGNOFF PASS wbl_top** (30 checks pass) with setup +5.7 ps at SS and hold
+5.0 ps at FF, and our flat clock tree check passes on its parasitics in
every mode and corner (flat hold +5.0 ps in func and +2.9 ps in shift at FF;
core_clk 517.9 to 584.0 ps at SS). Run top-r14, one rule short of it,
passed every one of our own checks (flat hold +0.02 ps in shift at FF). Its
routed top is in `runs/top_r14_routed.png`.

Release 1.1 has been started from a clean checkout and has not ended
(`runs/release_1_1.rst`). Its first attempt found two faults that runs on
release 1.0's lane had not shown, since the lane's layout varies from one
build to the next (its placer mirrored one instance fewer): the lane failed
sign-off's slew limit at FF on one net (325.3 ps against 320 ps), which the
ECO now splits (commit f76aa19), and the top's ECO ended its setup swaps at
-4.7 ps, which more rounds now close (commit 17b8970). In its second
attempt (commit f76aa19) the lane says SIGNOFF PASS, without the lock
compared, and the top's delay cell step ended one round at -2.52 ps of hold;
it now runs up to three rounds (commit ffe87d1), and a second round by hand
on that database closed hold at +5.01 ps with setup +1.71 ps. The release
resumes at that commit with its build kept.

| Level | Width (um) | Height (um) | Area (um2) | Goal (um2) | Placed cells |
|---|---|---|---|---|---|
| `wbl_lane` | 57.240 | 112.320 | 6,429.2 | 6,500 | 28,347 |
| `wbl_top`, lanes aside | 685.224 | 123.660 | 84,734.8 | 85,000 | 44,008 |
| Block, eight lanes and the top | | | | | 270,784 (plan about 209,000) |

Placed cells are standard cells other than taps and fill, counted by
`scripts/placed_cells.tcl` on the final databases of release 1.0. The block
has about 30% more than planned, mostly buffers and hold cells (13,950
buffers and inverters at the top, 9,392 in each lane, clock buffers
included).

| Target | Specification | Measured in release 1.0 | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7637 | bench `test=workload`, both sign-off runs |
| Transmit throughput | at least 3.76 words per cycle | 3.7630 | as above |
| Receive latency | at most 22 core cycles | 21.25 worst at full skew, counted from the first capture of the latest word (14.72 in the workload) | bench `test=skew`, as above |
| Bench | all runs pass | lane 18 of 18, top 26 of 26; coverage 99.8% of lines and 99.4% of branches (lane) | sign-off runs |
| Sign-off | SIGNOFF PASS | lane PASS; top PASS | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | lane 27 / 18, top 27 / 18 | sign-off runs |
| Setup, every mode and corner | slack at least 0 | lane +10.0 ps at SS; top +4.0 ps at SS | sign-off runs |
| Hold, func and shift | slack at least 0 | lane +5.0 ps at FF; top +0.8 ps at FF in shift | sign-off runs |
| Router markers | 0 | lane 0, top 0 | sign-off runs |
| Static IR drop | 1% lane, 2% top | lane 0.27% on VDD and 0.26% on VSS; top 1.72% on VDD, 1.69% on VSS | sign-off runs |
| DRC, LVS | clean | clean at both levels | sign-off runs |
| Clock-pin slew at TT | at most 60 ps | lane 27.6 ps; top 37.9 ps | sign-off runs |
| Power | no target | lane 7.74 mW; top with eight lanes 171.6 mW at SS on the workload | sign-off runs |
| SLVT share, utilization | at most 28%; 58% lanes, 52% top | SLVT 12.9% lane, 11.1% top, 12.6% of the block; utilization 57.6% lane and 51.9% of the top's east region at the floorplan | `make check-cells` |
| Own checks on the final netlists | pass | cells pass; Gray buses pass (worst 11.7 ps of skew and 243.2 ps of delay at SS, `runs/gray_bus_report.txt`); reset in four states passes (200 samples, none unknown); scan shift passes (28 chains, a 96-bit pattern); lane clock slew passes (worst 86.0 ps in shift at SS); top clock slew fails (4 tree pins over 90 ps at SS in func, worst 124.5 ps); flat clock tree check fails at SS (core_clk 522.2 to 609.6 ps against 595) and at FF (flat hold -13.3 ps in func, -23.9 ps on `ptx_data` outputs in shift) | `make signoff` |

Closed: the specification and interface, the design review, the Murphi
models (`make model`, both pass), the RTL with its two fixes, the bench with
its throughput and latency goals, coverage, the mutant bars, the constraints
for both levels and modes, the floorplans and pin plans, sign-off at both levels in release 1.0 (SIGNOFF PASS wbl_lane and wbl_top),
the hand-off (`make handoff`, `make pin-orders`, `make gray-bus-report`,
each run in release 1.0).

Open, each with its figure and cause in `signoff/pending` where it has one:

- our flat clock tree check: in release 1.0 core_clk through the hierarchy
  spans 522.2 to 609.6 ps at SS against the 595 ps limit (the late end is
  the register files), and flat hold reads -13.3 ps at FF in func at
  `u_rx_path.u_reassembler.skid_head_reg/D` and -23.9 ps in shift at FF on
  `ptx_data[136]` and three more, while sign-off passes hold. The hold
  misses are port paths: the check counts the port budgets from the mean
  over every register of the block, most of them the lanes', and sign-off
  from the top's own registers. Run top-r15 passes it in every mode and
  corner (core_clk 517.9 to 584.0 ps at SS, flat hold +5.0 ps in func and
  +2.9 ps in shift at FF), which a release has yet to confirm;
- our clock slew check at the top: in release 1.0, 4 tree pins over 90 ps
  at SS in func, worst 124.5 ps at `clkbuf_0_ptx_clk/A` (the ptx_clk pin's
  own net), and 2 in shift (93.1 ps at `clkbuf_1_1_1_scan_clk/A`). Run
  top-r13 to top-r15 pass it in every mode and corner, which a release has
  yet to confirm;
- thin margins at the top in release 1.0: hold +0.8 ps at FF in shift and
  setup +4.0 ps at SS (+5.0 ps and +5.7 ps on run top-r15);
- the top's mutant survivors 7, 20, 102 and 103, analysed in
  `runs/top_mutants.rst`, and survivor 2, which changes only a discarded
  snapshot since commit fe04f3a. The checks inside the design that the
  analyses propose can't stand in the bench, since the sign-off's design
  check refuses a bench that names anything under the design and the
  mutants are simulated on a flat netlist.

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
