// One side of an elastic buffer reset handshake: request, freeze, clear and release.
module wbl_lane_reset_handshake (
  input  logic clk,
  input  logic reset_n,
  input  logic restart,            // restart the buffer from this side while up
  input  logic peer_hold,          // synchronized
  input  logic peer_acknowledge,   // synchronized
  output logic hold,
  output logic acknowledge,
  output logic clear,
  output logic up
);

  logic       restart_now;
  logic [1:0] settle;

  assign restart_now = restart && up;

  // The own pointer clears only once the peer has frozen. The hold stays up four
  // more cycles so that the cleared pointer reaches the peer before it releases.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b1;
      acknowledge <= 1'b0;
      settle <= '0;
      up <= 1'b0;
    end else begin
      acknowledge <= peer_hold;
      if (restart_now) begin
        hold <= 1'b1;
        settle <= '0;
      end else if (hold && peer_acknowledge) begin
        if (settle == 2'd3) hold <= 1'b0;
        settle <= settle + 2'd1;
      end
      up <= !hold && !acknowledge && !peer_hold && !peer_acknowledge && !restart_now;
    end
  end

  assign clear = acknowledge || (hold && peer_acknowledge);

endmodule
