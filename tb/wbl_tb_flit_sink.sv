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

  // Latency runs from the capture of the latest word of the flit to the beat that holds it
  function automatic void measure(input flit_t data, input real second_beat_time);
    longint seq;
    real latency;
    if (rx_expected.size() == 0 || rx_expected[0].data != data) return;
    seq = rx_expected[0].seq;
    if (!fe_capture_time.exists(seq)) return;
    if (latency_enable) begin
      latency = ((fe_capture_word[seq] < 4) ? first_beat_time : second_beat_time) - fe_capture_time[seq];
      latency = latency / core_period;
      latency_count++;
      latency_sum += latency;
      if (latency > latency_max) latency_max = latency;
      if (fe_start_time.exists(seq)) begin
        real start_time;
        real beat_time;
        int  beat;

        // Flits leave in order, one beat a cycle, so the beat that holds a flit's latest word leaves at
        // the earliest as many cycles after the predecessor's as there are beats between them. A flit
        // held up that way waits for the port, which is contention, and the bound then counts from the
        // predecessor's latest word plus those cycles.
        beat = (fe_start_word[seq] < 4) ? 0 : 1;
        beat_time = beat ? second_beat_time : first_beat_time;
        start_time = fe_start_time[seq];
        latency = (beat_time - start_time) / core_period;
        if (latency > queued_latency_max) queued_latency_max = latency;
        if (previous_start_seq == seq - 1) begin
          real earliest;
          earliest = previous_start_time + real'(2 + beat - previous_start_beat) * core_period;
          if (earliest > start_time) start_time = earliest;
        end
        previous_start_seq = seq;
        previous_start_time = fe_start_time[seq];
        previous_start_beat = beat;
        latency = (beat_time - start_time) / core_period;
        start_latency_count++;
        start_latency_lanes[fe_start_lane[seq]]++;
        if (latency > start_latency_max) begin
          start_latency_max = latency;
          start_latency_worst_lane = fe_start_lane[seq];
        end
      end
    end
    fe_capture_time.delete(seq);
    fe_capture_word.delete(seq);
    fe_start_time.delete(seq);
    fe_start_word.delete(seq);
    fe_start_lane.delete(seq);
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
