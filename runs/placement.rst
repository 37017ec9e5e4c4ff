Lane and top placement
======================

These are runs lane-16d and top-f of ``runs.rst``, made with ``make
lane-abstract top-place`` at 8 threads on the RTL of 00:57, with ``scan_en``
buffered.

Floorplans
----------

The lane is sized from the scan netlist's cell area at 58%, at a height twice
its width. The top places the eight lane abstracts from the west, with 12 um
channels between them and an 8 um strip above them, and sizes its east region
so that its own cells and the twelve macros fill 52% of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells
     - Cell area (um2)
     - Utilization
   * - wbl_lane
     - 52.06 x 102.06
     - 19,967 synthesized, 20,334 placed
     - 2,923
     - 58.6% of the core
   * - wbl_top
     - 646.99 x 112.32
     - 31,293 synthesized, 46,076 placed with taps and ties
     - 5,394
     - 55.5% of the east region (140.0 um wide), macros included

The top's outline is 5.8:1. Its east region holds, from west to east, a
21.3 um band where lane 7's buses enter, deskew FIFOs 0 to 2 facing east onto a
21.3 um band, deskew FIFOs 3 to 5 facing east onto the 25.6 um reassembler band,
deskew FIFOs 6 and 7 facing west onto the same band above ingress macro 0
facing east, the 25.6 um striper band, and ingress macros 1 to 3 facing west
onto it, then a 12.8 um edge band. The flit pins sit under the east region.

Timing
------

Slow corner, 5% derates and the SDCs' uncertainty, ideal clocks. The lane
views at the top carry clock trees built in the view session (see
``lane_abstract.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - wbl_lane
     - core_clk
     - +104.1
     - 0
     - +0.7
   * - wbl_lane
     - rx_clk
     - +169.7
     - 0
     - -7.3
   * - wbl_lane
     - ptx_clk
     - +357.3
     - 0
     - +41.4
   * - wbl_top
     - core_clk
     - -503.1
     - -302,649
     - -7.2
   * - wbl_top
     - cfg_clk
     - +291.5
     - 0
     - +22.1
   * - wbl_top
     - ptx_clk
     - +925.2
     - 0
     - +114.3
   * - wbl_top
     - rx_clk_0 to rx_clk_7
     - +1,135.3
     - 0
     - -3.7

The lane meets every clock. The top misses core_clk by 503 ps, 53% of the
period, against the aim of 5% (-47 ps). On the top RTL of 00:27 (run top-d) the
miss was 268 ps, with the same paths in front.

Setup repair trial
------------------

The flow has no setup repair at placement. To see how far repair alone goes,
we ran ``repair_timing -setup`` and ``detailed_placement`` on the placed top of
run top-d in a scratch session. After 131 s core_clk was at -151.1 ps (TNS -18,397 ps),
with 77 buffers, 890 resized cells (742 of them a threshold swap) and
RSZ-0062 (unable to repair all violations). The top therefore needs the RTL
changes below, and repair can then take the rest.

Long paths in the RTL
---------------------

Top, core_clk, run top-f (20 to 25 logic levels each):

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Path
     - Module
   * - -503.1
     - lane 7's ``rxb_out_rx_up`` through the in-use set, the column pop and
       the resynchronization into the event counters ``marker_drops``,
       ``overflows``, ``rx_drops`` and ``resyncs``, with the events decoded in
       the same cycle as the 32-bit add and no register where ``rxb`` enters
       the top (``rx_resync`` led this group in top-d, at -268.3)
     - ``wbl_rx_path.sv``, ``wbl_reassembler.sv``
   * - -478.9
     - the same ``rx_up`` bits into the marker queues (``fifo_marker_fields``,
       ``marker_count``, ``head_position``) and the FIFO clock gates
     - ``wbl_rx_path.sv``, ``wbl_deskew_fifo.sv``
   * - -299.8
     - the reassembler's group sum to the deskew FIFO read pointers and the
       macros' read address, the one-cycle slot pointer update
     - ``wbl_reassembler.sv``, ``wbl_deskew_fifo.sv``
   * - -215.6
     - the striper's ``slot_select`` to the ingress read pointers and address,
       and to itself
     - ``wbl_striper.sv``, ``wbl_flit_ingress.sv``

Registering the event pulses before the counters add them, and registering the
``rxb`` status fields where they enter the top, would remove the two worst
groups. The slot pointer and the striper's dealing are one-cycle loops by
design, so their occupancy and credit compares need to be computed a cycle
ahead.

Lane, each with margin: ``rxb_in_phase`` to ``rxb_out_marker`` and
``rxb_out_data`` through the slot select of the chain stop
(``wbl_lane_chain.sv``, +104.1 ps on core_clk with a 300 ps input budget), the
``lane_id`` strap bound into the receive buffer (+169.7 ps on rx_clk), and the
aligner offset through the shifter and descrambler into the receive buffer
(``wbl_lane_aligner.sv``, +555.4 ps on rx_clk).
