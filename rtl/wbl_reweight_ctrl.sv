// Reweighting controller for the receive countdown and the transmit table switch.
module wbl_reweight_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // popped columns and resynchronization causes
  input  logic         column_valid,
  input  logic [31:0]  column_fields,      // fields bits 56:25
  input  logic [7:0]   column_lanes,
  input  logic         column_slip,        // a slip bit or a gap in column numbers at that column
  input  logic         resync_request,
  // receive state
  output logic         resync,
  output logic         column_resync,      // the column is handled as one popped while resynchronizing
  output logic         table_wait,
  output logic         table_swap,
  output logic [3:0]   rx_epoch,
  output logic [23:0]  rx_weights,
  output logic [104:0] next_slot_lane,
  output logic [95:0]  next_group,
  output logic [5:0]   next_length,
  output logic [31:0]  resyncs,
  // request contents
  input  logic [7:0]   lane_lost,          // lost a marker or overflowed, not popped since
  input  logic [7:0]   rx_up,
  input  logic [23:0]  grade,
  input  logic [23:0]  req_cap,
  // transmit table and columns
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

  import wbl_pkg::COUNTDOWN_IDLE;
  import wbl_pkg::TYPE_ANNOUNCE;
  import wbl_pkg::TYPE_REQUEST;
  import wbl_pkg::ALL_WEIGHTS_4;

  // COLUMN FIELDS
  logic [3:0]  column_epoch;
  logic        column_request;
  logic [2:0]  column_countdown;
  logic [23:0] column_weights;
  logic        column_loadable;    // sum of weights at least 1
  logic [7:0]  column_weighted;

  assign column_epoch = column_fields[31:28];
  assign column_request = column_fields[27];
  assign column_countdown = column_fields[26:24];
  assign column_weights = column_fields[23:0];

  always_comb begin
    for (int i = 0; i < 8; i++) column_weighted[i] = column_weights[3*i +: 3] != 3'd0;
  end

  assign column_loadable = column_weighted != 8'd0;

  // RECEIVE COUNTDOWN
  logic        announce;
  logic        in_step;            // an announce popped in step without a slip
  logic        tracking;           // a countdown 3 was recorded
  logic [1:0]  expected;           // next countdown while tracking
  logic [3:0]  recorded_epoch;
  logic [23:0] recorded_weights;
  logic [3:0]  successor_epoch;    // rx_epoch + 1
  logic        contradiction;
  logic        column_error;
  logic        resync_end;
  logic        record;
  logic        advance;
  logic        switch_now;
  logic        swap_pending;
  logic        rx_build_start;
  logic        rx_build_busy;

  assign announce = column_valid && !column_request;
  assign in_step = announce && !resync && !column_slip;

  always_comb begin
    contradiction = 1'b0;
    record = 1'b0;
    advance = 1'b0;
    switch_now = 1'b0;
    if (in_step && !tracking) begin
      if (column_countdown == COUNTDOWN_IDLE) begin
        contradiction = column_epoch != rx_epoch || column_weights != rx_weights;
      end else if (column_countdown == 3'd3 && column_epoch == successor_epoch && column_loadable) begin
        record = 1'b1;
      end else begin
        contradiction = 1'b1;
      end
    end else if (in_step) begin
      if (column_countdown == 3'(expected) && column_epoch == recorded_epoch
          && column_weights == recorded_weights) begin
        advance = 1'b1;
        switch_now = expected == 2'd0;
      end else begin
        contradiction = 1'b1;
      end
    end
  end

  // A slip or a contradiction resynchronizes, and the same column is then handled as one popped
  // while resynchronizing, so an announce with countdown idle or 0 can end it at once.
  assign column_error = column_slip || contradiction;
  assign column_resync = column_valid && (resync || column_error);
  assign resync_end = column_resync && announce
                   && (column_countdown == COUNTDOWN_IDLE || column_countdown == 3'd0)
                   && (column_lanes & column_weighted) != 8'd0;

  assign rx_build_start = resync_end || record;
  assign table_swap = swap_pending && !rx_build_busy;
  assign table_wait = swap_pending;

  wbl_schedule_builder u_rx_builder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (rx_build_start),
    .weights   (column_weights),
    .busy      (rx_build_busy),
    .slot_lane (next_slot_lane),
    .group     (next_group),
    .length    (next_length)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync <= 1'b1;
      tracking <= 1'b0;
      expected <= '0;
      swap_pending <= 1'b0;
      rx_epoch <= '0;
      successor_epoch <= 4'd1;
      rx_weights <= ALL_WEIGHTS_4;
    end else begin
      if (table_swap) swap_pending <= 1'b0;
      if (resync_end || switch_now) begin
        swap_pending <= 1'b1;
        rx_epoch <= column_epoch;
        successor_epoch <= column_epoch + 4'd1;
        rx_weights <= column_weights;
      end
      if (record) begin
        tracking <= 1'b1;
        expected <= 2'd2;
        recorded_epoch <= column_epoch;
        recorded_weights <= column_weights;
      end else if (advance) begin
        tracking <= !switch_now;
        expected <= expected - 2'd1;
      end
      if (resync_request || (column_resync && !resync_end)) begin
        resync <= 1'b1;
        tracking <= 1'b0;
      end else if (resync_end) begin
        resync <= 1'b0;
        tracking <= 1'b0;
      end
    end
  end

  // RESYNCHRONIZATION COUNT
  // An entry into resynchronization is registered before it is added, and the upper 24 bits of the
  // count keep their successor precomputed, so no carry runs through all 32 bits in one cycle.
  logic        resync_entry;
  logic [8:0]  resyncs_low;
  logic [23:0] resyncs_high_next;

  assign resyncs_low = {1'b0, resyncs[7:0]} + 9'(resync_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_entry <= 1'b0;
      resyncs <= '0;
      resyncs_high_next <= 24'd1;
    end else begin
      resync_entry <= (resync_request || column_error) && !resync;
      resyncs[7:0] <= resyncs_low[7:0];
      if (resyncs_low[8]) begin
        resyncs[31:8] <= resyncs_high_next;
        resyncs_high_next <= resyncs_high_next + 24'd1;
      end
    end
  end

  // REQUEST FIELDS
  logic [23:0] requested;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] capped;
      capped = (grade[3*i +: 3] > req_cap[3*i +: 3]) ? req_cap[3*i +: 3] : grade[3*i +: 3];
      requested[3*i +: 3] = (rx_up[i] && !lane_lost[i]) ? capped : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_request_fields <= '0;
    end else begin
      tx_request_fields <= {3'd0, 4'd0, rx_epoch, TYPE_REQUEST, COUNTDOWN_IDLE, requested, 9'd0, 16'd0};
    end
  end

  // TRANSMIT SWITCH
  logic         switching;
  logic         counting;          // the new table is built and its countdown is being sent
  logic [1:0]   countdown;
  logic [3:0]   new_epoch;
  logic [23:0]  new_weights;
  logic         switch_start;
  logic         tx_build_busy;
  logic         tx_swap;
  logic [95:0]  built_slot_lane;
  logic [95:0]  built_group;
  logic [5:0]   built_length;
  logic         tx_table_clk;

  assign switch_start = column_valid && column_request && !switching
                     && column_weights != tx_weights && column_loadable;
  assign tx_swap = column_sent && column_type == TYPE_ANNOUNCE && counting && countdown == 2'd0;

  wbl_schedule_builder #(
    .ENTRIES (32)
  ) u_tx_builder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (switch_start),
    .weights   (column_weights),
    .busy      (tx_build_busy),
    .slot_lane (built_slot_lane),
    .group     (built_group),
    .length    (built_length)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switching <= 1'b0;
      counting <= 1'b0;
      countdown <= '0;
      tx_epoch <= '0;
      tx_weights <= ALL_WEIGHTS_4;
    end else if (switch_start) begin
      switching <= 1'b1;
      new_epoch <= tx_epoch + 4'd1;
      new_weights <= column_weights;
    end else if (switching && !counting && !tx_build_busy) begin
      counting <= 1'b1;
      countdown <= 2'd3;
    end else if (tx_swap) begin
      switching <= 1'b0;
      counting <= 1'b0;
      tx_epoch <= new_epoch;
      tx_weights <= new_weights;
    end else if (column_sent && column_type == TYPE_ANNOUNCE && counting) begin
      countdown <= countdown - 2'd1;
    end
  end

  wbl_clock_gate u_tx_table_gate (
    .clk         (clk),
    .enable      (tx_swap || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (tx_table_clk)
  );

  // Reset loads the table of all weights 4 (S[p] = p mod 8, every G 4).
  always_ff @(posedge tx_table_clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 32; j++) tx_slot_lane[3*j +: 3] <= 3'(j % 8);
      for (int j = 0; j < 32; j++) tx_group[3*j +: 3] <= 3'd4;
      tx_length <= 6'd32;
    end else begin
      tx_slot_lane <= built_slot_lane;
      tx_group <= built_group;
      tx_length <= built_length;
    end
  end

  // ANNOUNCE FIELDS
  assign tx_countdown = counting ? {1'b0, countdown} : COUNTDOWN_IDLE;
  assign tx_switching = switching;
  assign tx_announce_fields = {3'd0, 4'd0, counting ? new_epoch : tx_epoch, TYPE_ANNOUNCE, tx_countdown,
                               counting ? new_weights : tx_weights, 9'd0, 16'd0};

endmodule
