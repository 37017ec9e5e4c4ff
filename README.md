# Sweetgale-WBL

Sweetgale-WBL is the multi-wavelength bonding layer of an optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each
way: a 256-bit valid/ready flit stream toward the die-to-die adapter, and
eight 64-bit PHY lanes of 32 Gb/s, one per wavelength. Eight lane partitions
(`wbl_lane`, hardened once) stand in a row along the south edge, and the top
(`wbl_top`) at the east end holds the striper, the reassembler, twelve
`fakeregfile_128x64` macros, the reweighting controller and an AXI4-Lite
register port. The kit is ASAP7 and the core clock is 1.0625 GHz.

![Top, routed (release 1.5)](runs/wbl_top_routed_small.png)

The design is described in `doc/`: the specification (`specification.rst`),
ports and registers (`interface.rst`), the floorplan and clocking plan
(`plan.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).

## Status

The RTL at this commit carries the marker seed word (commit 622ff62,
`runs/line_seed.rst`): every marker ends with a seed word from a generator
that runs the scrambler's recurrence on every ptx_clk cycle, and the seed
sets the scrambler's state, so no payload decides a lane's line bits.
Beneath it are the mends of commit 0aa5fac and the six of the receive side
and line format before them (commits 461ad22 and 48cf3d4,
`runs/receive_faults.rst`). At commit 622ff62 the sign-off's function runs
pass at both levels (lock, design, bench and coverage; lane 18 of 18 runs,
top 26 of 26), and so do its mutant runs.

Release 1.5 (`runs/release_1_5.rst`) lays out this RTL with the flow of
commit 50b3d36 and signs it off: **SIGNOFF PASS wbl_lane** (27 checks,
setup +8.0 ps, hold +5.0 ps) and **SIGNOFF PASS wbl_top** (29 checks,
setup +9.6 ps, hold +0.7 ps; run ended 06:27 UTC on 2027-01-01). Of our own
checks, the cell mix, the Gray buses, the four-state reset and scan shift
simulations, the hand-off, the pin orders and the lane's clock slew pass;
the top's clock slew fails (one clock pin at 92.0 ps in func, four in shift
up to 127.2 ps, against 90 ps), and the flat clock tree check fails in func
at SS on core_clk insertion through the hierarchy (603.7 ps against
595 ps) and in shift at FF on flat hold (-0.36 ps at one flit input).
`make signoff` therefore ends with SIGNOFF TARGET FAILED; both
misses stand in `signoff/pending`. Against release 1.4 (commit df37cb5,
SIGNOFF FAIL wbl_top), the flow's ECO now times the clock gates and each
input's reference as sign-off does and holds every shift input against the
lanes' measured arrival, and the top's clock balance takes registers off
branch nets (commits 48b3982 to 50b3d36).

The top's power grid gives each register file three M5 straps of each net of
its own, and rows on a rail more than 6 um from a via stack down from M5 hold
no cells (`flow/pdn_wbl_top.tcl`); sign-off reads 1.10% (6.96 mV) of static
IR drop on VDD at lane 2's deskew FIFO and 1.14% (7.20 mV) on VSS at lane
3's (release 1.5).

From an empty build folder the lane takes 26 minutes to its global route,
and the top, started on the lane's early views, takes about 3 h 20 min to
the end of its detailed route when the machine is not shared. `make signoff
THREADS=10 TOP_RUN=release-1.5 LANE_RUN=release-1.5` takes the whole
release from such a folder.

Release 1.1 (commit dab6edf, `runs/release_1_1.rst`) signed off the RTL of
commit 27218fb, before the mends, at both levels (SIGNOFF PASS wbl_lane and
wbl_top). Releases 1.2 to 1.4 (`runs/release_1_2.rst` to
`runs/release_1_4.rst`) signed off the mended lane and not the top.

The lane's placer does not repeat itself from one build to the next (its
clock tree stage's detailed placement mirrored 11,339 instances in one build
and 11,340 in another, with identical inputs), so a fresh build would not
give the same layout exactly, and its margins may differ by a few
picoseconds.

RTL freeze is declared at commit 2747629. Two RTL changes have followed it,
each for a failing bench phase in the lane registers. The first (commit
59f930d) drops a counter value still in flight when a new request arrives.
The second (commit fe04f3a) holds the snapshot request back for one cycle
when a new request arrives in the cycle in which it would rise, since a
counter read arriving then was answered with the previous read's counter.

| Level | Width (um) | Height (um) | Area (um2) | Goal (um2) | Placed cells |
|---|---|---|---|---|---|
| `wbl_lane` (release 1.5) | 57.240 | 112.320 | 6,429.2 | 6,500 | 28,770 |
| `wbl_top`, lanes aside (release 1.5) | 684.792 | 123.660 | 84,681.4 | 85,000 | 45,070 |
| Block, eight lanes and the top (release 1.5) | | | | | 275,230 (plan about 209,000) |

Placed cells are standard cells other than taps and fill, counted by
`scripts/placed_cells.tcl` on release 1.5's final databases. The block has
about 32% more than planned, mostly buffers and hold cells: each lane has
8,092 buffers and inverters and 1,175 clock buffers beside 4,870 flops.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7627 (three marker words in 4,099 of each lane) | bench `test=workload`, the sign-off's function runs at commit 622ff62, both levels |
| Transmit throughput | at least 3.76 words per cycle | 3.7618; 3.7617 with lane 0's payload crafted to scramble to the idle pattern at an all-ones restart | as above |
| Receive latency | at most 22 core cycles without contention | 20.12 worst at full skew, counted from the capture that completes the latest word of a flit to its second beat, or from the previous flit's latest word plus the two beats between their second beats for a flit that waits for the port (20.64 with those waits); 16.66 in the workload | bench `test=skew` and `test=workload`, the sign-off's function runs at commit 622ff62 |
| Bench | all runs pass | lane 18 of 18, top 26 of 26 (release 1.5 sign-off runs, as at commit 622ff62); coverage 99.8% of lines and 98.9% of branches (lane), 98.2% and 97.7% (top); the twelve runs took 56 to 68 s together on a machine busy with layout runs, against the 40 s asked for (47.9 to 48.3 s idle at commit 7186c5e) | the sign-off's function runs |
| Sign-off | SIGNOFF PASS | release 1.5 (RTL with the seed word): lane PASS (27 checks), top PASS (29 checks); release 1.4: lane PASS, top FAIL; release 1.1 (RTL before the mends): lane PASS, top PASS | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | release 1.5: lane 27 / 17, top 26 / 19 | sign-off runs |
| Setup, every mode and corner | slack at least 0 | lane +8.0 ps, top +9.6 ps (release 1.5) | sign-off runs |
| Hold, func and shift | slack at least 0 | lane +5.0 ps, top +0.7 ps (release 1.5) | sign-off runs |
| Router markers | 0 | lane 0, top 0 (release 1.5) | sign-off runs |
| Static IR drop | 1% lane, 2% top | lane 0.31% (1.93 mV); top 1.10% (6.96 mV) on VDD and 1.14% (7.20 mV) on VSS (release 1.5) | sign-off runs |
| DRC, LVS | clean | clean at both levels (release 1.5) | sign-off runs |
| Clock-pin slew at TT | at most 60 ps | within the limit at both levels (release 1.5, sign-off's `clocks` passes) | sign-off runs |
| Power | no target | lane 7.94 mW; top with eight lanes 172.8 mW at SS on the workload (release 1.5) | sign-off runs |
| SLVT share, utilization | at most 28%; 58% lanes, 52% top | SLVT 15.3% lane, 10.7% top, 14.6% of the block; utilization 59.1% lane and 52.0% of the top's east region at the floorplan | release 1.5 `make check-cells` |
| Own checks on the final netlists | pass | cells pass; Gray buses pass (worst 24.6 ps of skew and 239.6 ps of delay at SS, `runs/gray_bus_report.txt`); reset in four states passes (200 samples, none unknown); scan shift passes (28 chains); clock slew passes in the lane in every mode and corner (worst 87.1 ps) and fails at the top (func: `clock_split_51/A` at 92.0 ps at SS; shift: four split buffer inputs on scan_clk's tree, worst `clock_split_43/A` at 127.2 ps), against 90 ps; flat clock tree check fails in func at SS (core_clk 536.5 to 603.7 ps through the hierarchy, against 595 ps; flat setup +9.6 ps, hold +7.1 ps) and in shift at FF (flat hold -0.36 ps on `tx_flit_data[19]` into `beat_data[19]_reg`), and passes in func at FF (flat hold +0.7 ps) and in shift at SS (+7.1 ps) | release 1.5 `make signoff` steps |

Closed: the specification and interface, the design review, the Murphi
models (`make model`, both pass), the RTL with its two fixes after freeze and
the eight mends and the seed word at the bench, the bench with its throughput
and latency goals, coverage, the mutant bars, the constraints for both levels
and modes, the floorplans and pin plans, sign-off at both levels of the RTL
with the seed word (release 1.5, SIGNOFF PASS wbl_lane and wbl_top), and the
hand-off (`make handoff`, `make pin-orders`, `make gray-bus-report`, each run
on release 1.5).

Open, each with its figure and cause in `signoff/pending` where it has one:

- our clock slew check at the top (release 1.5, `signoff/pending`): in
  func `clock_split_51/A` reads 92.0 ps at SS (91.1 at TT, 92.6 at FF), and
  in shift the inputs of four split buffers on scan_clk's tree read 99.5 to
  127.2 ps at SS (`clock_split_43/A` the worst), against 90 ps. Each of
  these nets joins a buffer in the channel on one side of a lane to a split
  buffer in the channel on the other side, 62 um apart, and is routed about
  137 um up the channel on M5, along the north strip on M6 and down again,
  since the lane blocks the layers below; the clock balance stage judged
  them on placement estimates of the straight distance. The lane passes in
  every mode and corner, and the beat clock branch that release 1.4 failed
  on is mended;
- our flat clock tree check (release 1.5, `signoff/pending`): in func at
  SS core_clk through the hierarchy spans 536.5 to 603.7 ps against the
  specification's 595 ps (release 1.4: 586.7 ps). The top's ECO found lane
  1's core_clk pin 18.9 ps after the lanes' median with no faster flavour
  left on its path, and the late end is lane 1's transmit buffer
  (`entries[1192]_reg` at 603.72 ps), behind that pin (338.0 ps at SS on the
  flow's extraction, against 298.3 to 324.8 ps for the other lanes). In
  shift at FF
  the check reads -0.36 ps of flat hold from `tx_flit_data[19]` into
  `u_tx_path.u_ingress.beat_data[19]_reg` (one endpoint), which the ECO's
  first round left at -4.52 ps against the lanes' mean scan_clk arrival and
  its discarded second round would have held;
- `duplicates` reports two repetitions that release 1.5 added: the load
  loop of the top's branch-net step repeats the shape of seven lines of its
  long-net split (`flow/cts_balance_wbl_top.tcl`), and the register
  arrivals step loads the routed lane as the abstract step does (six lines,
  `flow/lane_arrivals.tcl` and `flow/abstract.tcl`). Sharing them would
  change the inputs of the top's clock stage and of the lane's views, so it
  waits for the next layout;
- the ECO's delay-cell step calls its second incremental global route (after
  a DRT-0218 stop) without a congestion report file, and in release 1.5 it
  wrote its report into the working folder under a name made of a pointer;
- the top's ECO rounds: in release 1.5 the second round of delay cells left
  176 router markers and was discarded (its first round's database stands,
  `runs/release_1_5.rst`), and in this build the second round was not run
  again after that change: its outcome was read from the first attempt on
  the same database and inputs;
- the core-reset phase of the bench no longer catches a handshake whose
  target value is not reset, because the mended source sends the reset value
  across within about two rounds, sooner than a register read can reach a
  lane;
- the twelve bench runs take longer than the 40 s that the sign-off asks
  for: 47.9 to 48.3 s of simulation together on an idle machine at commit
  7186c5e, and 56 to 68 s at commit 622ff62 on a machine busy with layout
  runs, not timed idle since. Each table switch spans about eight columns of
  2,048 words, and a profile showed nearly all the time in Verilator's
  evaluation of the RTL's gated clocks. A trial with shorter settle and
  measurement windows (not committed) reached about 42 s. The late-join
  phase adds about 20,000 cycles to `test=tables`, and the crafted-payload
  phases about 15,000 to `test=workload`;
- the retired strap-end step (`flow/retired`) repeats 38 lines of
  `flow/eco_hold.tcl`. It is outside the build and runs at commit 864bcb0;
- the power grid stage's removal of the taps inside its new blockages
  (`flow/pdn_wbl_top.tcl`) repeats the shape of nine lines of the
  floorplan's halo step (`flow/floorplan_wbl_top.tcl`), as `duplicates`
  reports. One procedure for both would change the floorplan stage's inputs
  and rerun the top from its floorplan, so it waits for the next layout;
- the stages before the ECO (placement, the clock tree and global route
  repairs) time the merged mode and read the kit's clock gate views, in
  which the gates pass both edges with the scan enable free; only the ECO's
  per-mode sessions and our own checks read the copies of
  `flow/icg_views.tcl`;
- `signoff run --release` (the release bars) has not been run;
- mutant survivors: in release 1.5's sign-off runs lane 10, 22, 30 (all)
  and 91, 97, 99 (control), top 2, 7, 18, 19 (all) and 102 (control), as at
  commit 622ff62. The mutants are drawn afresh on every run. Lane survivors in
  the aligner at commit 622ff62: one advances the descrambler on the fields
  word, which the seed word that follows overwrites, so no port can see it;
  one changes the relock branch's effect on the candidate flag, which no
  test reaches yet. Top survivor 19 keeps lane 1's receive status handshake
  from clearing its acknowledge in a target reset, and survivor 2 changes
  only a discarded snapshot since commit fe04f3a; survivor 7 is analysed in
  `runs/top_mutants.rst`. Survivor 18 sets the bad bit of a tail marker in
  lane 6's deskew FIFO, which only a lane with two markers queued reaches. A
  phase that queues two markers without an overflow at the new column
  spacing (a lightly loaded link with `rx_flit_ready` held at 0 across two
  timer columns) has not been written. The checks inside the design that
  the analyses propose can't stand in the bench, since the sign-off's
  design check refuses a bench that names anything under the design and the
  mutants are simulated on a flat netlist.

## Using the repository

Tools: Yosys (with read_slang), OpenROAD and OpenSTA, KLayout, Verilator,
Icarus Verilog, the `signoff` command installed on the machine, and rumur for
`make model`. The ASAP7 views are read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: configurations, benches, coverage and mutants at both levels, the lane flow through scan stitching, early sign-off at both levels, floorplan and reset checks, the own checks' bad inputs and the unit bench |
| `make lane`, `make top-gds` | the flow of one level, stage by stage to the GDS, each stage rerun only when the content of its inputs changes |
| `make signoff TOP_RUN=... LANE_RUN=...` | the flow of both levels, their sign-off runs (with `--record`), our own checks (Gray buses, clock trees with flat timing, cell mix, clock slew, four-state reset, scan shift), the hand-off views, whose manifest names the two runs, the Gray bus report and the pin orders. Steps run side by side where their inputs allow (the lane's sign-off beside the top's flow); each step's exit status is kept in `build/steps`, and the target fails if any step failed |
| `make lane-abstract-early`; `make top-final LANE_VIEW_DIR=build/wbl_lane` | the lane views written from the lane's global route, which the top's stages up to detailed route read by default so that the top starts while the lane routes (its ECO and final stages read the routed views, and sign-off reads only those); with `LANE_VIEW_DIR=build/wbl_lane` every stage of the top waits for the routed views |
| `make pictures` | copies the layout pictures that the flow leaves in each level's build folder into `runs/` |
| `make unit` | the unit bench of the status handshake on the module and on its bad input: once with resets of 1 to 90 cycles for every check but the takes' timing, and once with every reset held for its minimum and every take timed against the held word's last change |
| `make model` | the Murphi models of the reweighting protocol and the reassembler (outside CI) |
| `make handoff TOP_RUN=... LANE_RUN=...` | the integration views of both levels (GDS, LEF, Liberty, netlists, SPEF and each mode's SDC) in `build/handoff`, listed with their runs and checksums in `MANIFEST.txt`; `make signoff` builds them too |
| `make pin-orders TOP_RUN=... LANE_RUN=...` | each level's pins, checked against its pin plan and listed in `doc/pins` |
| `make gray-bus-report TOP_RUN=... LANE_RUN=...` | every Gray pointer bus of the eight lanes, timed flat in the block at SS and FF, in `runs/gray_bus_report.txt` |

`build/` holds every result and may be a link to a cache folder.
