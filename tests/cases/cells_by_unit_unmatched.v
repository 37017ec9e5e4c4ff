// wbl_top stand-in with a spare register that belongs to no unit of the top.
module wbl_top(core_clk, core_rst_n, s_axi_wdata);
  input core_clk;
  wire core_clk;
  input core_rst_n;
  wire core_rst_n;
  input [1:0] s_axi_wdata;
  wire [1:0] s_axi_wdata;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  AND2x2_ASAP7_75t_R _100_ (
    .A(s_axi_wdata[0]),
    .B(core_rst_n),
    .Y(_000_)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.w_data[0]_reg  (
    .CLK(core_clk),
    .D(_000_),
    .QN(_001_)
  );
  INVx1_ASAP7_75t_R _101_ (
    .A(s_axi_wdata[1]),
    .Y(_002_)
  );
  DFFHQNx1_ASAP7_75t_L \u_spare.hold_reg  (
    .CLK(core_clk),
    .D(_002_),
    .QN(_003_)
  );
endmodule
