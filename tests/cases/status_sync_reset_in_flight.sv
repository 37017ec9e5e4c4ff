// Status handshake whose source reset changes the held word and drops the request while a request is in flight.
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
  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      request <= 1'b0;
      held_value <= RESET_VALUE;
    end else if (request == acknowledge_seen) begin
      request <= !request;
      held_value <= source_value;
    end
  end

  // TARGET SIDE
  always_ff @(posedge target_clk) begin
    if (!target_reset_n) begin
      acknowledge <= 1'b0;
      target_value <= RESET_VALUE;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      target_value <= held_value;
    end
  end

endmodule
