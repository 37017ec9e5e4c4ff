// Sweetgale-WBL block top: eight lanes on the chain buses, transmit and receive paths, register file.
module wbl_top
  import wbl_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [7:0]   rx_clk,
  input  logic [7:0]   rx_rst_n,
  input  logic [7:0]   rx_valid,
  input  logic [511:0] rx_data,
  input  logic         ptx_clk,
  input  logic         ptx_rst_n,
  output logic [7:0]   ptx_valid,
  output logic [511:0] ptx_data,

  input  logic         tx_flit_valid,
  output logic         tx_flit_ready,
  input  logic [255:0] tx_flit_data,
  output logic         rx_flit_valid,
  input  logic         rx_flit_ready,
  output logic [255:0] rx_flit_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clock;
  logic cfg_clock;
  logic core_reset_n;
  logic cfg_reset_n;

  wbl_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  wbl_clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  wbl_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  wbl_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_reset_n)
  );

  // CHAIN BUSES
  // Index i of a txb array is the bus entering lane i-1, so index 8 comes from the top.
  // Index i of an rxb array is the bus entering lane i, so index 8 goes to the top.
  logic [255:0] txb_data [LANES+1];
  logic [3:0]   txb_valid [LANES+1];
  logic [3:0]   txb_marker [LANES+1];
  logic         txb_phase [LANES+1];
  logic         txb_req_valid [LANES+1];
  logic         txb_req_write [LANES+1];
  logic [2:0]   txb_req_lane [LANES+1];
  logic [3:0]   txb_req_addr [LANES+1];
  logic [31:0]  txb_req_wdata [LANES+1];
  logic [3:0]   txb_req_tag [LANES+1];

  logic [255:0] rxb_data [LANES+1];
  logic [3:0]   rxb_valid [LANES+1];
  logic [3:0]   rxb_marker [LANES+1];
  logic         rxb_phase [LANES+1];
  logic [7:0]   rxb_credit [LANES+1];
  logic [7:0]   rxb_rx_up [LANES+1];
  logic [7:0]   rxb_tx_up [LANES+1];
  logic [23:0]  rxb_grade [LANES+1];
  logic         rxb_rsp_valid [LANES+1];
  logic         rxb_rsp_err [LANES+1];
  logic [3:0]   rxb_rsp_tag [LANES+1];
  logic [31:0]  rxb_rsp_rdata [LANES+1];

  assign rxb_data[0] = '0;
  assign rxb_valid[0] = '0;
  assign rxb_marker[0] = '0;
  assign rxb_phase[0] = 1'b0;
  assign rxb_credit[0] = '0;
  assign rxb_rx_up[0] = '0;
  assign rxb_tx_up[0] = '0;
  assign rxb_grade[0] = '0;
  assign rxb_rsp_valid[0] = 1'b0;
  assign rxb_rsp_err[0] = 1'b0;
  assign rxb_rsp_tag[0] = '0;
  assign rxb_rsp_rdata[0] = '0;

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    wbl_lane u_lane (
      .rx_clk            (rx_clk[i]),
      .rx_rst_n          (rx_rst_n[i]),
      .rx_valid          (rx_valid[i]),
      .rx_data           (rx_data[64*i +: 64]),
      .ptx_clk           (ptx_clk),
      .ptx_rst_n         (ptx_rst_n),
      .ptx_valid         (ptx_valid[i]),
      .ptx_data          (ptx_data[64*i +: 64]),
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .scan_clk          (scan_clk),
      .scan_mode         (scan_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[4+3*i +: 3]),
      .scan_out          (scan_out[4+3*i +: 3]),
      .lane_id           (3'(i)),
      .txb_in_data       (txb_data[i+1]),
      .txb_in_valid      (txb_valid[i+1]),
      .txb_in_marker     (txb_marker[i+1]),
      .txb_in_phase      (txb_phase[i+1]),
      .txb_in_req_valid  (txb_req_valid[i+1]),
      .txb_in_req_write  (txb_req_write[i+1]),
      .txb_in_req_lane   (txb_req_lane[i+1]),
      .txb_in_req_addr   (txb_req_addr[i+1]),
      .txb_in_req_wdata  (txb_req_wdata[i+1]),
      .txb_in_req_tag    (txb_req_tag[i+1]),
      .txb_out_data      (txb_data[i]),
      .txb_out_valid     (txb_valid[i]),
      .txb_out_marker    (txb_marker[i]),
      .txb_out_phase     (txb_phase[i]),
      .txb_out_req_valid (txb_req_valid[i]),
      .txb_out_req_write (txb_req_write[i]),
      .txb_out_req_lane  (txb_req_lane[i]),
      .txb_out_req_addr  (txb_req_addr[i]),
      .txb_out_req_wdata (txb_req_wdata[i]),
      .txb_out_req_tag   (txb_req_tag[i]),
      .rxb_in_data       (rxb_data[i]),
      .rxb_in_valid      (rxb_valid[i]),
      .rxb_in_marker     (rxb_marker[i]),
      .rxb_in_phase      (rxb_phase[i]),
      .rxb_in_credit     (rxb_credit[i]),
      .rxb_in_rx_up      (rxb_rx_up[i]),
      .rxb_in_tx_up      (rxb_tx_up[i]),
      .rxb_in_grade      (rxb_grade[i]),
      .rxb_in_rsp_valid  (rxb_rsp_valid[i]),
      .rxb_in_rsp_err    (rxb_rsp_err[i]),
      .rxb_in_rsp_tag    (rxb_rsp_tag[i]),
      .rxb_in_rsp_rdata  (rxb_rsp_rdata[i]),
      .rxb_out_data      (rxb_data[i+1]),
      .rxb_out_valid     (rxb_valid[i+1]),
      .rxb_out_marker    (rxb_marker[i+1]),
      .rxb_out_phase     (rxb_phase[i+1]),
      .rxb_out_credit    (rxb_credit[i+1]),
      .rxb_out_rx_up     (rxb_rx_up[i+1]),
      .rxb_out_tx_up     (rxb_tx_up[i+1]),
      .rxb_out_grade     (rxb_grade[i+1]),
      .rxb_out_rsp_valid (rxb_rsp_valid[i+1]),
      .rxb_out_rsp_err   (rxb_rsp_err[i+1]),
      .rxb_out_rsp_tag   (rxb_rsp_tag[i+1]),
      .rxb_out_rsp_rdata (rxb_rsp_rdata[i+1])
    );
  end

  // Lane 0 ends the txb chain, and the top's own chains are stitched after synthesis.
  logic unused_chain_end;

  assign unused_chain_end = ^{txb_data[0], txb_valid[0], txb_marker[0], txb_phase[0], txb_req_valid[0],
                              txb_req_write[0], txb_req_lane[0], txb_req_addr[0], txb_req_wdata[0],
                              txb_req_tag[0], scan_in[3:0]};
  assign scan_out[3:0] = '0;

  // RXB ENTRY REGISTER
  // Every rxb field is registered where it enters the top, because the bus arrives late from lane 7
  // across the channel and would otherwise start the pop, queue and credit logic.
  logic [255:0] entry_data;
  logic [3:0]   entry_valid;
  logic [3:0]   entry_marker;
  logic         entry_phase;
  logic [7:0]   entry_credit;
  logic [7:0]   entry_rx_up;
  logic [7:0]   entry_tx_up;
  logic [23:0]  entry_grade;
  logic         entry_rsp_valid;
  logic         entry_rsp_err;
  logic [3:0]   entry_rsp_tag;
  logic [31:0]  entry_rsp_rdata;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      entry_valid <= '0;
      entry_marker <= '0;
      entry_phase <= 1'b0;
      entry_credit <= '0;
      entry_rx_up <= '0;
      entry_tx_up <= '0;
      entry_grade <= '0;
      entry_rsp_valid <= 1'b0;
    end else begin
      entry_valid <= rxb_valid[LANES];
      entry_marker <= rxb_marker[LANES];
      entry_phase <= rxb_phase[LANES];
      entry_credit <= rxb_credit[LANES];
      entry_rx_up <= rxb_rx_up[LANES];
      entry_tx_up <= rxb_tx_up[LANES];
      entry_grade <= rxb_grade[LANES];
      entry_rsp_valid <= rxb_rsp_valid[LANES];
    end
  end

  always_ff @(posedge core_clock) begin
    entry_data <= rxb_data[LANES];
    entry_rsp_err <= rxb_rsp_err[LANES];
    entry_rsp_tag <= rxb_rsp_tag[LANES];
    entry_rsp_rdata <= rxb_rsp_rdata[LANES];
  end

  // RECEIVE PATH
  logic [95:0] tx_slot_lane;
  logic [95:0] tx_group;
  logic [5:0]  tx_length;
  logic [23:0] tx_weights;
  logic [63:0] tx_announce_fields;
  logic [63:0] tx_request_fields;
  logic [3:0]  tx_epoch;
  logic [2:0]  tx_countdown;
  logic        tx_switching;
  logic        column_sent;
  logic        column_type;
  logic [11:0] marker_wait;
  logic [23:0] req_cap;
  logic [3:0]  rx_epoch;
  logic        rx_resync;
  logic [7:0]  rx_in_use;
  logic [23:0] rx_weights;
  logic [31:0] rx_drops;
  logic [31:0] overflows;
  logic [31:0] resyncs;
  logic [31:0] marker_drops;

  wbl_rx_path u_rx_path (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .rxb_data           (entry_data),
    .rxb_valid          (entry_valid),
    .rxb_marker         (entry_marker),
    .rxb_phase          (entry_phase),
    .rxb_rx_up          (entry_rx_up),
    .rxb_grade          (entry_grade),
    .rx_flit_valid      (rx_flit_valid),
    .rx_flit_ready      (rx_flit_ready),
    .rx_flit_data       (rx_flit_data),
    .marker_wait        (marker_wait),
    .req_cap            (req_cap),
    .rx_epoch           (rx_epoch),
    .rx_resync          (rx_resync),
    .rx_in_use          (rx_in_use),
    .rx_weights         (rx_weights),
    .rx_drops           (rx_drops),
    .overflows          (overflows),
    .resyncs            (resyncs),
    .marker_drops       (marker_drops),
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

  // TRANSMIT PATH
  logic [16:0] am_interval;
  logic [19:0] marker_timer;
  logic [31:0] tx_drops;

  wbl_tx_path u_tx_path (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .tx_flit_valid      (tx_flit_valid),
    .tx_flit_ready      (tx_flit_ready),
    .tx_flit_data       (tx_flit_data),
    .am_interval        (am_interval),
    .marker_timer       (marker_timer),
    .tx_slot_lane       (tx_slot_lane),
    .tx_length          (tx_length),
    .tx_group           (tx_group),
    .tx_weights         (tx_weights),
    .tx_announce_fields (tx_announce_fields),
    .tx_request_fields  (tx_request_fields),
    .column_sent        (column_sent),
    .column_type        (column_type),
    .rxb_credit         (entry_credit),
    .rxb_tx_up          (entry_tx_up),
    .txb_data           (txb_data[LANES]),
    .txb_valid          (txb_valid[LANES]),
    .txb_marker         (txb_marker[LANES]),
    .txb_phase          (txb_phase[LANES]),
    .tx_drops           (tx_drops)
  );

  // REGISTER FILE
  wbl_regs u_regs (
    .cfg_clk       (cfg_clock),
    .cfg_rst_n     (cfg_reset_n),
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .am_interval   (am_interval),
    .marker_timer  (marker_timer),
    .marker_wait   (marker_wait),
    .req_cap       (req_cap),
    .tx_epoch      (tx_epoch),
    .tx_countdown  (tx_countdown),
    .tx_switching  (tx_switching),
    .tx_weights    (tx_weights),
    .rx_epoch      (rx_epoch),
    .rx_resync     (rx_resync),
    .rx_in_use     (rx_in_use),
    .rx_weights    (rx_weights),
    .rx_up         (entry_rx_up),
    .tx_up         (entry_tx_up),
    .grades        (entry_grade),
    .tx_drops      (tx_drops),
    .rx_drops      (rx_drops),
    .overflows     (overflows),
    .resyncs       (resyncs),
    .marker_drops  (marker_drops),
    .req_valid     (txb_req_valid[LANES]),
    .req_write     (txb_req_write[LANES]),
    .req_lane      (txb_req_lane[LANES]),
    .req_addr      (txb_req_addr[LANES]),
    .req_wdata     (txb_req_wdata[LANES]),
    .req_tag       (txb_req_tag[LANES]),
    .rsp_valid     (entry_rsp_valid),
    .rsp_err       (entry_rsp_err),
    .rsp_tag       (entry_rsp_tag),
    .rsp_rdata     (entry_rsp_rdata)
  );

endmodule
