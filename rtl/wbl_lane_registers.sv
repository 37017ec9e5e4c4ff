// Lane registers on core_clk, answering register channel requests.
module wbl_lane_registers
  import wbl_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [2:0]  lane_id,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [3:0]  request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_tag,
  output logic        response_valid,
  output logic [3:0]  response_tag,
  output logic [31:0] response_rdata,
  input  logic        rx_up,
  input  logic        tx_up,
  input  logic        locked,
  input  logic [2:0]  grade,
  input  logic [5:0]  offset,
  input  logic [2:0]  weight,
  output logic [15:0] monitor_window,
  output logic [31:0] monitor_limits,
  output logic        counter_request,
  output logic [1:0]  counter_select,
  input  logic        counter_acknowledge,   // synchronized
  input  logic [31:0] counter_value,         // held by the rx side while acknowledged
  input  logic        rx_running             // synchronized
);

  localparam logic [3:0] LANE_STATUS = 4'd0;
  localparam logic [3:0] MON_WINDOW = 4'd1;
  localparam logic [3:0] MON_LIMITS = 4'd2;
  localparam logic [3:0] ERR_BITS = 4'd3;
  localparam logic [3:0] LOCK_LOSSES = 4'd6;

  logic        pending;
  logic        pending_write;
  logic [3:0]  pending_address;
  logic [31:0] pending_wdata;
  logic        pending_counter;

  assign pending_counter = pending_address >= ERR_BITS && pending_address <= LOCK_LOSSES;

  // READ DATA
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {13'd0, weight, 1'b0, lane_id, offset, rx_up ? grade : 3'd0, locked, tx_up, rx_up};

  always_comb begin
    case (pending_address)
      LANE_STATUS: read_value = status_word;
      MON_WINDOW: read_value = {16'd0, monitor_window};
      MON_LIMITS: read_value = monitor_limits;
      default: read_value = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  // Counter reads wait for a snapshot taken after the request, so the value was held
  // during the access. While the rx side is in reset its counters read 0 at once.
  // A new request while a snapshot request is still raised marks it stale: the
  // handshake then completes, its value is dropped, and the counter that the new
  // request addresses is requested afresh (specification, register file section).
  // A request that arrives as the snapshot request would rise holds it back a
  // cycle, since counter_select still names the previous request's counter.
  logic answer_now;
  logic counter_done;
  logic counter_stale;

  assign answer_now = pending && (!pending_counter || pending_write || !rx_running);
  assign counter_done = pending && counter_request && counter_acknowledge && !counter_stale
                        && !request_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      counter_request <= 1'b0;
      counter_stale <= 1'b0;
      response_valid <= 1'b0;
      monitor_window <= MON_WINDOW_RESET;
      monitor_limits <= MON_LIMITS_RESET;
    end else begin
      response_valid <= answer_now || counter_done;
      if (request_valid) begin
        pending <= 1'b1;
      end else if (answer_now || counter_done) begin
        pending <= 1'b0;
      end
      if (answer_now || counter_done || (counter_stale && counter_acknowledge)) begin
        counter_request <= 1'b0;
        counter_stale <= 1'b0;
      end else if (request_valid && counter_request) begin
        counter_stale <= 1'b1;
      end else if (pending && !counter_request && !counter_acknowledge && !request_valid) begin
        counter_request <= 1'b1;
      end
      if (answer_now && pending_write && pending_address == MON_WINDOW) begin
        monitor_window <= pending_wdata[15:0];
      end
      if (answer_now && pending_write && pending_address == MON_LIMITS) begin
        monitor_limits <= pending_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      pending_write <= request_write;
      pending_address <= request_address;
      pending_wdata <= request_wdata;
      response_tag <= request_tag;
    end
    if (pending && !counter_request) begin
      counter_select <= 2'(pending_address - ERR_BITS);
    end
    if (counter_done) begin
      response_rdata <= counter_value;
    end else if (answer_now) begin
      response_rdata <= pending_write || pending_counter ? 32'd0 : read_value;
    end
  end

endmodule
