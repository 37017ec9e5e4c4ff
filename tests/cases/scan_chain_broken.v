// wbl_top stand-in with 28 two-flop scan chains, one of them cut between its flops.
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

  wire [27:0] middle;
  wire [27:0] link;

  // Each chain is two scan flops, and chain 5 has lost the link between them.
  genvar chain;
  generate
    for (chain = 0; chain < 28; chain = chain + 1) begin : g_chain
      SDFHx1_ASAP7_75t_R first_reg (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(middle[chain]));
      assign link[chain] = chain == 5 ? 1'b0 : middle[chain];
      SDFHx1_ASAP7_75t_R second_reg (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(link[chain]), .QN(scan_out[chain]));
    end
  endgenerate

  assign s_axi_bvalid = 1'b0;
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
endmodule
