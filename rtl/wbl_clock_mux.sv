// Clock root mux that selects scan_clk in scan mode.
module wbl_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? clk_scan : clk_func;

endmodule
