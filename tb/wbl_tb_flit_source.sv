module wbl_tb_flit_source (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ptx_rst_n,
  input  logic         tx_flit_ready,
  output logic         tx_flit_valid,
  output logic [255:0] tx_flit_data
);
  import wbl_model_pkg::*;
  import wbl_tb_env_pkg::*;

  flit_t flit = '0;
  bit    have_flit = 0;
  int    beat = 0;
  bit    handshake = 0;   // a beat is taken at the coming rising edge
  int    core_reset_edges = 0;
  int    ptx_reset_edges = 0;
  longint quiet_cycles = 0;

  initial begin
    tx_flit_valid = 1'b0;
    tx_flit_data = '0;
  end

  // Driven and sampled at the falling edge, half a cycle away from the dut's edge
  always @(negedge core_clk) begin
    bit valid;

    // beat taken at the rising edge just passed
    if (handshake) begin
      if (core_reset_edges >= 2) bench_error("tx_flit beat accepted during core reset");
      if (ptx_reset_edges >= 24) bench_error("tx_flit beat accepted during ptx reset");
      tx_words_accepted += 4;
      if (beat == 1) begin
        flit_record_t record;
        record.seq = source_seq;
        record.data = flit;
        record.lanes = '1;
        record.may_drop = tx_loss_open;
        tx_expected.push_back(record);
        source_seq++;
        have_flit = 0;
        beat = 0;
      end else begin
        beat = 1;
      end
    end
    if (tx_flit_ready && ptx_reset_edges >= 24) bench_error("tx_flit_ready high during ptx reset");
    if (tx_flit_ready && core_reset_edges >= 2) bench_error("tx_flit_ready high during core reset");
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    ptx_reset_edges = ptx_rst_n ? 0 : ptx_reset_edges + 1;

    // a flit cut by core reset is started again
    if (!core_rst_n) beat = 0;

    // next beat
    if (!have_flit && source_mode != 0) begin
      flit = flit_make(DIRECTION_TX, source_seq, source_patterns);
      have_flit = 1;
      beat = 0;
    end
    if (tx_flit_valid && !handshake && core_rst_n && have_flit) valid = 1;
    else valid = have_flit && (beat == 1 || source_mode == 1 || (source_mode == 2 && $urandom_range(3) != 0));
    tx_flit_valid = valid;
    tx_flit_data = flit[256*beat +: 256];
    handshake = valid && tx_flit_ready;

    // The dut surely has no word to deal once every accepted flit has reached the far end, or once
    // the source has been quiet for long enough to drain the ingress buffer.
    quiet_cycles = valid ? 0 : quiet_cycles + 1;
    if (quiet_cycles >= ingress_drain_cycles() || (quiet_cycles >= 4 && beat == 0 && tx_expected.size() == 0)) fr_idle_cycles++;
  end

endmodule
