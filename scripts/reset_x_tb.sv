// Four-state check that every control output of wbl_top is known once the resets are released.
`timescale 1ps/1ps
module reset_x_tb;

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 0;
  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '0;
  logic [7:0]   rx_valid = '0;
  logic [511:0] rx_data = '0;
  logic         ptx_clk = 0;
  logic         ptx_rst_n = 0;
  wire  [7:0]   ptx_valid;
  wire  [511:0] ptx_data;
  logic         tx_flit_valid = 0;
  wire          tx_flit_ready;
  logic [255:0] tx_flit_data = '0;
  wire          rx_flit_valid;
  logic         rx_flit_ready = 1;
  wire  [255:0] rx_flit_data;
  logic         s_axi_awvalid = 0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_clk = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [27:0]  scan_in = '0;
  wire  [27:0]  scan_out;

  wbl_top dut (.*);

  // CLOCKS
  // cfg_clk is core_clk divided by two, rising on core_clk's even edges.
  always #470 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  always #1000 ptx_clk = ~ptx_clk;
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      #(lane * 113);
      forever #1000 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // CONTROL OUTPUTS
  wire [14:0] control = {ptx_valid, tx_flit_ready, rx_flit_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                         s_axi_arready, s_axi_rvalid};
  string names [15];
  initial begin
    for (int lane = 0; lane < 8; lane++) names[7 + lane] = $sformatf("ptx_valid[%0d]", lane);
    names[6] = "tx_flit_ready";
    names[5] = "rx_flit_valid";
    names[4] = "s_axi_awready";
    names[3] = "s_axi_wready";
    names[2] = "s_axi_bvalid";
    names[1] = "s_axi_arready";
    names[0] = "s_axi_rvalid";
  end

  // RESET AND CHECK
  int unknown = 0;
  int samples = 0;
  initial begin
    repeat (40) @(posedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    rx_rst_n = '1;
    ptx_rst_n = 1;
    repeat (60) @(posedge core_clk);
    repeat (200) begin
      @(negedge core_clk);
      samples++;
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknown < 20) $display("UNKNOWN %s at %0t ps", names[bit_index], $time);
          unknown++;
        end
      end
      if ($isunknown(scan_out)) begin
        if (unknown < 20) $display("UNKNOWN scan_out %b at %0t ps", scan_out, $time);
        unknown++;
      end
    end
    if (unknown == 0) $display("RESET X CHECK PASSED: %0d samples of every control output, none unknown", samples);
    else $display("RESET X CHECK FAILED: %0d unknown samples", unknown);
    $finish;
  end

endmodule
