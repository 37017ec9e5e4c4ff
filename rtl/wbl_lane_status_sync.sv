// Continuous toggle handshake that carries a multi-bit value to another clock.
module wbl_lane_status_sync #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_value,
  input  logic             target_clk,
  input  logic             target_reset_n,
  output logic [WIDTH-1:0] target_value
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             primed;
  logic [WIDTH-1:0] held_value;

  wbl_sync u_request_sync (
    .clk (target_clk),
    .d   (request),
    .q   (request_seen)
  );

  wbl_sync u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // SOURCE SIDE
  // The held word changes only at an edge with no request in flight (request equal to the seen
  // acknowledge), and a new request starts at that edge; a request in flight is never withdrawn,
  // in reset too. In reset the request is the inverse of the seen acknowledge, which is the toggle
  // when none is in flight and the request itself when one is, and which the target's reset
  // defines at power-on. A reset then sends RESET_VALUE as soon as no request is in flight.
  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      request <= !acknowledge_seen;
      if (request == acknowledge_seen) held_value <= RESET_VALUE;
    end else if (request == acknowledge_seen) begin
      request <= !request;
      held_value <= source_value;
    end
  end

  // TARGET SIDE
  // The first request after a target reset is acknowledged without being loaded: it may have been
  // started before the source's held word was defined (power-on). The next one carries a word
  // that the source loaded with no request in flight.
  always_ff @(posedge target_clk) begin
    if (!target_reset_n) begin
      acknowledge <= 1'b0;
      primed <= 1'b0;
      target_value <= RESET_VALUE;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      primed <= 1'b1;
      if (primed) target_value <= held_value;
    end
  end

endmodule
