// Transmit path of the top: flit ingress and striper.
module wbl_tx_path
  import wbl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tx_flit_valid,
  output logic         tx_flit_ready,
  input  logic [255:0] tx_flit_data,

  input  logic [16:0]  am_interval,      // in flits
  input  logic [19:0]  marker_timer,

  input  logic [95:0]  tx_slot_lane,
  input  logic [5:0]   tx_length,
  input  logic [95:0]  tx_group,
  input  logic [23:0]  tx_weights,
  input  logic [63:0]  tx_announce_fields,
  input  logic [63:0]  tx_request_fields,
  output logic         column_sent,
  output logic         column_type,

  input  logic [7:0]   rxb_credit,
  input  logic [7:0]   rxb_tx_up,
  output logic [255:0] txb_data,
  output logic [3:0]   txb_valid,
  output logic [3:0]   txb_marker,
  output logic         txb_phase,
  output logic [31:0]  tx_drops
);

  logic [7:0]   tx_up;
  logic [7:0]   credit_return;
  logic [255:0] word_data;
  logic [3:0]   word_valid;
  logic [3:0]   word_take;

  // LANE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_up <= '0;
      credit_return <= '0;
    end else begin
      tx_up <= rxb_tx_up;
      credit_return <= rxb_credit;
    end
  end

  wbl_flit_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_flit_valid (tx_flit_valid),
    .tx_flit_ready (tx_flit_ready),
    .tx_flit_data  (tx_flit_data),
    .all_tx_up     (&tx_up),
    .word_data     (word_data),
    .word_valid    (word_valid),
    .word_take     (word_take)
  );

  wbl_striper u_striper (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_take          (word_take),
    .tx_slot_lane       (tx_slot_lane),
    .tx_length          (tx_length),
    .tx_group           (tx_group),
    .tx_weights         (tx_weights),
    .tx_announce_fields (tx_announce_fields),
    .tx_request_fields  (tx_request_fields),
    .column_sent        (column_sent),
    .column_type        (column_type),
    .am_interval        (am_interval),
    .marker_timer       (marker_timer),
    .tx_up              (tx_up),
    .credit_return      (credit_return),
    .txb_data           (txb_data),
    .txb_valid          (txb_valid),
    .txb_marker         (txb_marker),
    .txb_phase          (txb_phase),
    .tx_drops           (tx_drops)
  );

endmodule
