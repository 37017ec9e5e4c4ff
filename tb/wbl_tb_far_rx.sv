module wbl_tb_far_rx (
  input  logic         ptx_clk,
  input  logic         ptx_rst_n,
  input  logic [7:0]   ptx_valid,
  input  logic [511:0] ptx_data
);
  import wbl_model_pkg::*;
  import wbl_tb_env_pkg::*;

  int          count [LANES];
  bit          fields_next [LANES];
  bit          seed_next [LANES];
  logic [63:0] seed_expected [LANES];
  bit          seed_known [LANES];    // a seed came since the lane's restart
  longint      since_reset = 0;       // ptx_clk cycles since ptx_rst_n rose
  bit          count_unknown [LANES];
  bit          restarted [LANES];
  logic [2:0]  paced [LANES];
  int          pace_weight [LANES];
  bit          escaped [LANES];   // the next word is data whatever its value
  bit          timer_reported = 0;
  bit          interval_reported = 0;
  real         column_time [16];  // lane 0 header of each column number
  real         marker_time [LANES];

  // A column leaves the dut up to a full transmit backlog after it is written, and it may wait for a
  // flit boundary, so the idle count seen between two headers can exceed MARKER_TIMER by that much.
  localparam longint TIMER_SLACK = 128;

  // Two headers of lane 0 can be closer than the columns behind them by the spread of the transmit backlog
  localparam real SPACING_SLACK_NS = 60.0;

  initial begin
    for (int i = 0; i < LANES; i++) begin
      count[i] = 0;
      fields_next[i] = 0;
      seed_next[i] = 0;
      seed_known[i] = 0;
      escaped[i] = 0;
      marker_time[i] = 0.0;
      count_unknown[i] = 1;
      restarted[i] = 0;
      paced[i] = '0;
      pace_weight[i] = 4;
      fr_descrambler[i] = new();
    end
  end

  function automatic void report(input string text);
    if (tx_loss_open) bench_note({"tx: ", text});
    else bench_error({"tx: ", text});
  endfunction

  // A seed lies one step from the lane's previous seed for every ptx_clk cycle between them. The first
  // one after a ptx reset lies no more steps from all ones than ptx_clk cycles have passed since the
  // release, as the generator starts behind the reset synchronizer and the output stages are unknown.
  function automatic void check_seed(input int i, input logic [63:0] word);
    if (seed_known[i]) begin
      if (word != seed_expected[i])
        report($sformatf("lane %0d sent seed %h, %h follows from its previous seed", i, word, seed_expected[i]));
    end else begin
      logic [63:0] state;
      bit found;
      state = SEED_START;
      found = 0;
      for (longint n = 0; n <= since_reset && !found; n++) begin
        found = state == word;
        state = seed_step(state);
      end
      if (!found) report($sformatf("lane %0d sent seed %h, not within %0d steps of all ones after the ptx reset", i, word, since_reset));
    end
    seed_expected[i] = word;
    seed_known[i] = 1;
  endfunction

  // LINE DECODE
  // Sampled at the falling edge, where the lane outputs are stable
  always @(negedge ptx_clk) begin
    since_reset = ptx_rst_n ? since_reset + 1 : 0;
    if (!fr_valid_required) begin
      fr_idle_cycles = 0;
      timer_reported = 0;
      interval_reported = 0;
    end
    for (int i = 0; i < LANES; i++) begin
      logic [63:0] word;
      bit data_sent;
      word_kind_t kind;
      int distance;
      word = ptx_data[64*i +: 64];
      data_sent = 0;
      seed_expected[i] = seed_step(seed_expected[i]);
      if (!ptx_valid[i] || fr_line_ignored) begin
        if (fr_valid_required) report($sformatf("ptx_valid[%0d] low", i));
        // the lane restarted, so the reassembly starts again at the next column
        if (!restarted[i]) begin
          fr.resync = 1;
          fr.fill = 0;
          fr.expect_countdown = 7;
        end
        fields_next[i] = 0;
        seed_next[i] = 0;
        seed_known[i] = 0;
        escaped[i] = 0;
        fr_descrambler[i].restart();
        count_unknown[i] = 1;
        restarted[i] = 1;
        paced[i] = '0;
        continue;
      end
      kind = word_kind(word, distance);
      if (escaped[i]) kind = WORD_DATA;
      if (seed_next[i]) begin
        seed_next[i] = 0;
        check_seed(i, word);
        fr_descrambler[i].seed(word);
      end else if (fields_next[i]) begin
        fields_next[i] = 0;
        seed_next[i] = 1;
        if (!fields_good(word, i)) begin
          report($sformatf("lane %0d sent a bad fields word %h", i, word));
        end else begin
          marker_t m;
          m = fields_decode(word);
          if (!count_unknown[i] && int'(m.count) != count[i] % 512)
            report($sformatf("lane %0d marker count %0d after %0d data words", i, m.count, count[i]));
          count_unknown[i] = 0;
          count[i] = 0;
          if (!m.request && (m.countdown == COUNTDOWN_NONE || m.countdown == 0) && weight_of(m.weights, i) != pace_weight[i]) begin
            pace_weight[i] = weight_of(m.weights, i);
            paced[i] = '0;
          end
          if (i == 0) column_time[m.column] = marker_time[0];
          fr.lane_queue[i].push_back({1'b1, word});
        end
      end else if (kind == WORD_HEADER) begin
        if (distance != 0) report($sformatf("lane %0d sent a header with %0d bits wrong", i, distance));
        fields_next[i] = 1;
        restarted[i] = 0;
        marker_time[i] = $realtime;

        if (i == 0) begin
          fr_idle_cycles = 0;
          timer_reported = 0;
        end
      end else if (kind == WORD_ESCAPE) begin
        if (distance != 0) report($sformatf("lane %0d sent an escape with %0d bits wrong", i, distance));
        escaped[i] = 1;
        fr_escapes[i]++;
      end else if (kind == WORD_DATA) begin
        if (!escaped[i] && needs_escape(word))
          report($sformatf("lane %0d sent data word %h, near a control pattern, without an escape", i, word));
        if (escaped[i] && !needs_escape(word))
          report($sformatf("lane %0d sent an escape before data word %h, which needs none", i, word));
        escaped[i] = 0;
        if (restarted[i] && fr_started)
          bench_error($sformatf("tx: lane %0d sent data before the first marker after its restart", i));
        restarted[i] = 0;
        if ($countones(paced[i]) >= pace_weight[i])
          report($sformatf("lane %0d sent more than %0d data words in 4 cycles", i, pace_weight[i]));
        fr.lane_queue[i].push_back({1'b0, fr_descrambler[i].receive(word)});
        count[i]++;
        data_sent = 1;
      end
      paced[i] = {paced[i][1:0], data_sent};
    end

    // MARKER_TIMER: idle cycles that the bench knows of
    if (fr_valid_required && !timer_reported && fr_idle_cycles > timer_in_force(fr_timer_cycles) + TIMER_SLACK) begin
      report($sformatf("no lane 0 header after %0d idle cycles of the dut, MARKER_TIMER %0d", fr_idle_cycles, fr_timer_cycles));
      timer_reported = 1;
    end

    // reassembly
    fr.step();

    // AM_INTERVAL: stream words read since the last column
    if (fr_valid_required && !fr.resync && !interval_reported && fr.words_since_column > interval_in_force(fr_am_interval) + FLIT_WORDS) begin
      report($sformatf("no column after %0d stream words, AM_INTERVAL %0d", fr.words_since_column, fr_am_interval));
      interval_reported = 1;
    end
    while (fr.columns_out.size() != 0) begin
      marker_t m;
      longint spacing;
      m = fr.columns_out.pop_front();
      spacing = fr.spacing_out.pop_front();
      fr_columns++;
      interval_reported = 0;
      if (spacing > interval_in_force(fr_am_interval))
        report($sformatf("column %0d after %0d stream words, AM_INTERVAL %0d", m.column, spacing, fr_am_interval));

      // minimum spacing, from either the stream words or the idle cycles
      if (spacing >= 0 && spacing < MIN_AM_INTERVAL && fr_valid_required) begin
        real gap;
        gap = column_time[m.column] - column_time[4'(m.column - 1)];
        if (gap < MIN_MARKER_TIMER * core_period - SPACING_SLACK_NS) begin
          report($sformatf("column %0d after %0d stream words and %0.1f ns, closer than %0d words or %0d idle cycles", m.column, spacing, gap,
                           MIN_AM_INTERVAL, MIN_MARKER_TIMER));
          fr_close_columns++;
        end
      end
      if (m.request) begin
        fe_request_seen(m);
      end
    end
    fe_rx_epoch = fr.epoch;
    while (fr.flits_out.size() != 0) begin
      flit_t flit;
      flit = fr.flits_out.pop_front();
      flit_arrived(DIRECTION_TX, flit);
    end
    while (fr.errors_out.size() != 0) report(fr.errors_out.pop_front());
    fr_view = fr_flit_view();
  end

endmodule
