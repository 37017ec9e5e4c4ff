// wbl_top stand-in whose s_axi_bvalid comes from a flop that no reset reaches, so it stays unknown.
module wbl_top (core_clk, core_rst_n, cfg_clk, cfg_rst_n, rx_clk, rx_rst_n, rx_valid, rx_data, ptx_clk, ptx_rst_n,
                ptx_valid, ptx_data, tx_flit_valid, tx_flit_ready, tx_flit_data, rx_flit_valid, rx_flit_ready,
                rx_flit_data, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata,
                s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr,
                s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, scan_clk, scan_mode, scan_en, scan_in, scan_out);
  input core_clk, core_rst_n, cfg_clk, cfg_rst_n, ptx_clk, ptx_rst_n;
  input [7:0] rx_clk, rx_rst_n, rx_valid;
  input [511:0] rx_data;
  output [7:0] ptx_valid;
  output [511:0] ptx_data;
  input tx_flit_valid, rx_flit_ready;
  input [255:0] tx_flit_data;
  output tx_flit_ready, rx_flit_valid;
  output [255:0] rx_flit_data;
  input s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
  input [11:0] s_axi_awaddr, s_axi_araddr;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  output s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  output [1:0] s_axi_bresp, s_axi_rresp;
  output [31:0] s_axi_rdata;
  input scan_clk, scan_mode, scan_en;
  input [27:0] scan_in;
  output [27:0] scan_out;

  wire response_n;
  wire response;

  DFFHQNx1_ASAP7_75t_L response_reg (.CLK(cfg_clk), .D(response_n), .QN(response));
  INVx1_ASAP7_75t_R response_inverter (.A(response), .Y(response_n));

  assign s_axi_bvalid = response;
  assign ptx_valid = 8'd0;
  assign ptx_data = 512'd0;
  assign tx_flit_ready = 1'b0;
  assign rx_flit_valid = 1'b0;
  assign rx_flit_data = 256'd0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_bresp = 2'd0;
  assign s_axi_rresp = 2'd0;
  assign s_axi_rdata = 32'd0;
  assign scan_out = 28'd0;
endmodule
