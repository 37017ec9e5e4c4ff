# Sweetgale-WBL

Sweetgale-WBL is the multi-wavelength bonding layer of an optical I/O chiplet.
It bonds the eight wavelengths of one fiber into one link of 256 Gb/s each
way: a 256-bit valid/ready flit stream toward the die-to-die adapter, and
eight 64-bit PHY lanes of 32 Gb/s, one per wavelength. Eight lane partitions
(`wbl_lane`, hardened once) stand in a row along the south edge, and the top
(`wbl_top`) at the east end holds the striper, the reassembler, twelve
`fakeregfile_128x64` macros, the reweighting controller and an AXI4-Lite
register port. The kit is ASAP7 and the core clock is 1.0625 GHz.

![Top, routed (release 1.4)](runs/wbl_top_routed_small.png)

The design is described in `doc/`: the specification (`specification.rst`),
ports and registers (`interface.rst`), the floorplan and clocking plan
(`plan.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).

## Status

The RTL at this commit carries the marker seed word (commit 622ff62,
`runs/line_seed.rst`). Every marker now ends with a seed word from a
generator that runs the scrambler's recurrence on every ptx_clk cycle, and
the seed sets the scrambler's state, so no payload decides a lane's line
bits. Before it, a payload crafted against the scrambler's restart from all
ones made lane 0 relock 32 bits off and lose 510 flits, or made every lane 0
word need an escape and cut the accepted rate to 1.88 words per cycle. Both
payloads are phases of `test=workload` and fail on the RTL before the seed
word. At commit 622ff62 the sign-off's function runs pass at both levels
(lock, design, bench and coverage; lane 18 of 18 runs, top 26 of 26) and
its mutant runs pass at both levels. Release 1.4 (`runs/release_1_4.rst`)
lays it out from an empty build folder: **SIGNOFF PASS wbl_lane** (27
checks, setup +8.0 ps, hold +4.9 ps). **The top of release 1.4 is not
signed off**: routed with no marker after a global route with no
overflow, its final layout says **SIGNOFF FAIL wbl_top** (27 checks pass,
`slack` and `clocks` fail, run ended 00:33 UTC on 2027-01-01). `slack`
fails on one item, hold in shift at FF:
-1.0 ps from `s_axi_wdata[23]` into `u_regs.w_data[23]_reg`, 11 endpoints
by 4.8 ps in all, where the ECO's own timing read +3.80 ps; it is listed
in `signoff/pending`, as is a clock slew of 152.4 ps at TT (limit 60 ps)
at `rx_flit_data[33]_reg/CLK`, a register on the trunk net of the
reassembler's beat clock. Its `ir` check passes: 1.10% (6.96 mV) on VDD and
1.14% (7.20 mV) on VSS, at lanes 2 and 3's deskew FIFOs. The first ECO stopped at -17.8 ps of setup at SS on a deskew
FIFO clock gate's enable after its delay cells, the second at -5.31 ps
behind a register whose scan branch got a delay cell; since commits
fdd9bc6 and 1e9c63a the top's ECO gives such gates and registers faster
flavours and swaps the top's setup paths to 20 ps before the delay cells.

Underneath it are the mends of commit 0aa5fac (a lane that pops a column
late joins at once only while awaited or at weight 0; the status handshake
never changes its held word with a request in flight) and the six of the
receive side and line format before them (commits 461ad22 and 48cf3d4,
`runs/receive_faults.rst`). A target reset of a held-word handshake that is
held for its minimum length takes no word as it changes, and the unit bench
times every take with such resets (`make unit`,
`runs/status_sync_resets.rst`).

Release 1.3 is the layout and sign-off of the RTL of commit 0aa5fac
(`runs/release_1_3.rst`). Its second build, from an empty build folder at
commit 72f0415, says **SIGNOFF PASS wbl_lane** (27 checks, lock compared):
setup +5.1 ps, hold +4.6 ps. The top of that RTL is not signed off: its
second build ended its detailed route with no marker, and the build folder
was lost with the machine before its ECO. The figures below name their
release: release 1.4's where its runs give them, else release 1.1's (on
the RTL of commit 27218fb before the mends). The top's power grid cuts the M5 strap ends beside the lanes
(commit 5acc8c0); the ECO step that cut them after the route in run top-r16
is kept in `flow/retired` and runs at commit 864bcb0.

A build of commit e9495a3 from a clean checkout failed sign-off's static IR
drop at the top: 2.02% on VDD at lane 2's deskew FIFO, and 2.50% on VSS at
a repeater in the row above lane 2 (limit 2%). The core's M5 straps reached
some register files with one strap of a net, and the cut strap ends left the
rails beside the lanes without a via stack for 64.8 um. Since commit 7d7485e
each register file has three M5 straps of each net of its own, and rows on
a rail more than 6 um from a strap's via stack hold no cells. Sign-off's `power` and `ir`
checks, run alone on a final top made from release 1.4's first ECO
database (SIGNOFF PARTIAL, `runs/release_1_4.rst`), read 1.10% (6.96 mV)
on VDD and 1.14% (7.2 mV) on VSS, both at deskew FIFOs, with the block at
172.8 mW. Our estimate (`scripts/ir_estimate.tcl`) on the clock tree
database reads 1.35% and 1.14% with the new grid, and 2.02% and 1.69% with
the old one.

From an empty build folder the lane takes 26 minutes to its global route,
and the top, started on the lane's early views, takes about 3 h 20 min to
the end of its detailed route when the machine is not shared. `make signoff
THREADS=10 TOP_RUN=release-1.3 LANE_RUN=release-1.3` takes the whole
release from such a folder.

Release 1.1, the last release signed off at both levels, is `make
signoff` at commit dab6edf (`runs/release_1_1.rst`). It started from a clean checkout of commit 2b4cb7b with an empty build
folder and took four attempts in that build folder, each after fixes that
its predecessor's failure called for; the flow redid every stage whose
inputs' content had changed. It says **SIGNOFF PASS wbl_lane** (27 checks
pass) and **SIGNOFF PASS wbl_top** (29 checks pass). Of our own checks,
the cell mix, the Gray buses, the four-state reset and scan shift
simulations and the clock slew at both levels pass; the flat clock tree
check fails, by 1.0 ps of core_clk insertion at SS and by -36.9 ps of flat
hold on one scan input at FF in shift (below). `make signoff` therefore
ends with SIGNOFF TARGET FAILED, with every step passed except
`check-clock-tree`. The top's rows of the record of figures
(`runs/signoff.csv`) come from the same run. The pin orders in `doc/pins`,
the Gray bus report, the layout pictures in `runs/` and the lane's rows of
`runs/signoff.csv` are release 1.4's. In the tables below, each figure
names its release.

The lane's placer does not repeat itself from one build to the next (its
clock tree stage's detailed placement mirrored 11,339 instances in one build
and 11,340 in another, with identical inputs), so a fresh build of commit
dab6edf would not give this layout exactly, and its margins may differ by a
few picoseconds.

Release 1.1 differs from release 1.0 (commit d467e5f, SIGNOFF PASS at both
levels, flat clock tree and top clock slew checks failed;
`runs/release_1_0.rst`) in the top's clock tree stage, global route and ECO
(commits fa404a7, c22a2ad, bf79197, d7ab886, ffef9bf, aef453b, 8cc5e39,
17b8970, f76aa19, ffe87d1 and dab6edf; `runs/top_r9.rst`,
`runs/top_r11.rst`, `runs/top_r14.rst` and `runs/release_1_1.rst`): a
buffer beside the ptx_clk pin, a clock buffer for each register file pin,
scan_clk chains at 45 um, short scan_clk and ptx_clk nets split by length,
BUFx24 drivers on long core_clk nets, upsized delay cells on long clock
nets, congestion allowed in every global route of the top, a 35 ps hold
margin on the PHY outputs in shift, and in the ECO: setup swaps until none
is left, delay cells that hold the flit inputs against the lanes' core_clk
arrival and the receive inputs against their scan_clk arrival, paths
launched in a lane held 8 ps above the hold margin, up to three rounds of
delay cells, nets above 300 ps split, and long nets (the reset, scan_mode
and scan_en nets along the lanes' pin row) chained with a repeater every
120 um.

RTL freeze is declared at commit 2747629. Two RTL changes have followed it,
each for a failing bench phase in the lane registers. The first (commit
59f930d) drops a counter value still in flight when a new request arrives.
The second (commit fe04f3a) holds the snapshot request back for one cycle
when a new request arrives in the cycle in which it would rise, since a
counter read arriving then was answered with the previous read's counter.

| Level | Width (um) | Height (um) | Area (um2) | Goal (um2) | Placed cells |
|---|---|---|---|---|---|
| `wbl_lane` (release 1.4) | 57.240 | 112.320 | 6,429.2 | 6,500 | 28,769 (release 1.3: 29,035) |
| `wbl_top`, lanes aside (release 1.4) | 684.792 | 123.660 | 84,681.4 | 85,000 | 45,060 (release 1.1: 44,859) |
| Block, eight lanes and the top (release 1.4) | | | | | 275,212 (plan about 209,000; release 1.1: 271,587) |

Placed cells are standard cells other than taps and fill, counted by
`scripts/placed_cells.tcl` on the final databases of each release. Release
1.1's block has about 30% more than planned, mostly buffers and hold cells
(14,800 buffers and inverters at the top, 9,386 in each lane, clock buffers
included). The mended lane had 8,208 buffers and inverters and 1,172 clock
buffers (release 1.3, second build). The mended top has no final database
yet. The RTL with the seed word adds 60 flops to each lane (58 for the
generator); its lane has 28,769 placed cells (release 1.4).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Receive throughput | at least 3.76 words per cycle | 3.7627 (three marker words in 4,099 of each lane) | bench `test=workload`, the sign-off's function runs at commit 622ff62, both levels |
| Transmit throughput | at least 3.76 words per cycle | 3.7618; 3.7617 with lane 0's payload crafted to scramble to the idle pattern at an all-ones restart | as above |
| Receive latency | at most 22 core cycles without contention | 20.12 worst at full skew, counted from the capture that completes the latest word of a flit to its second beat, or from the previous flit's latest word plus the two beats between their second beats for a flit that waits for the port (20.64 with those waits); 16.66 in the workload | bench `test=skew` and `test=workload`, the sign-off's function runs at commit 622ff62 |
| Bench | all runs pass | lane 18 of 18, top 26 of 26 (commit 622ff62); coverage 99.8% of lines and 98.9% of branches (lane), 98.2% and 97.7% (top); the twelve runs took 56 to 68 s together on a machine busy with layout runs, against the 40 s asked for (47.9 to 48.3 s idle at commit 7186c5e) | the sign-off's function runs at commit 622ff62 |
| Sign-off | SIGNOFF PASS | RTL with the seed word (release 1.4): lane PASS (27 checks), top FAIL (27 pass; hold -1.0 ps in shift at FF, clock slew 152.4 ps at one register); RTL of commit 0aa5fac (release 1.3, second build): lane PASS, top not run; release 1.1: lane PASS, top PASS | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | commit 622ff62: lane 27 / 17, top 26 / 19; release 1.3 sign-off of the lane: 27 / 16 | sign-off runs |
| Setup, every mode and corner | slack at least 0 | lane +8.0 ps (release 1.4); top +9.8 ps at SS (release 1.4) | sign-off runs |
| Hold, func and shift | slack at least 0 | lane +4.9 ps (release 1.4); top -1.0 ps in shift at FF, 11 AXI write data inputs (release 1.4, a miss), +5.0 ps at FF in release 1.1 | sign-off runs |
| Router markers | 0 | lane 0 (release 1.4), top 0 (release 1.4) | sign-off runs |
| Static IR drop | 1% lane, 2% top | lane 0.31% (1.93 mV, release 1.4); top 1.83% on VDD, 1.70% on VSS (release 1.1), 2.02% and 2.50% in a build of commit e9495a3 (failed); 1.10% (6.96 mV) and 1.14% (7.20 mV) with the grid of commit 7d7485e (release 1.4, final top) | sign-off runs |
| DRC, LVS | clean | clean at both levels in release 1.4 | sign-off runs |
| Clock-pin slew at TT | at most 60 ps | lane 28.5 ps (release 1.4); top 152.4 ps at `rx_flit_data[33]_reg/CLK` (release 1.4, a miss; 49.4 ps in release 1.1) | sign-off runs |
| Power | no target | lane 7.94 mW (release 1.4); top with eight lanes 172.8 mW at SS on the workload (release 1.4) | sign-off runs |
| SLVT share, utilization | at most 28%; 58% lanes, 52% top | SLVT 12.9% lane, 11.3% top, 12.6% of the block; utilization 57.6% lane and 51.9% of the top's east region at the floorplan | release 1.1 `make check-cells` |
| Own checks on the final netlists | pass | cells pass; Gray buses pass (worst 11.7 ps of skew and 242.8 ps of delay at SS, `runs/gray_bus_report.txt`); reset in four states passes (200 samples, none unknown); scan shift passes (28 chains, a 96-bit pattern); clock slew passes at both levels in every mode and corner (worst 84.1 ps in the lane, 79.1 ps at the top, against 90 ps); flat clock tree check fails at SS in func (core_clk 535.9 to 596.0 ps against 595) and at FF in shift (flat hold -36.9 ps on `scan_in[18]`), and passes in func at FF (flat hold +4.9 ps) and in shift at SS | release 1.1 `make signoff` |

Closed: the specification and interface, the design review, the Murphi
models (`make model`, both pass), the RTL with its two fixes after freeze and
the eight mends and the seed word at the bench, the bench with its throughput
and latency goals,
coverage, the mutant bars, the constraints
for both levels and modes, the floorplans and pin plans, sign-off at both
levels in release 1.1 (SIGNOFF PASS wbl_lane and wbl_top), the clock slew
check, the hand-off (`make handoff`, `make pin-orders`, `make
gray-bus-report`, each run in release 1.1), and the lane's layout and
sign-off with the seed word (release 1.4, SIGNOFF PASS wbl_lane).

Open, each with its figure and cause in `signoff/pending` where it has one:

- the top's sign-off of the RTL with the seed word (release 1.4,
  `runs/release_1_4.rst`): SIGNOFF FAIL, hold in shift at FF misses by
  1.0 ps on 11 AXI write data inputs, and one register of the
  reassembler's beat clock trunk has 152.4 ps of clock slew at TT; both
  stand in `signoff/pending`. Of the own checks that read its
  parasitics, the Gray buses pass; clock slew fails at the top (15 to 18
  clock pins over 90 ps in each mode and corner, worst 160.9 ps on the same
  beat clock trunk) and passes in the lane; the flat clock tree passes in
  func at SS (core_clk 522.9 to 586.7 ps through the hierarchy, against
  595 ps) and in shift at SS, and fails in func at FF on flat hold
  (-0.7 ps), and its shift at FF had not ended at 00:47. The cell mix, four-state reset, scan shift,
  Gray bus report, pin orders and hand-off steps passed on release 1.4's
  final layouts (`doc/pins` and `runs/gray_bus_report.txt` are theirs). The lane
  grows by about 60 flops (4,864 scan flops at scan stitching), so its scan
  chains and the chain table in the integration notes change with it;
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
  and rerun release 1.4's top from its floorplan, so it waits for the next
  layout;
- our flat clock tree check, in release 1.1 (not run since):
  - core_clk through the hierarchy spans 535.9 to 596.0 ps at SS against
    the specification's 595 ps. The late end is 12 registers of lane 1
    (`u_transmit_buffer.entries[765]_reg` at 596.03 ps), whose pin driver
    the top's tree reached 26 to 40 ps after the other lanes'. The top's
    ECO now swaps the cells that drive only a late lane's core_clk pin to
    faster flavours (`flow/eco_clock_wbl_top.tcl`, commit 72f0415); it has
    not run on a routed top yet. Release 1.0 read 609.6 ps.
  - flat hold reads -36.9 ps at FF in shift from `scan_in[18]` into lane 4's
    first chain register. The check counts the port from the block's mean
    scan_clk arrival over every register (388.0 ps), and sign-off from the
    top's own registers through the lane's view. The ECO now holds the scan
    inputs in shift against the lanes' scan_clk arrival like the receive
    inputs (commit 72f0415), not yet run on a routed top.
- `signoff run --release` (the release bars) has not been run;
- mutant survivors: at commit 622ff62 lane 10, 22, 30 (all) and 91, 97, 99 (control), top 2, 7, 18, 19 (all) and 102 (control); in release 1.3's
  lane sign-off (RTL of commit 0aa5fac) 10, 18, 25 (all) and 90, 93, 94, 97
  (control). The mutants are drawn afresh on every run. Lane survivors in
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
