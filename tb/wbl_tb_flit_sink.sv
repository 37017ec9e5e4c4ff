module wbl_tb_flit_sink (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_flit_valid,
  input  logic [255:0] rx_flit_data,
  output logic         rx_flit_ready
);
  import wbl_model_pkg::*;
  import wbl_tb_env_pkg::*;

  flit_t        flit = '0;
  int           beat = 0;
  real          first_beat_time = 0.0;
  bit           handshake = 0;   // a beat is taken at the coming rising edge
  logic [255:0] beat_data = '0;
  int           core_reset_edges = 0;
  int           cycle = 0;

  initial rx_flit_ready = 1'b0;

  // Latency runs from the capture that completes the latest word of the flit to the flit's second beat
  function automatic void measure(input flit_t data, input real second_beat_time);
    longint seq;
    int     lane;
    int     latest_beat;
    real    capture;
    real    word_beat_time;
    real    port_start;
    real    port_word_start;
    real    earliest;
    real    latency;
    if (rx_expected.size() == 0 || rx_expected[0].data != data) return;
    seq = rx_expected[0].seq;
    if (!fe_capture_time.exists(seq)) return;
    if (latency_enable) begin
      capture = fe_capture_time[seq];
      lane = fe_capture_lane[seq];
      latest_beat = (fe_capture_word[seq] < 4) ? 0 : 1;
      word_beat_time = latest_beat ? second_beat_time : first_beat_time;

      // waits included
      latency = (second_beat_time - capture) / core_period;
      latency_count++;
      latency_sum += latency;
      if (latency > latency_max) latency_max = latency;
      latency = (word_beat_time - capture) / core_period;
      word_beat_latency_sum += latency;
      if (latency > word_beat_latency_max) word_beat_latency_max = latency;

      // Flits leave in order at one beat a cycle, so a flit's second beat leaves at the earliest two cycles
      // after its predecessor's. A flit held up that way waits for the port, which is contention, and the
      // bound then counts from the predecessor's latest word plus those two cycles. The figure to the beat
      // that holds the latest word counts the beats between the two flits' beats that hold theirs.
      port_start = capture;
      port_word_start = capture;
      if (previous_seq == seq - 1) begin
        earliest = previous_capture_time + 2.0 * core_period;
        if (earliest > port_start) port_start = earliest;
        earliest = previous_capture_time + real'(2 + latest_beat - previous_capture_beat) * core_period;
        if (earliest > port_word_start) port_word_start = earliest;
      end
      previous_seq = seq;
      previous_capture_time = capture;
      previous_capture_beat = latest_beat;

      latency = (second_beat_time - port_start) / core_period;
      port_latency_sum += latency;
      latest_word_lanes[lane]++;
      if (latency > port_latency_max) begin
        port_latency_max = latency;
        port_latency_worst_lane = lane;
      end
      latency = (word_beat_time - port_word_start) / core_period;
      if (latency > port_word_beat_latency_max) port_word_beat_latency_max = latency;
    end
    fe_capture_time.delete(seq);
    fe_capture_word.delete(seq);
    fe_capture_lane.delete(seq);
  endfunction

  // Driven and sampled at the falling edge, half a cycle away from the dut's edge
  always @(negedge core_clk) begin
    bit ready;
    real edge_time;
    edge_time = $realtime - core_period / 2.0;

    // beat taken at the rising edge just passed
    if (handshake) begin
      if (core_reset_edges >= 2) bench_error("rx_flit beat taken during core reset");
      rx_words_delivered += 4;
      if (beat == 0) begin
        flit[255:0] = beat_data;
        first_beat_time = edge_time;
        beat = 1;
      end else begin
        flit[511:256] = beat_data;
        beat = 0;
        measure(flit, edge_time);
        flit_arrived(DIRECTION_RX, flit);
      end
    end
    if (rx_flit_valid && core_reset_edges >= 2) bench_error("rx_flit_valid high during core reset");
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (!core_rst_n) beat = 0;

    // ready pattern
    cycle++;
    case (sink_mode)
      1: ready = (cycle % sink_stall_period) >= sink_stall_cycles;
      2: ready = $urandom_range(9) != 0;
      3: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    rx_flit_ready = ready;
    handshake = ready && rx_flit_valid;
    beat_data = rx_flit_data;
  end

endmodule
