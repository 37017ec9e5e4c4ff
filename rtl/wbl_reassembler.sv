// Reassembler of the receive stream from the eight deskew FIFOs into flit beats.
module wbl_reassembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // deskew FIFOs
  input  logic [511:0] fifo_read_data,
  input  logic [7:0]   fifo_data_next,
  input  logic [7:0]   fifo_marker_next,
  input  logic [7:0]   fifo_bad_marker_next,
  input  logic [391:0] fifo_marker_fields,  // lane i in bits 49i+48:49i
  input  logic [7:0]   fifo_nearly_full,
  input  logic [7:0]   fifo_queue_full,
  input  logic [7:0]   fifo_overflow,
  output logic [7:0]   fifo_read_enable,
  output logic [7:0]   fifo_discard,
  output logic [7:0]   fifo_marker_pop,
  output logic [7:0]   fifo_flush,
  // lane state and registers
  input  logic [7:0]   rx_up,
  input  logic [11:0]  marker_wait,
  // reweighting controller
  input  logic         resync,
  input  logic         table_wait,
  input  logic [23:0]  rx_weights,
  input  logic         table_swap,
  input  logic [104:0] next_slot_lane,
  input  logic [95:0]  next_group,
  input  logic [5:0]   next_length,
  output logic         resync_request,
  output logic         column_valid,      // a column popped in the previous cycle
  output logic [31:0]  column_fields,     // its fields bits 56:25
  output logic [7:0]   column_lanes,      // lanes that popped with it
  output logic         column_slip,       // a slip bit or a gap in column numbers at that column
  input  logic         column_resync,     // handled as one popped while resynchronizing
  output logic [7:0]   in_use,
  output logic [7:0]   lane_lost,         // lost a marker or overflowed, not popped since
  // flit receive port
  output logic         rx_flit_valid,
  input  logic         rx_flit_ready,
  output logic [255:0] rx_flit_data,
  // counters
  output logic [31:0]  rx_drops,
  output logic [31:0]  marker_drops
);

  // RECEIVE TABLE IN FORCE
  logic [104:0] slot_lane;
  logic [95:0]  group;
  logic [5:0]   length;
  logic         table_clk;

  wbl_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_swap || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (table_clk)
  );

  // Reset loads the table of all weights 4 (S[p] = p mod 8, every G 4).
  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 35; j++) slot_lane[3*j +: 3] <= 3'(j % 8);
      for (int j = 0; j < 32; j++) group[3*j +: 3] <= 3'd4;
      length <= 6'd32;
    end else begin
      slot_lane <= next_slot_lane;
      group <= next_group;
      length <= next_length;
    end
  end

  // LANE STATE
  logic [7:0] weighted;
  logic [7:0] scheduled;
  logic [7:0] lane_ready;
  logic [7:0] joining;           // popped the last column late, takes part in the next pop
  logic [7:0] awaited;           // weight 0 before the last column, which it may still pop late
  logic [7:0] lane_flush;        // the lane overflowed in the previous cycle
  logic       column_hold;       // the cycle after a pop, while the controller takes the column

  always_comb begin
    for (int i = 0; i < 8; i++) weighted[i] = rx_weights[3*i +: 3] != 3'd0;
  end

  assign scheduled = in_use & weighted;

  // The slots of an awaited lane hold the reader back instead of being read as invalid, because
  // its words of this interval are still on their way behind its late marker.
  assign lane_ready = ~(in_use | awaited) | fifo_data_next;

  // OUTPUT QUEUE STATE
  logic       beat_valid;
  logic [1:0] skid_count;
  logic       beat0_due;         // beat 0 of a good flit leaves this cycle
  logic       beat1_due;         // beat 1 of that flit completes this cycle
  logic       beat1_pending;     // beat 1 waits in the assembly register
  logic [1:0] occupancy;
  logic       beat1_push;
  logic       any_push;
  logic       complete_ok;
  logic       upper_ok;

  assign occupancy = 2'(beat_valid) + skid_count;
  assign beat1_push = beat1_pending && occupancy != 2'd3;
  assign any_push = beat0_due || beat1_push;

  // The reader does not see rx_flit_ready, so it only completes a flit when beat 0 has a place
  // even if nothing leaves, and it only writes words 4 to 7 when the previous beat 1 is sure
  // to have left the assembly register by then.
  assign complete_ok = 3'(occupancy) + 3'(any_push) <= 3'd2;
  assign upper_ok = !(beat1_due && occupancy >= 2'd2) && !(beat1_pending && occupancy == 2'd3);

  // SLOT POINTER
  logic [4:0] slot_pointer;
  logic [2:0] word_count;
  logic       flit_bad;
  logic [2:0] slot_entry [35];
  logic [2:0] lane_at [4];       // lanes of the four slots at the pointer
  logic [2:0] group_size;
  logic [2:0] lane_after [1:4][4];
  logic [2:0] group_after [1:4];
  logic [3:0] slot_ready;
  logic [3:0] take;              // thermometer of the slots read this cycle
  logic       reading;
  logic [4:0] pointer_plus [5];
  logic [3:0] words_read;

  assign reading = !resync && !table_wait && !column_hold;

  // Columns lie on flit boundaries. At the first word of a flit the slot of a lane out of use is
  // read only while a scheduled lane has a data word next, which shows that the interval goes on,
  // and the reader waits there otherwise. When that slot follows the end of a flit within a group,
  // the lanes read before it in the same cycle do not count, because their next words end the flit.
  logic [7:0] flit_lanes;        // lanes at the slots that complete the current flit
  logic       data_ahead;
  logic       data_past_flit;

  always_comb begin
    flit_lanes = '0;
    for (int k = 0; k < 3; k++) begin
      if (4'(word_count) + 4'(k) < 4'd8) flit_lanes[lane_at[k]] = 1'b1;
    end
  end

  assign data_ahead = (scheduled & fifo_data_next) != 8'd0;
  assign data_past_flit = (scheduled & fifo_data_next & ~flit_lanes) != 8'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] position;
      logic       blocked;
      position = 4'(word_count) + 4'(k);
      blocked = (position >= 4'd7 && !complete_ok)
             || (position >= 4'd4 && position <= 4'd7 && !upper_ok)
             || (position == 4'd0 && !data_ahead && !in_use[lane_at[k]])
             || (position == 4'd8 && !data_past_flit && !in_use[lane_at[k]]);
      slot_ready[k] = lane_ready[lane_at[k]] && !blocked && 3'(k) < group_size;
    end
  end

  assign take[0] = reading && slot_ready[0];
  assign take[1] = take[0] && slot_ready[1];
  assign take[2] = take[1] && slot_ready[2];
  assign take[3] = take[2] && slot_ready[3];

  always_comb begin
    pointer_plus[0] = slot_pointer;
    for (int k = 1; k < 5; k++) begin
      logic [5:0] sum;
      sum = 6'(slot_pointer) + 6'(k);
      pointer_plus[k] = (sum >= length) ? 5'(sum - length) : 5'(sum);
    end
  end

  always_comb begin
    fifo_read_enable = '0;
    for (int k = 0; k < 4; k++) begin
      if (take[k] && in_use[lane_at[k]]) fifo_read_enable[lane_at[k]] = 1'b1;
    end
  end

  // COLUMN POP
  logic [7:0]  taking_part;
  logic [7:0]  required;
  logic [8:0]  reference;        // column, epoch and type of the first required lane
  logic [7:0]  agree;
  logic        pop;
  logic [7:0]  popped;
  logic [11:0] wait_count [8];
  logic [7:0]  waited;
  logic        give_up;

  assign taking_part = resync ? rx_up : scheduled;

  // A joining lane holds the column back only until a scheduled lane's marker has waited
  // MARKER_WAIT cycles or a scheduled lane's FIFO is nearly full. The column then pops without it.
  assign give_up = ((taking_part & fifo_marker_next & waited) != 8'd0)
                || ((taking_part & fifo_nearly_full) != 8'd0);
  assign required = taking_part | (resync || give_up ? 8'd0 : joining & rx_up);

  // The head markers are compared pairwise ahead of the lane sets, which then only pick the row
  // of the first required lane.
  logic [8:0] head_column [8];
  logic [7:0] same_column [8];   // same column, epoch and type at the heads of lanes i and j
  logic [7:0] first_required;

  always_comb begin
    for (int i = 0; i < 8; i++) head_column[i] = fifo_marker_fields[49*i+37 +: 9];
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) same_column[i][j] = head_column[i] == head_column[j];
    end
    reference = '0;
    first_required = '0;
    for (int i = 7; i >= 0; i--) begin
      if (required[i]) begin
        reference = head_column[i];
        first_required = 8'd1 << i;
      end
    end
    for (int i = 0; i < 8; i++) begin
      agree[i] = fifo_marker_next[i] && (same_column[i] & first_required) != 8'd0;
    end
  end

  assign pop = (|taking_part) && ((required & ~agree) == 8'd0) && !table_wait && !column_hold;
  assign popped = agree & rx_up;

  // LATE POP
  logic [8:0] last_column;       // column, epoch and type of the last pop
  logic       last_valid;
  logic [7:0] last_zero;         // lanes of weight 0 before the last column
  logic [7:0] late;
  logic [7:0] join_now;          // a late pop now puts the lane in use at once

  assign join_now = last_zero & (awaited | ~weighted);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      late[i] = last_valid && rx_up[i] && fifo_marker_next[i] && fifo_marker_fields[49*i+37 +: 9] == last_column
             && !pop && !column_hold && !table_wait;
    end
  end

  // SLIP AND EMPTY SCHEDULE
  logic slip;
  logic no_lanes;

  assign slip = reading && !pop && scheduled[lane_at[0]] && fifo_marker_next[lane_at[0]]
             && (scheduled & fifo_data_next) != 8'd0;
  assign no_lanes = reading && scheduled == 8'd0;

  // The slip bits of the scheduled lanes and the number that follows the last popped column are
  // registered in every cycle. The popped column is checked against them in the cycle after the pop,
  // which keeps the check out of the pop decision.
  logic [7:0] slip_heads;
  logic [3:0] following_column;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) slip_heads[i] <= scheduled[i] && fifo_marker_fields[49*i];
    following_column <= last_column[8:5] + 4'd1;
  end

  assign column_slip = column_valid
                    && ((slip_heads & column_lanes) != 8'd0 || last_column[8:5] != following_column);

  // MARKER WAIT
  // While resynchronizing, a head marker whose FIFO is nearly full, or that has a second marker
  // queued behind it, is dropped at once. Else the FIFO would overflow and lose the words or the
  // marker that come next, and lanes that overflow in turn could miss every common column.
  // A bad marker is dropped in the cycle it is next.
  logic [7:0] timed_out;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      timed_out[i] = fifo_bad_marker_next[i]
                  || (fifo_marker_next[i]
                      && (waited[i] || (resync && (fifo_nearly_full[i] || fifo_queue_full[i])))
                      && !(pop && popped[i]) && !late[i]);
    end
  end

  // Only a lane that takes part in pops resynchronizes the reassembler with a dropped marker or
  // an overflow. An overflowed lane is flushed, because the words it lost may lie behind a marker
  // that is still queued, and it joins again at a later column.
  assign resync_request = slip || no_lanes || ((taking_part & (timed_out | fifo_overflow)) != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_flush <= '0;
    end else begin
      lane_flush <= fifo_overflow;
    end
  end

  assign fifo_flush = ~rx_up | lane_flush;

  // The compare with MARKER_WAIT is made on the count of the next cycle and registered, which keeps
  // it out of the pop decision. A new MARKER_WAIT therefore takes effect one cycle later.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [11:0] wait_next;
      wait_next = wait_count[i] + 12'd1;
      if (!rst_n || !fifo_marker_next[i] || timed_out[i] || (pop && popped[i]) || late[i]) begin
        wait_count[i] <= '0;
        waited[i] <= marker_wait == 12'd0;
      end else begin
        wait_count[i] <= wait_next;
        waited[i] <= wait_next >= marker_wait;
      end
    end
  end

  assign fifo_marker_pop = (pop ? popped : 8'd0) | late | timed_out;

  // LOST LANES
  // A dropped marker or an overflow marks the lane until it pops again, with a column or late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_lost <= '0;
    end else begin
      lane_lost <= rx_up & (timed_out | fifo_overflow | (lane_lost & ~fifo_marker_pop));
    end
  end

  // Discarding pauses in the cycle after a pop, so the words behind a column stay in the FIFOs
  // until the weights that the controller takes from it are in force.
  assign fifo_discard = column_hold ? 8'h00 : resync ? 8'hFF : ~scheduled;

  // The wait for an awaited lane ends after MARKER_WAIT cycles, and the lane then joins later.
  logic [11:0] column_age;
  logic        age_expired;      // column_age has reached MARKER_WAIT

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      column_age <= '0;
      age_expired <= marker_wait == 12'd0;
    end else if (column_age != 12'hFFF) begin
      column_age <= column_age + 12'd1;
      age_expired <= column_age + 12'd1 >= marker_wait;
    end else begin
      age_expired <= column_age >= marker_wait;
    end
  end

  // TABLE LOOKAHEAD
  // The lanes and the group size at the slot pointer are registered. They are looked up for every
  // possible advance in parallel with the read decision, which then only selects one of them.
  always_comb begin
    for (int j = 0; j < 35; j++) slot_entry[j] = slot_lane[3*j +: 3];
    for (int n = 1; n < 5; n++) begin
      for (int k = 0; k < 4; k++) begin
        logic [2:0] window [32];
        for (int j = 0; j < 32; j++) window[j] = slot_entry[j+k];
        lane_after[n][k] = window[pointer_plus[n]];
      end
      group_after[n] = group[3*pointer_plus[n] +: 3];
    end
  end

  // A new table is only put in force after a pop, which leaves the pointer at slot 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) lane_at[k] <= 3'(k);
      group_size <= 3'd4;
    end else if (table_swap) begin
      for (int k = 0; k < 4; k++) lane_at[k] <= next_slot_lane[3*k +: 3];
      group_size <= next_group[2:0];
    end else if (pop) begin
      for (int k = 0; k < 4; k++) lane_at[k] <= slot_entry[k];
      group_size <= group[2:0];
    end else begin
      case (words_read)
        4'd1: begin
          lane_at <= lane_after[1];
          group_size <= group_after[1];
        end
        4'd2: begin
          lane_at <= lane_after[2];
          group_size <= group_after[2];
        end
        4'd3: begin
          lane_at <= lane_after[3];
          group_size <= group_after[3];
        end
        4'd4: begin
          lane_at <= lane_after[4];
          group_size <= group_after[4];
        end
        default: ;
      endcase
    end
  end

  // POINTER, FLIT AND LANE STATE
  logic [3:0] word_end;
  logic       completes;
  logic       bad_here;
  logic       bad_next;
  logic       flit_good;
  logic       flit_drop;         // a flit was dropped in the previous cycle

  always_comb begin
    words_read = 4'(take[0]) + 4'(take[1]) + 4'(take[2]) + 4'(take[3]);
    word_end = 4'(word_count) + words_read;
    completes = word_end >= 4'd8;
    bad_here = 1'b0;
    bad_next = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (take[k] && !in_use[lane_at[k]]) begin
        if (4'(word_count) + 4'(k) >= 4'd8) bad_next = 1'b1;
        else bad_here = 1'b1;
      end
    end
    flit_good = completes && !flit_bad && !bad_here;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pointer <= '0;
      word_count <= '0;
      flit_bad <= 1'b0;
      in_use <= '0;
      joining <= '0;
      awaited <= '0;
      last_valid <= 1'b0;
      column_hold <= 1'b0;
      column_valid <= 1'b0;
      beat0_due <= 1'b0;
      beat1_due <= 1'b0;
      beat1_pending <= 1'b0;
      flit_drop <= 1'b0;
    end else begin
      column_hold <= pop;
      column_valid <= pop;
      beat1_pending <= (beat1_pending && !beat1_push) || beat1_due;
      if (pop) begin
        slot_pointer <= '0;
        word_count <= '0;
        flit_bad <= 1'b0;
        beat0_due <= 1'b0;
        beat1_due <= 1'b0;
        in_use <= popped & rx_up & ~lane_flush;
        joining <= '0;
        awaited <= resync ? 8'd0 : rx_up & ~popped & ~weighted & ~lane_flush;
        last_valid <= 1'b1;
        flit_drop <= word_count != 3'd0;
      end else begin
        case (words_read)
          4'd1: slot_pointer <= pointer_plus[1];
          4'd2: slot_pointer <= pointer_plus[2];
          4'd3: slot_pointer <= pointer_plus[3];
          4'd4: slot_pointer <= pointer_plus[4];
          default: ;
        endcase
        word_count <= word_end[2:0];
        flit_bad <= completes ? bad_next : (flit_bad || bad_here);
        beat0_due <= flit_good;
        beat1_due <= flit_good;
        // A late lane joins at once if it had weight 0 and the reader has not passed its slots of the
        // new table (it is still awaited, or it has weight 0 in that table), else at the next column.
        if (resync) begin
          in_use <= in_use & rx_up & ~timed_out & ~lane_flush;
          joining <= '0;
          awaited <= '0;
        end else begin
          in_use <= (in_use | (late & join_now)) & rx_up & ~timed_out & ~lane_flush;
          joining <= (joining | (late & ~join_now)) & rx_up & ~timed_out & ~lane_flush;
          awaited <= (age_expired || column_resync) ? 8'd0 : awaited & rx_up & ~late & ~timed_out & ~lane_flush;
        end
        flit_drop <= completes && !flit_good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      column_fields <= fifo_marker_fields[49*0+10 +: 32];
      for (int i = 7; i >= 0; i--) begin
        if (required[i]) column_fields <= fifo_marker_fields[49*i+10 +: 32];
      end
      column_lanes <= popped;
      last_column <= reference;
      last_zero <= resync ? 8'd0 : ~weighted;
    end else if (column_resync) begin
      last_zero <= '0;
    end
  end

  // EVENT COUNTS
  // The events are registered before they are added, and each count keeps its upper 24 bits with
  // their successor precomputed, so no carry runs through all 32 bits in one cycle.
  logic [7:0]  timeouts;
  logic [3:0]  timeout_count;
  logic [8:0]  marker_drops_low;
  logic [8:0]  rx_drops_low;
  logic [23:0] marker_drops_high_next;
  logic [23:0] rx_drops_high_next;

  always_comb begin
    timeout_count = '0;
    for (int i = 0; i < 8; i++) timeout_count = timeout_count + 4'(timeouts[i]);
  end

  assign marker_drops_low = {1'b0, marker_drops[7:0]} + 9'(timeout_count);
  assign rx_drops_low = {1'b0, rx_drops[7:0]} + 9'(flit_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeouts <= '0;
      marker_drops <= '0;
      marker_drops_high_next <= 24'd1;
      rx_drops <= '0;
      rx_drops_high_next <= 24'd1;
    end else begin
      timeouts <= timed_out;
      marker_drops[7:0] <= marker_drops_low[7:0];
      if (marker_drops_low[8]) begin
        marker_drops[31:8] <= marker_drops_high_next;
        marker_drops_high_next <= marker_drops_high_next + 24'd1;
      end
      rx_drops[7:0] <= rx_drops_low[7:0];
      if (rx_drops_low[8]) begin
        rx_drops[31:8] <= rx_drops_high_next;
        rx_drops_high_next <= rx_drops_high_next + 24'd1;
      end
    end
  end

  // WORD PLACEMENT
  // Slot k of this cycle lands in word (word_count + k) mod 4 of the assembly register, in
  // the upper half for flit positions 4 to 7. The data arrives from the macros next cycle.
  logic [3:0] place_write;
  logic [3:0] place_upper;
  logic [2:0] place_lane [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] k;
      logic [3:0] position;
      k = 2'(j) - word_count[1:0];
      position = 4'(word_count) + 4'(k);
      place_write[j] <= !rst_n ? 1'b0 : take[k] && !pop;
      place_upper[j] <= position >= 4'd4 && position <= 4'd7;
      place_lane[j] <= lane_at[k];
    end
  end

  // FLIT ASSEMBLY
  logic [255:0] assembly_lower;
  logic [255:0] assembly_upper;

  for (genvar j = 0; j < 4; j++) begin : g_word
    logic [63:0] word;
    logic [63:0] lower_word;
    logic [63:0] upper_word;
    logic        lower_clk;
    logic        upper_clk;

    assign word = fifo_read_data[64*place_lane[j] +: 64];

    wbl_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (place_write[j] && !place_upper[j]),
      .test_enable (scan_en),
      .clk_gated   (lower_clk)
    );

    wbl_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (place_write[j] && place_upper[j]),
      .test_enable (scan_en),
      .clk_gated   (upper_clk)
    );

    always_ff @(posedge lower_clk) lower_word <= word;
    always_ff @(posedge upper_clk) upper_word <= word;

    assign assembly_lower[64*j +: 64] = lower_word;
    assign assembly_upper[64*j +: 64] = upper_word;
  end

  // BEAT REGISTER AND SKID BUFFER
  logic [255:0] push_data;
  logic [255:0] skid_data [2];
  logic         skid_head;
  logic         skid_tail;
  logic         advance;
  logic         to_skid;
  logic         from_skid;
  logic         beat_clk;

  assign push_data = beat0_due ? assembly_lower : assembly_upper;
  assign advance = !beat_valid || rx_flit_ready;
  assign from_skid = advance && skid_count != 2'd0;
  assign to_skid = any_push && !(advance && skid_count == 2'd0);

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic [255:0] entry;
    logic         skid_clk;

    wbl_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (to_skid && skid_tail == 1'(e)),
      .test_enable (scan_en),
      .clk_gated   (skid_clk)
    );

    always_ff @(posedge skid_clk) entry <= push_data;

    assign skid_data[e] = entry;
  end

  wbl_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance && (skid_count != 2'd0 || any_push)),
    .test_enable (scan_en),
    .clk_gated   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    rx_flit_data <= (skid_count != 2'd0) ? skid_data[skid_head] : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_count <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      if (advance) beat_valid <= skid_count != 2'd0 || any_push;
      skid_count <= skid_count + 2'(to_skid) - 2'(from_skid);
      if (from_skid) skid_head <= !skid_head;
      if (to_skid) skid_tail <= !skid_tail;
    end
  end

  assign rx_flit_valid = beat_valid;

endmodule
