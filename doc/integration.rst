Sweetgale-WBL integration notes
===============================

Sweetgale-WBL is delivered as one hard block, ``wbl_top``, which bonds the
eight wavelengths of one fiber. The eight ``wbl_lane`` partitions are placed
inside it, and the chip sees only ``wbl_top``. Its ports and registers are
given in the interface specification and its behaviour in the specification.

Outline and pins
----------------

The block is one row. The eight lanes stand along the south edge with lane 0
at the west end, and the top's east region, with the twelve
``fakeregfile_128x64`` macros, stands at the east end. Lane i sits over PHY
lane i, and the east region over the adapter's flit port.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
     - Source
   * - ``wbl_top``
     - 685.224
     - 123.660
     - 84,735
     - release 1.0 (floorplan and clocking plan, "Outline")
   * - ``wbl_lane``
     - 57.240
     - 112.320
     - 6,429
     - release 1.0

The lanes stand in channels of about 12 um, and the east region is
136.728 um wide. Runs top-r7 and release 1.0 are routed on this outline.

The pins of ``wbl_top`` are placed by ``flow/pins_wbl_top.tcl``. Each bus
runs with bit 0 at its west end. The west and east edges have no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, from west to east
   * - south
     - For each lane i from 0 to 7, straight under the lane's own pins:
       ``rx_clk[i]``, ``rx_data[64i]`` to ``rx_data[64i+63]``,
       ``rx_rst_n[i]``, ``rx_valid[i]``, ``ptx_valid[i]``, ``ptx_data[64i]``
       to ``ptx_data[64i+63]``. ``ptx_clk`` and ``ptx_rst_n`` stand in the
       channel between lanes 3 and 4. Under the east region follow
       ``rx_flit_valid``, ``rx_flit_ready``, ``rx_flit_data[255:0]``, then
       ``tx_flit_valid``, ``tx_flit_ready``, ``tx_flit_data[255:0]``.
   * - north
     - Over each lane i, ``scan_in`` and ``scan_out`` of bits 4+3i, 5+3i and
       6+3i in pairs. In the channel between lanes 4 and 5, ``scan_clk``,
       ``scan_mode``, ``scan_en`` and ``core_clk``. Over the east region,
       ``cfg_clk``, ``cfg_rst_n``, ``core_rst_n``, the pairs of scan bits 0 to
       3, and the ``s_axi_*`` ports in name order (``araddr`` first,
       ``wvalid`` last).

In release 1.0 the PHY pins run from x 6.8 um (``rx_clk[0]``) to
x 546.2 um (``ptx_data[511]``), ``ptx_clk`` is at x 275.9 um, ``rx_flit``
spans x 549.6 to 637.8 um and ``tx_flit`` x 638.1 to 683.2 um. On the north
edge ``core_clk`` is at x 347.2 um, ``scan_clk`` at x 344.2 um and
``cfg_clk`` at x 550.0 um. The PHY pins are on M5, and the flit, AXI and
east-region pins on M5 and M7.

The lane's pins are placed by ``flow/pins_wbl_lane.tcl``. Its PHY pins are on
the south edge in the same order as above, receive pins in the west half and
transmit pins in the east half. The chain buses leave on the west and east
edges, each field at the same height on both. The clocks, resets, scan pins
and ``lane_id`` are on the north edge.

``make pin-orders TOP_RUN=... LANE_RUN=...`` checks each level's placed pins
against its pin plan and lists them with edge, layer and position in
``doc/pins``. Both lists there come from the final databases of release 1.5.

Placement on the chiplet
------------------------

The chiplet carries four of these blocks, one for each fiber of eight
wavelengths. We have no chiplet floorplan, and the points below are what the
block's pin sides imply for placing the four.

* All PHY pins are on the south edge, lane i's under lane i. The PHY lanes of
  a fiber therefore stand south of its block in lane order, lane 0 to the
  west.
* The flit pins are at the east end of the south edge, and the adapter's port
  for the fiber lies south of the east region.
* Clocks, resets, scan and the register port enter from the north. The chip's
  clock and control routing runs along the north side of the blocks, or over
  them on M8 and above, because the block uses M1 to M7.
* The west and east edges carry no pins and the supply pins lie inside the
  outline. Blocks can therefore stand side by side along the PHY edge at a
  pitch of their width plus the chip's own spacing.
* ``core_clk`` and ``cfg_clk`` enter about 203 um apart on the north edge
  (release 1.0), and the chip must balance them at the pins of
  each block (see "Clocks").

Supply
------

The block's grid ends on M7, the top's highest layer. The M7 straps are the
block's supply pins, named ``VDD`` and ``VSS`` in its LEF, and the chiplet's
grid must land on each of them. The straps are placed by
``flow/pdn_wbl_top.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch (um)
     - Offset (um)
     - Use
   * - M7
     - 0.288
     - 0.096
     - 10.8
     - 2.0
     - supply pins, vertical, across the whole height
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - top grid, and the lanes' supply pins
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - top grid, except over the register files and their 2 um halos
   * - M5
     - 0.12
     - 0.072
     - 2.7
     - 1.0 from the macro's west edge
     - over each register file: three straps of each net, joined to its M4
       supply bars and to the M6 straps
   * - M1, M2
     - 0.018
     -
     - 0.54
     - 0
     - cell rails

The lane's grid (``flow/pdn_wbl_lane.tcl``) uses the same M1, M2, M5 and M6
straps and ends on M6. The top's M7 straps cross the lanes and land on the
lanes' M6 pins. The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um, because
the tool's default via arrays break the kit's V6 spacing rule.

Where the top's grid leaves a stretch of cell rail more than 6 um from the
nearest via stack down from M5, the rows on that stretch hold no cells: the
power grid stage makes them placement blockages. Such stretches lie beside
each lane's north and south edges, where the M5 strap ends are cut back one
rail (the detailed route left markers beside them at the lanes' edge pins),
and along the register files' halos.

The block's IR drop limit is 2% in the top, measured from the M7 landing
points, and 1% in a lane. In release 1.5 sign-off reads 1.10% (6.96 mV) on
VDD and 1.14% (7.20 mV) on VSS in the top, at lanes 2 and 3's deskew FIFOs,
and 0.31% (1.93 mV) in a lane. At the SS corner on the bench's workload it
reports 7.94 mW for one lane and 172.8 mW for the block with its eight
lanes.

Clocks
------

Each clock enters through a pin of ``wbl_top``. Every functional clock root,
in the lanes and in the top, passes through a clock mux that selects
``scan_clk`` when ``scan_mode`` is 1. The table gives each clock's pin, its
period in the block's constraints and its insertion as built, at SS and
counted from the pin of the level named. The figures come from release 1.5:
the top's from its routed layout on the flow's own extraction
(``6_final_clocks.txt``), except scan_clk's, which are from its tree step
before routing (``5_cts_clocks.txt``); the lane's from its routed layout on
the flow's own extraction (``6_final_clocks.txt``), except scan_clk's,
which is the mean arrival at its registers from ``wbl_lane_SS.arrivals``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ps)
     - ``wbl_top``, release 1.5
     - ``wbl_lane``, release 1.5
   * - ``core_clk``
     - north, x 347.2 um
     - 941.176
     - Top registers 498.4 to 548.6 ps (50.2 ps skew). Lane pins 298.3 to
       338.0 ps.
     - 214.1 to 234.5 ps (20.4 ps skew)
   * - ``cfg_clk``
     - north, x 550.0 um
     - 1,882.353
     - 420.0 to 453.3 ps (33.2 ps skew)
     - not used
   * - ``rx_clk[i]``
     - south, west end of lane i's pins
     - 1,999.6
     - 10.2 to 10.5 ps to the lane pin
     - 222.5 to 235.2 ps (12.7 ps skew)
   * - ``ptx_clk``
     - south, x 275.9 um
     - 2,000.0
     - 238.4 to 264.1 ps to the lane pins
     - 133.2 to 141.1 ps (7.9 ps skew)
   * - ``scan_clk``
     - north, x 344.2 um
     - 10,000
     - Top registers 628.4 to 685.3 ps (56.9 ps skew). Lane pins 414.4 to
       525.7 ps.
     - mean 251.2 ps over the registers

At FF the same runs give 346.0 to 386.8 ps for the top's core_clk registers
and 249.3 to 276.2 ps for cfg_clk, and 131.9 to 148.4 ps for the lane's
core_clk, 138.6 to 152.8 ps for rx_clk and 86.7 to 93.8 ps for ptx_clk. The
plan's targets are given in the floorplan and clocking plan, "Clocks". A lane's registers see core_clk at its pin's arrival plus the
lane's own insertion, up to about 573 ps at SS in release 1.5.

``rx_clk[i]`` is lane i's recovered clock, 500 MHz within 200 ppm and
asynchronous to every other clock. ``ptx_clk`` is the PHY's transmit clock for
all eight lanes and is asynchronous to ``core_clk``. ``scan_clk`` runs only in
scan shift and capture.

cfg_clk and core_clk
~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is ``core_clk`` divided by two outside the block, rising on
core_clk's even edges (high from 0 to 941.176 ps of its 1,882.353 ps
period). The register values are used by the core logic without
synchronizers (specification, "Register file"), so the block's constraints
time all paths between the two clocks, in both directions. Both clocks are
created at their pins with no source latency. Sign-off therefore assumes that
a rising edge of cfg_clk and the matching edge of core_clk reach the two pins
at the same time, and the only allowance is the clock uncertainty (8 ps for
hold, 28.24 ps for core_clk setup and 56.47 ps for cfg_clk setup). The chip
must balance its divider's output to core_clk at the pins. Any offset that
remains must be reported to us, because the block's constraints would have to
carry it as source latency before sign-off.

Port timing
~~~~~~~~~~~

The block's constraints give these budgets. All minimum delays are 0, inputs
are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``tx_flit_valid``, ``tx_flit_data``, ``rx_flit_ready``
     - core_clk
     - 400 ps input delay
   * - ``tx_flit_ready``, ``rx_flit_valid``, ``rx_flit_data``
     - core_clk
     - 420 ps output delay
   * - ``s_axi_*``
     - cfg_clk
     - 1,030 ps input and output delay
   * - ``rx_valid[i]``, lane i's ``rx_data``
     - rx_clk[i]
     - 750 ps input delay
   * - ``ptx_valid``, ``ptx_data``
     - ptx_clk
     - 800 ps output delay
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 4,000 ps input and output delay, shift only

The delays count from the clock's mean arrival at the block's registers, not
from the pin (floorplan and clocking plan, "Clocks"). The timing models carry
the arcs from the pins with the insertion included, so the chip times the
boundary with them.

Resets
------

Each clock domain has its own active-low reset pin. A reset is asserted
asynchronously and released inside the block through a two-flop synchronizer
on its domain's clock. Each reset must be held for at least 64 ns. That
minimum is counted in cycles of the running clocks and covers the elastic
buffers' handshakes, and the clocks must therefore run while a reset is held.
The chip asserts all resets at power-up. The resets have no required order,
any of them may be asserted alone, and a reset may be asserted again at any
time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Effect of this reset alone (specification, "Resets")
   * - ``core_rst_n``
     - 64 ns, 68 core cycles
     - The top and the core side of every lane reset. ``tx_flit_ready`` and
       ``rx_flit_valid`` are 0, and lane register accesses end with SLVERR.
       The cfg_clk registers keep their values.
   * - ``cfg_rst_n``
     - 64 ns, 34 cfg cycles
     - The AXI slave and the read-write registers reset. Traffic goes on with
       the register defaults.
   * - ``rx_rst_n[i]``
     - 64 ns, 32 rx cycles
     - Lane i's receive side resets and leaves the in-use set. The other
       lanes carry on.
   * - ``ptx_rst_n``
     - 64 ns, 32 ptx cycles
     - Every lane's transmit side resets and ``tx_flit_ready`` falls. The
       striper restarts with a marker column once all lanes are up again.

The constraints bound each reset pin to its synchronizer at 1,200 ps at the
top and never check a release for hold. The timing models type the reset
pins' checks as recovery and removal.

Lane numbers
------------

Each lane has a three-bit ``lane_id`` strap, which the top ties to the lane's
index (lane i gets ``3'(i)`` in ``rtl/wbl_top.sv``). A lane sends its number
in each marker fields word, and its receiver locks only to fields words that
carry its own number (specification, "Receive lane"). PHY lane i must
therefore carry the wavelength on which the far end's lane i sends, and the
wavelength order must be the same at both ends of the fiber. A lane on the
wrong wavelength never locks and counts its rejected fields words in
``CRC_ERRORS``. ``LANE_STATUS`` bits 14:12 show the strap.

What the block expects of the PHY
---------------------------------

* A plain serializer and deserializer, bit 0 of a word first on the line.
* On receive, one 64-bit word whenever ``rx_valid`` is 1, at any bit
  alignment and without gaps in the bit stream. The aligner finds the word
  boundary itself.
* On transmit, the PHY takes ``ptx_data`` on every ptx_clk cycle in which
  ``ptx_valid`` is 1. Once a lane's transmit side is up, it drives a word every
  cycle. While ``ptx_valid`` is 0, the PHY sends the idle pattern.
* ``rx_rst_n[i]`` asserted while lane i's recovered clock is not stable.
* At most 200 ns of skew between the eight wavelengths.

What the block expects of the adapter
-------------------------------------

* Flits of 64 bytes in two beats of 256 bits, word k of a beat in bits
  64k+63 to 64k, with valid and ready handshakes on both directions.
* On transmit, beats may come with gaps. ``tx_flit_ready`` is 0 during core
  reset. After ``ptx_rst_n`` asserts, it falls within 11 core cycles, and it
  stays 0 while any lane's transmit side is down. Beats accepted before it
  falls are dealt, and their words for lanes that are down are discarded.
* On receive, the adapter should keep ``rx_flit_ready`` at 1. The receive
  direction has no flow control toward the far end, and a deskew FIFO can
  overflow when ``rx_flit_ready`` stays 0 for more than about 45 cycles at
  full rate (6 cycles in the worst case of mixed weights). An overflow is
  counted and the stream resynchronizes, losing flits.
* Flits that the block cannot deliver correctly are dropped and counted, not
  delivered with a flag, so the adapter must recover them by its own means.

Scan
----

The mode is set by two pins. ``scan_mode`` is static and must not change
while any clock runs. ``scan_en`` selects shift or capture between loads.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Conditions in the block's constraints
   * - func
     - 0
     - 0
     - ``scan_clk`` and ``scan_in`` held at 0. Signed off.
   * - shift
     - 1
     - 1
     - ``scan_clk`` at all roots, period 10 ns (100 MHz). The functional
       clocks held at 0 and the reset pins held at 1. Signed off.
   * - capture
     - 1
     - 0
     - Every flop takes its functional input on ``scan_clk``. Not signed off
       as a mode, but it must work (specification, "Modes").

While ``scan_mode`` is 1, the reset synchronizers' outputs are held released,
and a reset pin cannot reset the chains during a load or a capture. The shift
constraints nevertheless hold the reset pins at 1 and time no path from them,
because the tester asserts a reset only between loads. Each ``scan_out`` is
an AND of ``scan_mode`` and its chain's last flop, and it is 0 while
``scan_mode`` is 0.

The block has 28 chains on ``scan_in[27:0]`` and ``scan_out[27:0]``. The
flop counts below were read from the stitched chains of release 1.5
(``4_scan_chains.txt`` of each level).

.. list-table::
   :header-rows: 1

   * - Bit
     - Level
     - Clock
     - Flops
   * - 0, 1, 2
     - ``wbl_top``
     - core_clk
     - 2,231, 2,231 and 2,232
   * - 3
     - ``wbl_top``
     - cfg_clk
     - 251
   * - 4+3i
     - lane i
     - core_clk
     - 2,509
   * - 5+3i
     - lane i
     - rx_clk
     - 2,081
   * - 6+3i
     - lane i
     - ptx_clk
     - 274

The longest chain has 2,509 flops, and a load takes 2,509 scan_clk cycles,
25.1 us at 100 MHz. The scan flops have only an inverted output, and each
takes the inverted output of the flop before. The shift data therefore inverts
at each stage. The plain flops of the reset synchronizers (four in the top and
six in each lane) and the register file macros are not on the chains. A chain
never ends on the first stage of a synchronizer.

No chain has a lockup latch. A chain holds the flops of exactly one
functional clock, and in shift that clock's root mux passes ``scan_clk``. Each
chain thus runs on one tree from one root. The lane chains go straight to
the block's ports and never cross from a lane's tree to the top's. Hold along
the chains is repaired together with the functional paths and is checked in
the shift mode.

Hand-off views
--------------

``make handoff TOP_RUN=... LANE_RUN=...`` writes the views of both levels from
their final databases into ``build/handoff``, and ``make signoff`` builds them
once both levels' layouts exist. Before the hand-off replaces the previous one, each SDC is read back on
its level's netlist and the block netlist is linked with all timing models.

.. list-table::
   :header-rows: 1

   * - Files
     - Content
   * - ``wbl_top.gds``
     - The routed block with the eight lanes merged. The kit has no GDS for
       the ``fakeregfile_128x64`` macros, which stand as empty cells.
   * - ``wbl_top.lef``, ``wbl_lane.lef``
     - Abstracts of the block and of the routed lane. The block's abstract
       covers M1 to M7 as obstructions and gives the M7 straps as ``VDD``
       and ``VSS`` pins.
   * - ``wbl_top_SS.lib``, ``wbl_top_TT.lib``, ``wbl_top_FF.lib``, and the
       same three for ``wbl_lane``
     - One timing model per corner (see below).
   * - ``wbl_top.v``, ``wbl_lane.v``, ``wbl_top_lanes.v``
     - The routed netlists of the top, with the lanes as ``wbl_lane``
       instances, and of the lane with its fillers and taps. The third file
       holds both.
   * - ``wbl_top.spef``, ``wbl_lane.spef``
     - One extraction per level, used at all three corners. The kit's
       extraction rules hold a single RC model, and the parasitics are the
       same at each corner.
   * - ``wbl_top_func.sdc``, ``wbl_top_shift.sdc``, ``wbl_lane_func.sdc``,
       ``wbl_lane_shift.sdc``
     - The constraints of each mode as sign-off reads them, with times in ps
       and loads in fF. Where the three corners differ, each mode has one
       file per corner with the suffix ``_SS``, ``_TT`` or ``_FF``.
   * - ``MANIFEST.txt``
     - Each file with its level, run, corners, modes, commit and SHA-256
       checksum. The header names both runs and the commit, and says when
       tracked files had uncommitted changes.

Each timing model is written with only its own corner loaded, to keep that
corner's clock-to-output figures. It is written from the merged mode of the
constraints, which leaves ``scan_mode`` and ``scan_en`` free, and one model
therefore carries both the functional arcs and the ``scan_clk`` arcs. The chip
must set the mode by case analysis, as the SDC of each mode does. The
models have no port drivers. The top's models time the lanes by the lane
models and include the 10% derate on the register file macros, which have
only a typical view in the kit.

The port budgets count from the mean arrival of each corner's tree, and at
the top the receive inputs count from latencies taken from that tree. This is
why a mode's SDC can differ between corners.
The RTL for simulation is in ``rtl/`` and is not part of the hand-off.
