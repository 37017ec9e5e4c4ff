// Pin registers for the receive word and its valid flag.
module wbl_lane_capture (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  output logic        capture_valid,
  output logic [63:0] capture_data
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= rx_data;
  end

endmodule
