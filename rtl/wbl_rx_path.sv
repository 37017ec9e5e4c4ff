// Receive path of the top: deskew FIFOs, reassembler and reweighting controller.
module wbl_rx_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // rxb from lane 7
  input  logic [255:0] rxb_data,
  input  logic [3:0]   rxb_valid,
  input  logic [3:0]   rxb_marker,
  input  logic         rxb_phase,
  input  logic [7:0]   rxb_rx_up,
  input  logic [23:0]  rxb_grade,
  // flit receive port
  output logic         rx_flit_valid,
  input  logic         rx_flit_ready,
  output logic [255:0] rx_flit_data,
  // register values
  input  logic [11:0]  marker_wait,
  input  logic [23:0]  req_cap,
  // status and counters
  output logic [3:0]   rx_epoch,
  output logic         rx_resync,
  output logic [7:0]   rx_in_use,
  output logic [23:0]  rx_weights,
  output logic [31:0]  rx_drops,
  output logic [31:0]  overflows,
  output logic [31:0]  resyncs,
  output logic [31:0]  marker_drops,
  // transmit table and column contents
  output logic [23:0]  tx_weights,
  output logic [95:0]  tx_slot_lane,
  output logic [5:0]   tx_length,
  output logic [95:0]  tx_group,
  output logic [63:0]  tx_announce_fields,
  output logic [63:0]  tx_request_fields,
  output logic [3:0]   tx_epoch,
  output logic [2:0]   tx_countdown,
  output logic         tx_switching,
  input  logic         column_sent,
  input  logic         column_type
);

  logic [511:0] fifo_read_data;
  logic [7:0]   fifo_data_next;
  logic [7:0]   fifo_marker_next;
  logic [7:0]   fifo_bad_marker_next;
  logic [391:0] fifo_marker_fields;
  logic [7:0]   fifo_read_enable;
  logic [7:0]   fifo_discard;
  logic [7:0]   fifo_marker_pop;
  logic [7:0]   fifo_flush;
  logic [7:0]   fifo_nearly_full;
  logic [7:0]   fifo_queue_full;
  logic [7:0]   fifo_overflow;

  // DESKEW FIFOS
  for (genvar i = 0; i < 8; i++) begin : g_lane
    localparam int SLOT = i % 4;

    wbl_deskew_fifo u_fifo (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .write_valid     (rxb_valid[SLOT] && rxb_phase == 1'(i / 4)),
      .write_marker    (rxb_marker[SLOT]),
      .write_data      (rxb_data[64*SLOT +: 64]),
      .read_enable     (fifo_read_enable[i]),
      .discard         (fifo_discard[i]),
      .flush           (fifo_flush[i]),
      .marker_pop      (fifo_marker_pop[i]),
      .read_data       (fifo_read_data[64*i +: 64]),
      .data_next       (fifo_data_next[i]),
      .marker_next     (fifo_marker_next[i]),
      .bad_marker_next (fifo_bad_marker_next[i]),
      .marker_fields   (fifo_marker_fields[49*i +: 49]),
      .nearly_full     (fifo_nearly_full[i]),
      .queue_full      (fifo_queue_full[i]),
      .overflow        (fifo_overflow[i])
    );
  end

  // OVERFLOW COUNT
  // The overflows are registered before they are added, and the upper 24 bits of the count keep
  // their successor precomputed, so no carry runs through all 32 bits in one cycle.
  logic [7:0]  overflow_events;
  logic [3:0]  overflow_count;
  logic [8:0]  overflows_low;
  logic [23:0] overflows_high_next;

  always_comb begin
    overflow_count = '0;
    for (int i = 0; i < 8; i++) overflow_count = overflow_count + 4'(overflow_events[i]);
  end

  assign overflows_low = {1'b0, overflows[7:0]} + 9'(overflow_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_events <= '0;
      overflows <= '0;
      overflows_high_next <= 24'd1;
    end else begin
      overflow_events <= fifo_overflow;
      overflows[7:0] <= overflows_low[7:0];
      if (overflows_low[8]) begin
        overflows[31:8] <= overflows_high_next;
        overflows_high_next <= overflows_high_next + 24'd1;
      end
    end
  end

  // REASSEMBLER
  logic         resync;
  logic         table_wait;
  logic         table_swap;
  logic [104:0] next_slot_lane;
  logic [95:0]  next_group;
  logic [5:0]   next_length;
  logic         stream_error;
  logic         column_valid;
  logic [31:0]  column_fields;
  logic [7:0]   column_lanes;
  logic         column_slip;
  logic         column_resync;
  logic [7:0]   lane_lost;

  wbl_reassembler u_reassembler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fifo_read_data       (fifo_read_data),
    .fifo_data_next       (fifo_data_next),
    .fifo_marker_next     (fifo_marker_next),
    .fifo_bad_marker_next (fifo_bad_marker_next),
    .fifo_marker_fields   (fifo_marker_fields),
    .fifo_nearly_full     (fifo_nearly_full),
    .fifo_queue_full      (fifo_queue_full),
    .fifo_overflow        (fifo_overflow),
    .fifo_read_enable     (fifo_read_enable),
    .fifo_discard         (fifo_discard),
    .fifo_marker_pop      (fifo_marker_pop),
    .fifo_flush           (fifo_flush),
    .rx_up                (rxb_rx_up),
    .marker_wait          (marker_wait),
    .resync               (resync),
    .table_wait           (table_wait),
    .rx_weights           (rx_weights),
    .table_swap           (table_swap),
    .next_slot_lane       (next_slot_lane),
    .next_group           (next_group),
    .next_length          (next_length),
    .resync_request       (stream_error),
    .column_valid         (column_valid),
    .column_fields        (column_fields),
    .column_lanes         (column_lanes),
    .column_slip          (column_slip),
    .column_resync        (column_resync),
    .in_use               (rx_in_use),
    .lane_lost            (lane_lost),
    .rx_flit_valid        (rx_flit_valid),
    .rx_flit_ready        (rx_flit_ready),
    .rx_flit_data         (rx_flit_data),
    .rx_drops             (rx_drops),
    .marker_drops         (marker_drops)
  );

  // REWEIGHTING
  wbl_reweight_ctrl u_reweight_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .column_valid       (column_valid),
    .column_fields      (column_fields),
    .column_lanes       (column_lanes),
    .column_slip        (column_slip),
    .resync_request     (stream_error),
    .resync             (resync),
    .column_resync      (column_resync),
    .table_wait         (table_wait),
    .table_swap         (table_swap),
    .rx_epoch           (rx_epoch),
    .rx_weights         (rx_weights),
    .next_slot_lane     (next_slot_lane),
    .next_group         (next_group),
    .next_length        (next_length),
    .resyncs            (resyncs),
    .lane_lost          (lane_lost),
    .rx_up              (rxb_rx_up),
    .grade              (rxb_grade),
    .req_cap            (req_cap),
    .tx_weights         (tx_weights),
    .tx_slot_lane       (tx_slot_lane),
    .tx_length          (tx_length),
    .tx_group           (tx_group),
    .tx_announce_fields (tx_announce_fields),
    .tx_request_fields  (tx_request_fields),
    .tx_epoch           (tx_epoch),
    .tx_countdown       (tx_countdown),
    .tx_switching       (tx_switching),
    .column_sent        (column_sent),
    .column_type        (column_type)
  );

  assign rx_resync = resync;

endmodule
