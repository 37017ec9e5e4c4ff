Sweetgale-WBL interface
=======================

All ports are active high unless the name ends in ``_n``. Bit 0 of a 64-bit
line word is sent first.

Block ports (``wbl_top``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, core_clk / 2
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register domain reset
   * - ``rx_clk``
     - in
     - 8
     -
     - recovered clock of lane i
   * - ``rx_rst_n``
     - in
     - 8
     - async
     - receive reset of lane i
   * - ``rx_valid``
     - in
     - 8
     - rx_clk[i]
     - new word on lane i
   * - ``rx_data``
     - in
     - 512
     - rx_clk[i]
     - lane i in bits 64i+63 to 64i
   * - ``ptx_clk``
     - in
     - 1
     -
     - PHY transmit clock
   * - ``ptx_rst_n``
     - in
     - 1
     - async
     - transmit reset of all lanes
   * - ``ptx_valid``
     - out
     - 8
     - ptx_clk
     - lane i sends a word
   * - ``ptx_data``
     - out
     - 512
     - ptx_clk
     - lane i in bits 64i+63 to 64i
   * - ``tx_flit_valid``, ``tx_flit_ready``, ``tx_flit_data[255:0]``
     - in, out, in
     -
     - core_clk
     - transmit flit beats, word k in bits 64k+63 to 64k
   * - ``rx_flit_valid``, ``rx_flit_ready``, ``rx_flit_data[255:0]``
     - out, in, out
     -
     - core_clk
     - receive flit beats
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - cfg_clk
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - cfg_clk
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - cfg_clk
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - cfg_clk
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - cfg_clk
     - read data
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects scan_clk at every clock root
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable, test enable of every clock gate
   * - ``scan_in``
     - in
     - 28
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 28
     - scan_clk
     - chain outputs, 0 unless scan_mode is 1

Scan chains: bits 2:0 are the top's core_clk chains and bit 3 its cfg_clk
chain. Bits 4+3i, 5+3i and 6+3i are lane i's core, rx and ptx chains.

Lane ports (``wbl_lane``)
-------------------------

The lane's PHY, clock and reset ports keep the block's names without the lane
index (``rx_clk``, ``rx_rst_n``, ``rx_valid``, ``rx_data[63:0]``, ``ptx_clk``,
``ptx_rst_n``, ``ptx_valid``, ``ptx_data[63:0]``, ``core_clk``,
``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[2:0]``,
``scan_out[2:0]``), plus ``lane_id[2:0]`` (a strap, tied at the top) and the
chain buses below. Each bus has an ``_in`` and an ``_out`` copy of every field
(``txb_in_data``, ``txb_out_data`` and so on). All chain bus ports are on
core_clk, and every ``_out`` port is driven from a register.

``txb`` (travels west):

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - ``txb_*_data``
     - 256
     - slot k in bits 64k+63 to 64k
   * - ``txb_*_valid``
     - 4
     - slot k holds a word
   * - ``txb_*_marker``
     - 4
     - slot k holds a marker; its data carries column, epoch, type, countdown and weights in the fields word positions, the rest 0
   * - ``txb_*_phase``
     - 1
     - 0: slot k is lane k; 1: slot k is lane k+4
   * - ``txb_*_req_valid``
     - 1
     - register request
   * - ``txb_*_req_write``
     - 1
     - 1 write, 0 read
   * - ``txb_*_req_lane``
     - 3
     - addressed lane
   * - ``txb_*_req_addr``
     - 4
     - lane register index
   * - ``txb_*_req_wdata``
     - 32
     - write data
   * - ``txb_*_req_tag``
     - 4
     - request tag

``rxb`` (travels east):

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - ``rxb_*_data``
     - 256
     - slot k in bits 64k+63 to 64k
   * - ``rxb_*_valid``
     - 4
     - slot k holds a word
   * - ``rxb_*_marker``
     - 4
     - slot k holds a marker entry: fields word bits 63:16 (zero in a bad marker), bits 15:2 zero, bit 1 bad, bit 0 slip
   * - ``rxb_*_phase``
     - 1
     - as on ``txb``
   * - ``rxb_*_credit``
     - 8
     - bit i: one credit returned by lane i this cycle
   * - ``rxb_*_rx_up``
     - 8
     - bit i: lane i's receive side is up
   * - ``rxb_*_tx_up``
     - 8
     - bit i: lane i's transmit side is up
   * - ``rxb_*_grade``
     - 24
     - lane i's grade in bits 3i+2 to 3i
   * - ``rxb_*_rsp_valid``
     - 1
     - register response
   * - ``rxb_*_rsp_err``
     - 1
     - the access failed
   * - ``rxb_*_rsp_tag``
     - 4
     - tag of the request answered
   * - ``rxb_*_rsp_rdata``
     - 32
     - read data

Registers
---------

Byte addresses on ``s_axi``. Address bits 1:0 are ignored. The top registers
lie at 0x000 to 0x038 and the lane registers at 0x400 to 0x5FC. Addresses
0x03C to 0x3FC and 0x600 to 0xFFC are unmapped. Writes to read-only registers
and to unmapped addresses get OKAY and change nothing. Reads of unmapped
addresses return 0 with OKAY. Bits that no field names read 0, and writes to
them are ignored. ``wstrb`` is honoured per byte on top registers. Lane writes
are done only when ``wstrb`` is 4'b1111, otherwise they end with SLVERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5747_0100
     - identification
   * - 0x004
     - ``AM_INTERVAL``
     - RW
     - 32768
     - 19:3 stream words between columns, in flits, bits 2:0 read 0. A value below 2,048 words acts as 2,048
   * - 0x008
     - ``MARKER_TIMER``
     - RW
     - 4096
     - 19:0 idle core cycles after which a column is sent. A value below 512 acts as 512
   * - 0x00C
     - ``MARKER_WAIT``
     - RW
     - 288
     - 11:0 core cycles a head marker waits for its column
   * - 0x010
     - ``REQ_CAP``
     - RW
     - 0x0092_4924
     - 3i+2:3i highest weight requested for lane i
   * - 0x014
     - ``TX_STATE``
     - RO
     - 0x70
     - 3:0 transmit epoch in force, 6:4 countdown of the next announce (7 none), 8 switch under way
   * - 0x018
     - ``TX_TABLE``
     - RO
     - 0x0092_4924
     - transmit weights in force
   * - 0x01C
     - ``RX_STATE``
     - RO
     - 0x10
     - 3:0 receive epoch, 4 resynchronizing, 15:8 in-use lanes, 23:16 receive up, 31:24 transmit up
   * - 0x020
     - ``RX_TABLE``
     - RO
     - 0x0092_4924
     - receive weights in force
   * - 0x024
     - ``GRADES``
     - RO
     - 0
     - lane grades as reported on ``rxb``
   * - 0x028
     - ``TX_DROPS``
     - RO
     - 0
     - words discarded for lanes whose transmit side was down
   * - 0x02C
     - ``RX_DROPS``
     - RO
     - 0
     - flits dropped by the reassembler
   * - 0x030
     - ``OVERFLOWS``
     - RO
     - 0
     - deskew FIFO and marker queue overflows
   * - 0x034
     - ``RESYNCS``
     - RO
     - 0
     - resynchronizations, slips included
   * - 0x038
     - ``MARKER_DROPS``
     - RO
     - 0
     - head markers dropped after ``MARKER_WAIT``, while resynchronizing
       with a nearly full FIFO or a second marker queued, or because they
       are bad
   * - 0x400 + 0x40 i + 4 r
     - lane i register r (r from 0 to 15)
     - see below
     -
     -

Counters are 32 bits, wrap from 0xFFFF_FFFF to 0 without a flag, and are
cleared only by core reset. The read-write registers are reset by cfg reset.

Lane registers (index r):

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``LANE_STATUS``
     - RO
     -
     - 0 rx up, 1 tx up, 2 locked, 5:3 grade, 11:6 bit offset, 14:12 lane_id, 18:16 transmit weight
   * - 1
     - ``MON_WINDOW``
     - RW
     - 256
     - 15:0 control words per monitor window
   * - 2
     - ``MON_LIMITS``
     - RW
     - 0x8020_0802
     - 7:0 LIMIT4, 15:8 LIMIT3, 23:16 LIMIT2, 31:24 LIMIT1
   * - 3
     - ``ERR_BITS``
     - RO
     - 0
     - bits in error in recognized control words
   * - 4
     - ``CRC_ERRORS``
     - RO
     - 0
     - fields words that failed their checks
   * - 5
     - ``SLIPS``
     - RO
     - 0
     - markers whose count differed
   * - 6
     - ``LOCK_LOSSES``
     - RO
     - 0
     - times lock was lost

Lane register indices 7 to 15 are sent to the lane like the others. Reads
return 0, and writes change nothing. Both end with OKAY.

Lane counters count in their own clock domain and read as a value they held
at some time during the access. Every lane register, ``MON_WINDOW`` and
``MON_LIMITS`` included, is reset by core reset. The monitor takes a new
``MON_WINDOW`` or ``MON_LIMITS`` a few rx_clk cycles after the write or the
core reset (specification, "Receive lane" and "Elastic buffers"). The counters
are also cleared by the lane's rx reset, and the grade and bit offset in
``LANE_STATUS`` read 0 a few core cycles after it asserts.

Simultaneous requests
---------------------

Where two requests can meet on one address or resource, the outcome is as
below. Where the table says the order is free, the bench must accept either
outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write both ready in one cycle
     - The write is done first, then the read. A read of the register being
       written returns the new value.
   * - Two writes to one register
     - Done in the order of their address handshakes, since the slave takes
       one transaction at a time. The last write stays.
   * - Write address and write data in different cycles
     - Either may come first. The write is done when both have arrived, and
       ``bvalid`` follows.
   * - Read of a counter in the cycle it counts
     - Returns the value before or after the count. The order is free.
   * - Lane access while ``core_rst_n`` is asserted
     - No request is sent and the access ends with SLVERR. A lane access
       whose address (and data, for a write) is taken within two cfg_clk
       cycles after ``core_rst_n`` is released can also end with SLVERR.
   * - ``core_rst_n`` asserted during a lane access
     - The access ends with SLVERR once the reset reaches the register file.
       A response that arrives later is dropped by its tag.
   * - ``cfg_rst_n`` asserted during a lane access
     - The access is abandoned without a response. Its late response is
       dropped, because the tag counter is not cleared by cfg reset.
   * - Lane access while the lane's ``rx_rst_n`` is asserted
     - Done normally. The lane counters read 0.
   * - Lane access with no answer
     - Ends with SLVERR 64 core cycles after the request is sent. A later
       answer is dropped by its tag.
   * - AXI request during or at the end of ``cfg_rst_n``
     - The ready outputs are 0 during cfg reset. A request made in the first
       cycle after the release is taken and answered normally.
   * - Lane write with ``wstrb`` other than 4'b1111
     - Not sent. The access ends with SLVERR.
   * - Write to ``AM_INTERVAL`` or ``MARKER_TIMER`` while counting
     - The new value, or the minimum that it acts as, is compared with the
       running count from the next cycle. A value at or below the count
       gives a column at the next flit boundary.
   * - Write to ``REQ_CAP`` during a request column
     - The column being written keeps the old caps. The next request uses the
       new ones.
   * - Beat on ``tx_flit`` in the cycle a reset asserts
     - No beat is accepted while core reset is asserted. After ``ptx_rst_n``
       asserts, beats are accepted until ``tx_flit_ready`` falls (see ptx
       reset during traffic).
   * - Beat on ``rx_flit`` while core reset asserts
     - ``rx_flit_valid`` falls with the reset even if ``rx_flit_ready`` was 0.
       The beat is lost.
   * - ptx reset during traffic
     - ``tx_flit_ready`` falls within two cycles of the first lane reporting
       down, and within 11 core cycles of ``ptx_rst_n`` asserting. Beats
       accepted before that are dealt, and words for lanes that are down are
       discarded and counted in ``TX_DROPS``.
   * - Column due in the cycle a request pops
     - The column is written first. A switch that the request starts begins
       at the following announce column.
   * - ``AM_INTERVAL`` and ``MARKER_TIMER`` due in one cycle
     - One column is written and both counts restart.
   * - Marker and data word on one ``rxb`` slot
     - Cannot happen. A slot carries one entry, and the marker flag tells
       which.
   * - Credits of several lanes in one cycle
     - Each lane has its own ``rxb_credit`` bit, so all are counted.
   * - Column number, epoch and marker count wrap
     - Column numbers and epochs count modulo 16 (15 is followed by 0), and
       the marker count modulo 512. A wrap is not an error.
