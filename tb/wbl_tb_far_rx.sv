module wbl_tb_far_rx (
  input  logic         ptx_clk,
  input  logic [7:0]   ptx_valid,
  input  logic [511:0] ptx_data
);
  import wbl_model_pkg::*;
  import wbl_tb_env_pkg::*;

  int          count [LANES];
  bit          fields_next [LANES];
  bit          count_unknown [LANES];
  bit          restarted [LANES];
  logic [2:0]  paced [LANES];
  int          pace_weight [LANES];
  real         last_header_time = -1.0;   // lane 0, for the MARKER_TIMER check

  initial begin
    for (int i = 0; i < LANES; i++) begin
      count[i] = 0;
      fields_next[i] = 0;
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

  // LINE DECODE
  // Sampled at the falling edge, where the lane outputs are stable
  always @(negedge ptx_clk) begin
    if (!fr_valid_required) last_header_time = -1.0;
    for (int i = 0; i < LANES; i++) begin
      logic [63:0] word;
      bit data_sent;
      word = ptx_data[64*i +: 64];
      data_sent = 0;
      if (!ptx_valid[i]) begin
        if (fr_valid_required) report($sformatf("ptx_valid[%0d] low", i));
        // the lane restarted, so the reassembly starts again at the next column
        if (!restarted[i]) begin
          fr.resync = 1;
          fr.fill = 0;
          fr.expect_countdown = 7;
        end
        fields_next[i] = 0;
        fr_descrambler[i].restart();
        count_unknown[i] = 1;
        restarted[i] = 1;
        paced[i] = '0;
        continue;
      end
      if (fields_next[i]) begin
        fields_next[i] = 0;
        fr_descrambler[i].restart();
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
          fr.lane_queue[i].push_back({1'b1, word});
        end
      end else if (word == HEADER_PATTERN) begin
        fields_next[i] = 1;
        restarted[i] = 0;

        // The timer restarts at every column, so no two columns are further apart than MARKER_TIMER.
        // The slack covers a full transmit backlog and a flit boundary at either column.
        if (i == 0) begin
          if (fr_valid_required && last_header_time >= 0.0 && $realtime - last_header_time > real'(fr_timer_cycles) * core_period + 120.0)
            report($sformatf("lane 0 headers %0.1f ns apart, MARKER_TIMER %0d cycles", $realtime - last_header_time, fr_timer_cycles));
          last_header_time = $realtime;
        end
      end else if (word != IDLE_PATTERN) begin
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

    // reassembly
    fr.step();
    while (fr.columns_out.size() != 0) begin
      marker_t m;
      longint spacing;
      m = fr.columns_out.pop_front();
      spacing = fr.spacing_out.pop_front();
      fr_columns++;
      if (spacing > fr_am_interval)
        report($sformatf("column %0d after %0d stream words, AM_INTERVAL %0d", m.column, spacing, fr_am_interval));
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
  end

endmodule
