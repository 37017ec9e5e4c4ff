// Chain stop that registers both buses and exchanges this lane's slots, credits, status and register traffic.
module wbl_lane_chain #(
  parameter int FREED_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [2:0]             lane_id,

  input  logic [255:0]           txb_in_data,
  input  logic [3:0]             txb_in_valid,
  input  logic [3:0]             txb_in_marker,
  input  logic                   txb_in_phase,
  input  logic                   txb_in_req_valid,
  input  logic                   txb_in_req_write,
  input  logic [2:0]             txb_in_req_lane,
  input  logic [3:0]             txb_in_req_addr,
  input  logic [31:0]            txb_in_req_wdata,
  input  logic [3:0]             txb_in_req_tag,
  output logic [255:0]           txb_out_data,
  output logic [3:0]             txb_out_valid,
  output logic [3:0]             txb_out_marker,
  output logic                   txb_out_phase,
  output logic                   txb_out_req_valid,
  output logic                   txb_out_req_write,
  output logic [2:0]             txb_out_req_lane,
  output logic [3:0]             txb_out_req_addr,
  output logic [31:0]            txb_out_req_wdata,
  output logic [3:0]             txb_out_req_tag,

  input  logic [255:0]           rxb_in_data,
  input  logic [3:0]             rxb_in_valid,
  input  logic [3:0]             rxb_in_marker,
  input  logic                   rxb_in_phase,
  input  logic [7:0]             rxb_in_credit,
  input  logic [7:0]             rxb_in_rx_up,
  input  logic [7:0]             rxb_in_tx_up,
  input  logic [23:0]            rxb_in_grade,
  input  logic                   rxb_in_rsp_valid,
  input  logic                   rxb_in_rsp_err,
  input  logic [3:0]             rxb_in_rsp_tag,
  input  logic [31:0]            rxb_in_rsp_rdata,
  output logic [255:0]           rxb_out_data,
  output logic [3:0]             rxb_out_valid,
  output logic [3:0]             rxb_out_marker,
  output logic                   rxb_out_phase,
  output logic [7:0]             rxb_out_credit,
  output logic [7:0]             rxb_out_rx_up,
  output logic [7:0]             rxb_out_tx_up,
  output logic [23:0]            rxb_out_grade,
  output logic                   rxb_out_rsp_valid,
  output logic                   rxb_out_rsp_err,
  output logic [3:0]             rxb_out_rsp_tag,
  output logic [31:0]            rxb_out_rsp_rdata,

  input  logic                   transmit_ready,
  output logic                   transmit_write,
  output logic [64:0]            transmit_entry,
  input  logic [FREED_WIDTH-1:0] transmit_freed,
  input  logic                   receive_valid,
  input  logic [64:0]            receive_entry,
  output logic                   receive_read,
  input  logic                   rx_up,
  input  logic                   tx_up,
  input  logic [2:0]             grade,
  output logic                   request_valid,
  input  logic                   response_valid,
  input  logic [3:0]             response_tag,
  input  logic [31:0]            response_rdata
);

  logic [1:0] slot;
  logic       half;

  assign slot = lane_id[1:0];
  assign half = lane_id[2];

  // TXB SLOT EXTRACTION
  assign transmit_write = txb_in_phase == half && txb_in_valid[slot] && transmit_ready;
  assign transmit_entry = {txb_in_marker[slot], txb_in_data[64 * slot +: 64]};
  assign request_valid = txb_in_req_valid && txb_in_req_lane == lane_id;

  // RXB SLOT INSERTION
  // Lane 0 has no rxb input phase, so it starts the phase from its own output.
  logic       receive_phase;
  logic       receive_own;
  logic [3:0] receive_valid_next;

  assign receive_phase = (lane_id == 3'd0) ? !rxb_out_phase : rxb_in_phase;
  assign receive_own = receive_phase == half;
  assign receive_read = receive_own && receive_valid && rx_up;

  always_comb begin
    receive_valid_next = rxb_in_valid;
    if (receive_own) receive_valid_next[slot] = receive_read;
  end

  // Own fields are placed through constant part-selects. A variable multi-bit part-select on the left
  // becomes a shift by a negative amount in Yosys output, which Verilator evaluates wrongly.
  logic [255:0] receive_data_next;
  logic [3:0]   receive_marker_next;
  logic [23:0]  grade_next;

  always_comb begin
    receive_data_next = rxb_in_data;
    receive_marker_next = rxb_in_marker;
    for (int i = 0; i < 4; i++) begin
      if (receive_read && slot == 2'(i)) begin
        receive_data_next[64 * i +: 64] = receive_entry[63:0];
        receive_marker_next[i] = receive_entry[64];
      end
    end
  end

  always_comb begin
    grade_next = rxb_in_grade;
    for (int i = 0; i < 8; i++) begin
      if (lane_id == 3'(i)) grade_next[3 * i +: 3] = rx_up ? grade : 3'd0;
    end
  end

  // CREDITS
  logic [5:0] credit_pending;
  logic       credit_out;

  assign credit_out = credit_pending != 6'd0;

  always_ff @(posedge clk) begin
    if (!reset_n || !tx_up) begin
      credit_pending <= '0;
    end else begin
      credit_pending <= credit_pending + 6'(transmit_freed) - {5'd0, credit_out};
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      txb_out_valid <= '0;
      txb_out_phase <= 1'b0;
      txb_out_req_valid <= 1'b0;
      rxb_out_valid <= '0;
      rxb_out_phase <= 1'b0;
      rxb_out_credit <= '0;
      rxb_out_rx_up <= '0;
      rxb_out_tx_up <= '0;
      rxb_out_grade <= '0;
      rxb_out_rsp_valid <= 1'b0;
    end else begin
      txb_out_valid <= txb_in_valid & ~({3'd0, transmit_write} << slot);
      txb_out_phase <= txb_in_phase;
      txb_out_req_valid <= txb_in_req_valid && !request_valid;
      rxb_out_valid <= receive_valid_next;
      rxb_out_phase <= receive_phase;
      rxb_out_credit <= rxb_in_credit;
      rxb_out_credit[lane_id] <= credit_out;
      rxb_out_rx_up <= rxb_in_rx_up;
      rxb_out_rx_up[lane_id] <= rx_up;
      rxb_out_tx_up <= rxb_in_tx_up;
      rxb_out_tx_up[lane_id] <= tx_up;
      rxb_out_grade <= grade_next;
      rxb_out_rsp_valid <= rxb_in_rsp_valid || response_valid;
    end
  end

  always_ff @(posedge clk) begin
    txb_out_data <= txb_in_data;
    txb_out_marker <= txb_in_marker;
    txb_out_req_write <= txb_in_req_write;
    txb_out_req_lane <= txb_in_req_lane;
    txb_out_req_addr <= txb_in_req_addr;
    txb_out_req_wdata <= txb_in_req_wdata;
    txb_out_req_tag <= txb_in_req_tag;
    rxb_out_data <= receive_data_next;
    rxb_out_marker <= receive_marker_next;
    if (response_valid) begin
      rxb_out_rsp_err <= 1'b0;
      rxb_out_rsp_tag <= response_tag;
      rxb_out_rsp_rdata <= response_rdata;
    end else begin
      rxb_out_rsp_err <= rxb_in_rsp_err;
      rxb_out_rsp_tag <= rxb_in_rsp_tag;
      rxb_out_rsp_rdata <= rxb_in_rsp_rdata;
    end
  end

endmodule
