// Striper: deals stream words into the lane staging queues, writes marker columns and packs txb.
module wbl_striper
  import wbl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ingress words
  input  logic [255:0] word_data,
  input  logic [3:0]   word_valid,
  output logic [3:0]   word_take,

  // table in force
  input  logic [95:0]  tx_slot_lane,
  input  logic [5:0]   tx_length,
  input  logic [95:0]  tx_group,
  input  logic [23:0]  tx_weights,
  input  logic [63:0]  tx_announce_fields,
  input  logic [63:0]  tx_request_fields,
  output logic         column_sent,
  output logic         column_type,

  // settings
  input  logic [16:0]  am_interval,      // in flits
  input  logic [19:0]  marker_timer,

  // lanes
  input  logic [7:0]   tx_up,
  input  logic [7:0]   credit_return,
  output logic [255:0] txb_data,
  output logic [3:0]   txb_valid,
  output logic [3:0]   txb_marker,
  output logic         txb_phase,
  output logic [31:0]  tx_drops
);

  localparam int EXTENDED_SLOTS = TABLE_SLOTS + SLOTS - 1;
  localparam logic [16:0] MIN_INTERVAL = 17'd256;   // flits, 2,048 stream words
  localparam logic [19:0] MIN_TIMER = 20'd512;

  // TABLE COPY
  // The slot table is extended by three wrapped entries, so the lanes of the group at slot p
  // are entries p to p+3 without a modulo. A group never wraps more than once because G <= L.
  logic [3*EXTENDED_SLOTS-1:0] slot_extended_next;
  logic [3*EXTENDED_SLOTS-1:0] slot_extended;
  logic [95:0]                 group_table;
  logic [5:0]                  length;
  logic [23:0]                 weights;

  for (genvar j = 0; j < EXTENDED_SLOTS; j++) begin : g_extend
    always_comb begin
      if (j < TABLE_SLOTS && 6'(j) < tx_length)
        slot_extended_next[3*j +: 3] = tx_slot_lane[3*(j % TABLE_SLOTS) +: 3];
      else if (6'(j) == tx_length) slot_extended_next[3*j +: 3] = tx_slot_lane[2:0];
      else if (6'(j) == tx_length + 6'd1) slot_extended_next[3*j +: 3] = tx_slot_lane[5:3];
      else slot_extended_next[3*j +: 3] = tx_slot_lane[8:6];
    end
  end

  always_ff @(posedge clk) begin
    slot_extended <= slot_extended_next;
    group_table <= tx_group;
    length <= tx_length;
    weights <= tx_weights;
  end

  // CONTROL STATE
  logic [4:0]  slot_pointer;
  logic [31:0] slot_select;     // slot pointer, one-hot
  logic [2:0]  position;        // stream position modulo one flit
  logic [16:0] flits_since;
  logic [16:0] am_close;
  logic [19:0] timer;
  logic        timer_due;
  logic        restart_pending;
  logic        restart_flush;
  logic        column_first;
  logic        settle;
  logic [3:0]  column;
  logic        all_up;
  logic        column_due;
  logic        closing;
  logic        column_go;
  logic        deal_allowed;
  logic [7:0]  lane_open;
  logic [7:0]  lane_blocked;    // staging queue full or no credit

  // QUEUES AND DEALT WORDS
  logic [7:0]  queue_write;
  logic [63:0] queue_data [LANES];
  logic [7:0]  queue_flush;
  logic [7:0]  queue_pop;
  logic [63:0] head_data [LANES];
  logic [7:0]  head_marker;
  logic [7:0]  queue_not_empty;
  logic [7:0]  queue_full;
  logic [1:0]  queue_data_count [LANES];
  logic [7:0]  queue_claim;
  logic [7:0]  claimed;
  logic [3:0]  dealt_slots;
  logic [2:0]  dealt_lane [SLOTS];
  logic [1:0]  dealt_rotation;
  logic [255:0] dealt_words;
  logic [63:0] marker_word;
  logic [7:0]  deal_write;

  assign all_up = &tx_up;

  // Between a transmit reset and the column that restarts the stream no lane takes a word.
  assign lane_open = tx_up & {LANES{!restart_pending && !restart_flush}};

  // GROUP AT THE SLOT POINTER
  logic [2:0] slot_lane [SLOTS];
  logic [2:0] group_size;
  logic [1:0] rotation;
  logic [3:0] word_ready;
  logic [3:0] offer;
  logic [3:0] slot_blocked;
  logic       stall;
  logic [3:0] deal;
  logic [2:0] deal_count;

  // The table lookups select with the one-hot copy of the slot pointer, which keeps them shallow.
  always_comb begin
    group_size = '0;
    for (int p = 0; p < TABLE_SLOTS; p++) begin
      if (slot_select[p]) group_size = group_size | group_table[3*p +: 3];
    end
  end
  assign rotation = position[1:0];

  for (genvar k = 0; k < SLOTS; k++) begin : g_offer
    logic [95:0] slot_window;
    logic        boundary_ok;

    assign slot_window = slot_extended[3*k +: 96];

    always_comb begin
      slot_lane[k] = '0;
      for (int p = 0; p < TABLE_SLOTS; p++) begin
        if (slot_select[p]) slot_lane[k] = slot_lane[k] | slot_window[3*p +: 3];
      end
    end
    assign word_ready[k] = word_valid[2'(rotation + 2'(k))];

    always_comb begin
      if ((column_due || restart_pending) && position == 3'd0) boundary_ok = 1'b0;
      else if (closing) boundary_ok = 4'(position) + 4'(k) < 4'd8;
      else boundary_ok = 1'b1;
    end

    assign offer[k] = group_size > 3'(k) && &word_ready[k:0] && boundary_ok && deal_allowed;
    assign slot_blocked[k] = lane_blocked[slot_lane[k]];
  end

  assign stall = |(offer & slot_blocked);
  assign deal = stall ? 4'b0000 : offer;
  assign deal_count = 3'(deal[0]) + 3'(deal[1]) + 3'(deal[2]) + 3'(deal[3]);

  for (genvar m = 0; m < SLOTS; m++) begin : g_take
    assign word_take[m] = deal[2'(2'(m) - rotation)];
  end

  // SLOT POINTER
  logic [4:0]  pointer_candidate [1:SLOTS];
  logic [31:0] select_candidate [1:SLOTS];

  for (genvar j = 1; j <= SLOTS; j++) begin : g_candidate
    logic [5:0] sum;

    assign sum = {1'b0, slot_pointer} + 6'(j);
    assign pointer_candidate[j] = sum >= length ? 5'(sum - length) : sum[4:0];
    assign select_candidate[j] = 32'd1 << pointer_candidate[j];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || column_go) begin
      slot_pointer <= '0;
      slot_select <= 32'd1;
    end else if (deal[3]) begin
      slot_pointer <= pointer_candidate[4];
      slot_select <= select_candidate[4];
    end else if (deal[2]) begin
      slot_pointer <= pointer_candidate[3];
      slot_select <= select_candidate[3];
    end else if (deal[1]) begin
      slot_pointer <= pointer_candidate[2];
      slot_select <= select_candidate[2];
    end else if (deal[0]) begin
      slot_pointer <= pointer_candidate[1];
      slot_select <= select_candidate[1];
    end
  end

  // STREAM POSITION
  logic [3:0] position_sum;

  assign position_sum = {1'b0, position} + {1'b0, deal_count};

  always_ff @(posedge clk) begin
    if (!rst_n) position <= '0;
    else position <= position_sum[2:0];
  end

  // MARKER COLUMN TRIGGERS
  // Shorter settings act as MIN_INTERVAL and MIN_TIMER, which keeps every column far enough behind
  // the last one for the receive side to deskew it with two queued markers per lane.
  always_ff @(posedge clk) begin
    am_close <= am_interval < MIN_INTERVAL ? MIN_INTERVAL - 17'd1 : am_interval - 17'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || column_go) flits_since <= '0;
    else if (position_sum[3] && flits_since != '1) flits_since <= flits_since + 17'd1;
  end

  // Only idle cycles, with no next stream word in the ingress buffer, add to the timer.
  always_ff @(posedge clk) begin
    if (!rst_n || column_go) begin
      timer <= '0;
      timer_due <= 1'b0;
    end else begin
      if (!word_ready[0] && timer != '1) timer <= timer + 20'd1;
      timer_due <= timer >= marker_timer && timer >= MIN_TIMER;
    end
  end

  // While a lane is down the striper deals no further than the next flit boundary. Once every lane is up
  // and the stream stands at a boundary, the staging queues are flushed and a column starts the stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      restart_flush <= 1'b0;
      column_first <= 1'b0;
    end else begin
      restart_pending <= !all_up || (restart_pending && position != 3'd0);
      restart_flush <= restart_pending && all_up && position == 3'd0;
      if (restart_flush) column_first <= 1'b1;
      else if (column_go) column_first <= 1'b0;
    end
  end

  assign column_due = column_first || timer_due || flits_since > am_close;
  assign closing = column_due || restart_pending || flits_since >= am_close;
  assign deal_allowed = !settle && !restart_flush;
  assign column_go = column_due && position == 3'd0 && !settle && !restart_pending && !restart_flush
                     && dealt_slots == '0 && !(|(lane_blocked & lane_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      settle <= 1'b1;
    end else begin
      if (column_go) column <= column + 4'd1;
      settle <= column_go;
    end
  end

  assign column_sent = column_go;
  assign column_type = column[0];

  // STAGING QUEUES
  // A dealt word claims its queue entry at once and is written from a register one cycle later,
  // which keeps the word crossbar out of the dealing decision. A column waits for that write.
  assign marker_word = (column[0] ? tx_request_fields : tx_announce_fields)
                       | 64'(column) << MF_COLUMN_LSB | 64'(column[0]) << MF_TYPE_BIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
      dealt_slots <= '0;
    end else begin
      claimed <= deal_write & lane_open;
      dealt_slots <= deal;
    end
  end

  always_ff @(posedge clk) begin
    dealt_lane <= slot_lane;
    dealt_rotation <= rotation;
    dealt_words <= word_data;
  end

  for (genvar q = 0; q < LANES; q++) begin : g_queue
    logic [3:0]  match;
    logic [3:0]  dealt_match;
    logic [3:0]  select;
    logic [63:0] dealt_data;

    for (genvar k = 0; k < SLOTS; k++) begin : g_match
      assign match[k] = deal[k] && slot_lane[k] == 3'(q);
      assign dealt_match[k] = dealt_slots[k] && dealt_lane[k] == 3'(q);
    end

    for (genvar m = 0; m < SLOTS; m++) begin : g_select
      assign select[m] = dealt_match[2'(2'(m) - dealt_rotation)];
    end

    always_comb begin
      dealt_data = '0;
      for (int m = 0; m < SLOTS; m++) begin
        if (select[m]) dealt_data = dealt_data | dealt_words[64*m +: 64];
      end
    end

    assign deal_write[q] = |match;
    assign queue_claim[q] = (deal_write[q] || column_go) && lane_open[q];
    assign queue_write[q] = claimed[q] || (column_go && lane_open[q]);
    assign queue_data[q] = dealt_data | (column_go ? marker_word : 64'd0);
    assign queue_flush[q] = !lane_open[q];

    wbl_tx_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .claim        (queue_claim[q]),
      .write        (queue_write[q]),
      .write_marker (column_go),
      .write_data   (queue_data[q]),
      .flush        (queue_flush[q]),
      .pop          (queue_pop[q]),
      .head_data    (head_data[q]),
      .head_marker  (head_marker[q]),
      .not_empty    (queue_not_empty[q]),
      .full         (queue_full[q]),
      .data_count   (queue_data_count[q])
    );
  end

  // CREDITS
  // An entry takes its credit when it is claimed in the staging queue, so the queue counts as backlog.
  logic [4:0] outstanding [LANES];

  for (genvar q = 0; q < LANES; q++) begin : g_credit
    logic [2:0] weight;
    logic [5:0] weight_limit;
    logic [4:0] limit;

    assign weight = weights[3*q +: 3];
    assign weight_limit = {1'b0, weight, 2'b00} + 6'd1;
    assign limit = weight_limit < 6'(EB_DEPTH) ? weight_limit[4:0] : 5'(EB_DEPTH);
    assign lane_blocked[q] = queue_full[q] || outstanding[q] >= limit;

    always_ff @(posedge clk) begin
      if (!rst_n || !tx_up[q]) outstanding[q] <= '0;
      else outstanding[q] <= outstanding[q] + 5'(queue_claim[q]) - 5'(credit_return[q] && outstanding[q] != '0);
    end
  end

  // TXB BEATS
  logic next_phase;

  assign next_phase = !txb_phase;

  for (genvar q = 0; q < LANES; q++) begin : g_pop
    assign queue_pop[q] = (q >= SLOTS) == next_phase && queue_not_empty[q] && lane_open[q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txb_phase <= 1'b0;
      txb_valid <= '0;
      txb_marker <= '0;
    end else begin
      txb_phase <= next_phase;
      for (int k = 0; k < SLOTS; k++) begin
        txb_valid[k] <= next_phase ? queue_pop[k+SLOTS] : queue_pop[k];
        txb_marker[k] <= next_phase ? queue_pop[k+SLOTS] && head_marker[k+SLOTS]
                                    : queue_pop[k] && head_marker[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      txb_data[64*k +: 64] <= next_phase ? head_data[k+SLOTS] : head_data[k];
    end
  end

  // DROPPED WORDS
  logic [7:0] discarded;
  logic [1:0] flushed [LANES];
  logic [5:0] drop_sum;
  logic [8:0] tx_drops_low;
  logic [23:0] tx_drops_high_next;   // upper count plus one, so no carry runs through all 32 bits

  assign tx_drops_low = {1'b0, tx_drops[7:0]} + 9'(drop_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded <= '0;
      for (int q = 0; q < LANES; q++) flushed[q] <= '0;
      drop_sum <= '0;
      tx_drops <= '0;
      tx_drops_high_next <= 24'd1;
    end else begin
      discarded <= deal_write & ~lane_open;
      for (int q = 0; q < LANES; q++) flushed[q] <= queue_flush[q] ? queue_data_count[q] : 2'd0;
      drop_sum <= 6'(discarded[0]) + 6'(discarded[1]) + 6'(discarded[2]) + 6'(discarded[3])
                  + 6'(discarded[4]) + 6'(discarded[5]) + 6'(discarded[6]) + 6'(discarded[7])
                  + 6'(flushed[0]) + 6'(flushed[1]) + 6'(flushed[2]) + 6'(flushed[3])
                  + 6'(flushed[4]) + 6'(flushed[5]) + 6'(flushed[6]) + 6'(flushed[7]);
      tx_drops[7:0] <= tx_drops_low[7:0];
      if (tx_drops_low[8]) begin
        tx_drops[31:8] <= tx_drops_high_next;
        tx_drops_high_next <= tx_drops_high_next + 24'd1;
      end
    end
  end

endmodule
