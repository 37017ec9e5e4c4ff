// Shift test of every scan chain of wbl_top: flush, chain length by a single bit, then a pattern.
`timescale 1ps/1ps
module scan_shift_tb;

  localparam int CHAINS = 28;
  localparam int PATTERN = 96;

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 1;
  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '1;
  logic [7:0]   rx_valid = '0;
  logic [511:0] rx_data = '0;
  logic         ptx_clk = 0;
  logic         ptx_rst_n = 1;
  wire  [7:0]   ptx_valid;
  wire  [511:0] ptx_data;
  logic         tx_flit_valid = 0;
  wire          tx_flit_ready;
  logic [255:0] tx_flit_data = '0;
  wire          rx_flit_valid;
  logic         rx_flit_ready = 0;
  wire  [255:0] rx_flit_data;
  logic         s_axi_awvalid = 0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_clk = 0;
  logic         scan_mode = 1;
  logic         scan_en = 1;
  logic [27:0]  scan_in = '0;
  wire  [27:0]  scan_out;

  wbl_top dut (.*);

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period away from the shifting edge.
  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    #5000 scan_clk = 1;
    #5000 scan_clk = 0;
  endtask

  int longest;
  int chain_limit;
  int length [CHAINS];
  logic flushed [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  logic [PATTERN-1:0] seen [CHAINS];
  int failures = 0;

  initial begin
    if (!$value$plusargs("longest=%d", longest)) longest = 20000;

    // FLUSH
    repeat (longest + 8) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed[chain] = scan_out[chain];
      length[chain] = -1;
      if ($isunknown(flushed[chain])) begin
        $display("CHAIN %0d: output %b after %0d shifts of 0", chain, scan_out[chain], longest + 8);
        failures++;
      end
    end

    $display("CHAIN flush of %0d shifts done at %0t ps", longest + 8, $time);

    // LENGTH
    // The shift stops once every chain that flushed has shown its length.
    shift('1);
    for (int cycle = 1; cycle <= longest + 8; cycle++) begin
      int waiting;
      waiting = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(flushed[chain]) && scan_out[chain] !== flushed[chain]) length[chain] = cycle;
        if (length[chain] < 0 && !$isunknown(flushed[chain])) waiting++;
      end
      if (waiting == 0) break;
      shift('0);
    end
    repeat (8) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("CHAIN %0d: a single 1 never reached scan_out[%0d]", chain, chain);
        failures++;
      end
    end

    // PATTERN
    chain_limit = 0;
    for (int chain = 0; chain < CHAINS; chain++) chain_limit = length[chain] > chain_limit ? length[chain] : chain_limit;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) pattern[chain][bit_index] = $urandom_range(1);
      seen[chain] = 'x;
    end
    for (int cycle = 0; cycle < chain_limit + PATTERN + 1; cycle++) begin
      logic [CHAINS-1:0] value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = cycle - length[chain];
        if (length[chain] > 0 && offset >= 0 && offset < PATTERN) seen[chain][offset] = scan_out[chain] ^ flushed[chain];
        value[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      shift(value);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        if (seen[chain] === pattern[chain])
          $display("CHAIN %0d: %0d flops, %s", chain, length[chain], flushed[chain] ? "inverting" : "not inverting");
        else begin
          $display("CHAIN %0d: %0d flops, pattern %h came out as %h", chain, length[chain], pattern[chain], seen[chain]);
          failures++;
        end
      end
    end

    if (failures == 0) $display("SCAN SHIFT CHECK PASSED: %0d chains shift a %0d-bit pattern", CHAINS, PATTERN);
    else $display("SCAN SHIFT CHECK FAILED: %0d chain faults", failures);
    $finish;
  end

endmodule
