Sweetgale-WBL integration notes
===============================

Sweetgale-WBL is delivered as one hard block, ``wbl_top``, with the eight
``wbl_lane`` partitions placed inside it. The chip sees only ``wbl_top``. Its
ports and registers are given in the interface specification, and its
behaviour in the specification. These notes cover what the chip team needs to
place it, connect it and test it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - Verilog
     - the RTL for simulation, and the routed netlist of ``wbl_top`` with the
       lanes as instances
   * - LEF
     - the abstract of ``wbl_top``: outline, pins, M1 to M7 blockages and the
       M7 supply straps
   * - DEF and GDS
     - the routed block, with the lanes and the twelve ``fakeregfile_128x64``
       macros merged
   * - Liberty
     - a timing model of ``wbl_top`` for the ``func`` and ``shift`` modes,
       derived from the signed-off block at the kit's corners
   * - SDC
     - the block constraints that the block was signed off with
   * - SPEF
     - parasitics of the routed block

The ASAP7 kit is used as installed. The macros have typical Liberty only, so
their timing carries a 10% derate in the block's sign-off, and the timing model
includes it.

Placement and pins
------------------

The block is about 683 x 112 um with lanes of ``EB_DEPTH`` 24 (see the floorplan plan). Its south edge must
face the PHY and the adapter. The PHY lanes sit under lanes 0 to 7 from west to
east, and the adapter's flit pins at the east end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order from west to east
   * - south
     - for each lane i from 0 to 7: ``rx_clk[i]``, ``rx_rst_n[i]``,
       ``rx_valid[i]``, ``rx_data[64i+63:64i]``, ``ptx_valid[i]``,
       ``ptx_data[64i+63:64i]``, with ``ptx_clk`` and ``ptx_rst_n`` between
       lanes 3 and 4. Then ``tx_flit_valid``, ``tx_flit_ready``,
       ``tx_flit_data[255:0]``, ``rx_flit_valid``, ``rx_flit_ready``,
       ``rx_flit_data[255:0]``
   * - north
     - ``scan_in`` and ``scan_out`` bits of lane i over lane i, then
       ``core_clk`` and ``core_rst_n`` at the middle, then over the east
       region ``scan_clk``, ``scan_mode``, ``scan_en``, the top's scan bits,
       ``cfg_clk``, ``cfg_rst_n`` and the ``s_axi_*`` ports
   * - west, east
     - none

Within a bus, bit 0 is at the west end. The block's supply pins are its M7
straps, and the chiplet's grid must land on every one of them. The IR budget
of the block is 1% in a lane and 2% in the top, measured from those landing
points.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and requirements
   * - ``core_clk``
     - 1.0625 GHz. The flit ports are timed against it at the block pins,
       with 400 ps input and 420 ps output delay.
   * - ``cfg_clk``
     - core_clk divided by 2 outside the block, rising on core_clk's even
       edges. The paths between the two are timed both ways, so the divider's
       output must be balanced to core_clk at the block pins.
   * - ``rx_clk[i]``
     - The PHY's recovered clock of lane i, 500 MHz within 200 ppm.
       ``rx_data`` and ``rx_valid`` change on its rising edge, with 750 ps
       input delay.
   * - ``ptx_clk``
     - The PHY transmit clock, 500 MHz, asynchronous to core_clk.
       ``ptx_data`` and ``ptx_valid`` are valid 800 ps before its next edge.
   * - ``scan_clk``
     - 100 MHz, used for shift only.

Resets
------

Every reset is active low, asserted asynchronously and released inside the
block through its own synchronizer. Each must be held for at least 64 ns. The
resets have no required order, and any of them may be asserted alone. The
chip should assert all of them at power-up and release ``core_rst_n`` last.
After the release the block sends a marker column at once, and the far end
is in step again from that column.

Scan
----

``scan_mode`` is static and selects ``scan_clk`` at every clock root. The
block has 28 chains, balanced within each lane and within the top. Each chain
stays on one clock tree, so no lockup latch is needed. ``scan_out`` is 0 while
``scan_mode`` is 0. In shift, every reset synchronizer is held released, so
the reset pins need not be driven. The macros are not in the chains.

What the block expects of the PHY
---------------------------------

* A plain serializer and deserializer, bit 0 of a word first on the line.
* On receive, one 64-bit word whenever ``rx_valid`` is 1, at any bit
  alignment and without gaps in the bit stream. The aligner finds the word
  boundary itself.
* On transmit, the PHY takes ``ptx_data`` on every ptx_clk cycle in which
  ``ptx_valid`` is 1. Once a lane's transmit side is up, it drives a word every
  cycle.
* ``rx_rst_n[i]`` asserted while lane i's recovered clock is not stable.
* At most 200 ns of skew between the eight wavelengths.

What the block expects of the adapter
-------------------------------------

* Flits of 64 bytes in two beats of 256 bits, word k of a beat in bits
  64k+63 to 64k, with valid and ready handshakes on both directions.
* On transmit, beats may come with gaps. ``tx_flit_ready`` is 0 during any
  reset of the core or transmit side and while a lane's transmit side is
  down.
* On receive, the adapter should keep ``rx_flit_ready`` at 1. The receive
  direction has no flow control toward the far end, and a deskew FIFO can
  overflow when ``rx_flit_ready`` stays 0 for more than about 45 cycles at
  full rate (6 cycles in the worst case of mixed weights). An overflow is
  counted and the stream resynchronizes, losing flits.
* Flits that the block cannot deliver correctly are dropped and counted, not
  delivered with a flag, so the adapter must recover them by its own means.
  The one exception, a single-lane table with a lost fields word at a
  switch, is described in the specification.
