module wbl_tb_far_tx (
  input  logic [7:0]   rx_clk,
  output logic [7:0]   rx_valid,
  output logic [511:0] rx_data
);
  import wbl_model_pkg::*;
  import wbl_tb_env_pkg::*;

  localparam int DELAY_SIZE = 128;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [63:0] lane_data = '0;
    logic        lane_valid = 1'b0;
    logic [2:0]  paced = '0;
    int          pace_weight = 4;
    bit          fields_next = 0;
    bit          seed_next = 0;
    logic [63:0] fields_word = '0;
    logic [63:0] seed = SEED_START;
    int          generation = 0;
    logic [63:0] delay_word [DELAY_SIZE];
    longint      delay_tag [DELAY_SIZE];
    bit          delay_header [DELAY_SIZE];
    int          write_index = 0;
    logic [63:0] previous_word = '0;
    longint      previous_tag = -1;
    longint      capture_tag = -1;  // word whose last bits go out in this rx word
    int          cycles = 0;
    int          error_position = 0;
    logic [63:0] foreign_word [3];
    int          foreign_left = 0;
    bit          escape_sent = 0;   // the head data word goes out in this cycle

    assign rx_data[64*i +: 64] = lane_data;
    assign rx_valid[i] = lane_valid;

    initial begin
      fe_scrambler[i] = new();
      for (int k = 0; k < DELAY_SIZE; k++) begin
        delay_word[k] = IDLE_PATTERN;
        delay_tag[k] = -1;
        delay_header[k] = 0;
      end
    end

    function automatic logic [63:0] control_errors();
      logic [63:0] mask;
      mask = '0;
      for (int b = 0; b < fe_control_error_bits[i]; b++) mask[(error_position + 29 * b) % 64] = 1'b1;
      error_position = (error_position + 7) % 64;
      return mask;
    endfunction

    // Driven at the falling edge, because the dut's clock passes through a mux and would take
    // a change made at the rising edge in the same cycle
    always @(negedge rx_clk[i]) begin
      logic [63:0] line;
      logic [63:0] out_word;
      longint      tag;
      longint      out_tag;
      bit          header;
      bit          data_sent;
      int          read_index;
      int          offset;
      entry_t      entry;

      if (generation != fe_generation) begin
        generation = fe_generation;
        fe_scrambler[i].restart();
        seed = SEED_START;
        paced = '0;
        pace_weight = 4;
        fields_next = 0;
        seed_next = 0;
        escape_sent = 0;
      end

      // a far end in reset sends no words
      if (fe_silent) begin
        lane_valid = 1'b0;
        capture_tag = -1;
      end else begin
        // next line word
        tag = -1;
        header = 0;
        data_sent = 0;
        if (escape_sent) begin
          entry = fe_striper.lane_queue[i].pop_front();
          tag = fe_tag[i].pop_front();
          line = fe_scrambler[i].send(entry.word);
          data_sent = 1;
          escape_sent = 0;
        end else if (foreign_left > 0) begin
          line = foreign_word[3 - foreign_left];
          foreign_left--;
        end else if (fields_next) begin
          line = fields_word ^ fe_inject_fields[i];
          fe_inject_fields[i] = '0;
          fields_next = 0;
          seed_next = 1;
          fe_fields_sent[i]++;
        end else if (seed_next) begin
          line = seed;
          seed_next = 0;
          fe_scrambler[i].seed(seed);
        end else if (fe_foreign_shift[i] != 0) begin
          // Three words that carry a header and a fields word at another bit offset. At the lane
          // framing they read as data, and the queued words wait behind them.
          logic [191:0] stream;
          stream = {IDLE_PATTERN, IDLE_PATTERN, IDLE_PATTERN};
          stream[fe_foreign_shift[i] +: 128] = {fe_foreign_fields[i], HEADER_PATTERN};
          for (int k = 0; k < 3; k++) foreign_word[k] = stream[64*k +: 64];
          line = foreign_word[0];
          foreign_left = 2;
          fe_foreign_shift[i] = 0;
        end else begin
          if (fe_striper.lane_queue[i].size() == 0) fe_fill(i);
          if (fe_striper.lane_queue[i].size() != 0 && fe_striper.lane_queue[i][0].marker) begin
            marker_t m;
            entry = fe_striper.lane_queue[i].pop_front();
            void'(fe_tag[i].pop_front());
            m = fields_decode(entry.word);
            if (!m.request && (m.countdown == COUNTDOWN_NONE || m.countdown == 0)) pace_weight = weight_of(m.weights, i);
            fields_word = entry.word;
            if (!m.request && int'(m.countdown) == fe_corrupt_countdown[i]) begin
              fields_word[8] = ~fields_word[8];
              fe_corrupt_countdown[i] = -1;
            end
            fields_next = 1;
            line = HEADER_PATTERN ^ fe_inject_header[i] ^ control_errors();
            fe_inject_header[i] = '0;
            header = 1;
            fe_headers_sent[i]++;
            fe_header_fields[i] = m;
            fe_header_time[i] = $realtime;
          end else if (fe_striper.lane_queue[i].size() != 0 && $countones(paced) < pace_weight
                       && needs_escape(fe_scrambler[i].preview(fe_striper.lane_queue[i][0].word))) begin
            line = ESCAPE_WORD ^ fe_inject_escape[i];
            fe_inject_escape[i] = '0;
            fe_escapes_sent[i]++;
            escape_sent = 1;
          end else if (fe_striper.lane_queue[i].size() != 0 && $countones(paced) < pace_weight) begin
            entry = fe_striper.lane_queue[i].pop_front();
            tag = fe_tag[i].pop_front();
            line = fe_scrambler[i].send(entry.word);
            data_sent = 1;
          end else begin
            line = IDLE_PATTERN ^ fe_inject_idle[i] ^ control_errors();
            fe_inject_idle[i] = '0;
          end
        end
        paced = {paced[1:0], data_sent};

        // skew
        delay_word[write_index] = line;
        delay_tag[write_index] = tag;
        delay_header[write_index] = header;
        read_index = (write_index + DELAY_SIZE - fe_skew_words[i]) % DELAY_SIZE;
        out_word = delay_word[read_index];
        out_tag = delay_tag[read_index];
        if (delay_header[read_index]) fe_header_count[i]++;
        write_index = (write_index + 1) % DELAY_SIZE;

        // bit offset
        offset = fe_offset[i];
        if (offset == 0) begin
          lane_data = out_word;
          capture_tag = out_tag;
        end else begin
          lane_data = (out_word << offset) | (previous_word >> (64 - offset));
          capture_tag = previous_tag;
        end
        previous_word = out_word;
        previous_tag = out_tag;

        cycles++;
        lane_valid = 1'b1;
        if (fe_valid_low[i]) begin
          lane_valid = 1'b0;
          lane_data = HEADER_PATTERN;
          capture_tag = -1;
        end
      end
      seed = seed_step(seed);
    end

    // completing capture at the lane's pins
    always @(posedge rx_clk[i]) begin
      longint seq;
      if (capture_tag >= 0) begin
        seq = capture_tag / FLIT_WORDS;
        if (!fe_capture_time.exists(seq) || fe_capture_time[seq] <= $realtime) begin
          fe_capture_time[seq] = $realtime;
          fe_capture_word[seq] = int'(capture_tag % FLIT_WORDS);
          fe_capture_lane[seq] = i;
        end
      end
    end
  end

endmodule
