// One wavelength lane: receive alignment, elastic buffers, transmit pacing and the chain stop.
module wbl_lane
  import wbl_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic [63:0]  rx_data,
  input  logic         ptx_clk,
  input  logic         ptx_rst_n,
  output logic         ptx_valid,
  output logic [63:0]  ptx_data,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,
  input  logic [2:0]   lane_id,

  input  logic [255:0] txb_in_data,
  input  logic [3:0]   txb_in_valid,
  input  logic [3:0]   txb_in_marker,
  input  logic         txb_in_phase,
  input  logic         txb_in_req_valid,
  input  logic         txb_in_req_write,
  input  logic [2:0]   txb_in_req_lane,
  input  logic [3:0]   txb_in_req_addr,
  input  logic [31:0]  txb_in_req_wdata,
  input  logic [3:0]   txb_in_req_tag,
  output logic [255:0] txb_out_data,
  output logic [3:0]   txb_out_valid,
  output logic [3:0]   txb_out_marker,
  output logic         txb_out_phase,
  output logic         txb_out_req_valid,
  output logic         txb_out_req_write,
  output logic [2:0]   txb_out_req_lane,
  output logic [3:0]   txb_out_req_addr,
  output logic [31:0]  txb_out_req_wdata,
  output logic [3:0]   txb_out_req_tag,

  input  logic [255:0] rxb_in_data,
  input  logic [3:0]   rxb_in_valid,
  input  logic [3:0]   rxb_in_marker,
  input  logic         rxb_in_phase,
  input  logic [7:0]   rxb_in_credit,
  input  logic [7:0]   rxb_in_rx_up,
  input  logic [7:0]   rxb_in_tx_up,
  input  logic [23:0]  rxb_in_grade,
  input  logic         rxb_in_rsp_valid,
  input  logic         rxb_in_rsp_err,
  input  logic [3:0]   rxb_in_rsp_tag,
  input  logic [31:0]  rxb_in_rsp_rdata,
  output logic [255:0] rxb_out_data,
  output logic [3:0]   rxb_out_valid,
  output logic [3:0]   rxb_out_marker,
  output logic         rxb_out_phase,
  output logic [7:0]   rxb_out_credit,
  output logic [7:0]   rxb_out_rx_up,
  output logic [7:0]   rxb_out_tx_up,
  output logic [23:0]  rxb_out_grade,
  output logic         rxb_out_rsp_valid,
  output logic         rxb_out_rsp_err,
  output logic [3:0]   rxb_out_rsp_tag,
  output logic [31:0]  rxb_out_rsp_rdata
);

  localparam int POINTER_WIDTH = $clog2(2 * EB_DEPTH);

  // Chains are stitched after synthesis
  assign scan_out = 3'b000;

  // CLOCKS AND RESETS
  logic core_clock;
  logic rx_clock;
  logic ptx_clock;
  logic core_reset_n;
  logic rx_reset_n;
  logic ptx_reset_n;

  wbl_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  wbl_clock_mux u_rx_clock_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clock)
  );

  wbl_clock_mux u_ptx_clock_mux (
    .clk_func  (ptx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ptx_clock)
  );

  wbl_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  wbl_reset_sync u_rx_reset_sync (
    .clk       (rx_clock),
    .rst_in_n  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_reset_n)
  );

  wbl_reset_sync u_ptx_reset_sync (
    .clk       (ptx_clock),
    .rst_in_n  (ptx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ptx_reset_n)
  );

  // RECEIVE SIDE ON RX_CLK
  logic        capture_valid;
  logic [63:0] capture_data;
  logic        receive_write;
  logic [64:0] receive_write_entry;
  logic        receive_restart;
  logic        receive_write_ready;
  logic        receive_write_up;
  logic        core_reset_seen;
  logic        locked;
  logic [5:0]  offset;
  logic        control_valid;
  logic [1:0]  control_errors;
  logic        crc_error;
  logic        slip;
  logic        lock_loss;
  logic [2:0]  grade;
  logic [15:0] rx_monitor_window;
  logic [31:0] rx_monitor_limits;
  logic        rx_counter_request;
  logic        rx_counter_acknowledge;
  logic [31:0] rx_counter_value;
  logic        rx_running;
  logic [1:0]  counter_select;

  wbl_lane_capture u_capture (
    .clk           (rx_clock),
    .reset_n       (rx_reset_n),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .capture_valid (capture_valid),
    .capture_data  (capture_data)
  );

  wbl_lane_aligner u_aligner (
    .clk            (rx_clock),
    .reset_n        (rx_reset_n),
    .lane_id        (lane_id),
    .capture_valid  (capture_valid),
    .capture_data   (capture_data),
    .buffer_up      (receive_write_up),
    .buffer_ready   (receive_write_ready),
    .buffer_write   (receive_write),
    .buffer_entry   (receive_write_entry),
    .buffer_restart (receive_restart),
    .locked         (locked),
    .offset         (offset),
    .control_valid  (control_valid),
    .control_errors (control_errors),
    .crc_error      (crc_error),
    .slip           (slip),
    .lock_loss      (lock_loss)
  );

  wbl_lane_monitor u_monitor (
    .clk            (rx_clock),
    .reset_n        (rx_reset_n),
    .locked         (locked),
    .control_valid  (control_valid),
    .control_errors (control_errors),
    .window_words   (rx_monitor_window),
    .limits         (rx_monitor_limits),
    .grade          (grade)
  );

  wbl_lane_counters u_counters (
    .clk              (rx_clock),
    .reset_n          (rx_reset_n),
    .clear            (core_reset_seen),
    .control_valid    (control_valid),
    .control_errors   (control_errors),
    .crc_error        (crc_error),
    .slip             (slip),
    .lock_loss        (lock_loss),
    .read_request     (rx_counter_request),
    .read_select      (counter_select),
    .read_acknowledge (rx_counter_acknowledge),
    .read_value       (rx_counter_value),
    .running          (rx_running)
  );

  // RECEIVE BUFFER
  logic                     receive_read;
  logic                     receive_valid;
  logic [64:0]              receive_entry;
  logic                     receive_read_up;
  logic [POINTER_WIDTH-1:0] receive_freed_unused;

  wbl_elastic_buffer #(
    .DEPTH (EB_DEPTH),
    .WIDTH (65)
  ) u_receive_buffer (
    .scan_en         (scan_en),
    .write_clk       (rx_clock),
    .write_reset_n   (rx_reset_n),
    .write_restart   (receive_restart),
    .write_enable    (receive_write),
    .write_data      (receive_write_entry),
    .write_ready     (receive_write_ready),
    .write_up        (receive_write_up),
    .write_peer_hold (core_reset_seen),
    .write_freed     (receive_freed_unused),
    .read_clk        (core_clock),
    .read_reset_n    (core_reset_n),
    .read_enable     (receive_read),
    .read_valid      (receive_valid),
    .read_data       (receive_entry),
    .read_up         (receive_read_up)
  );

  // TRANSMIT BUFFER
  logic                     transmit_write;
  logic [64:0]              transmit_entry;
  logic                     transmit_ready;
  logic                     transmit_write_up;
  logic                     transmit_peer_hold_unused;
  logic [POINTER_WIDTH-1:0] transmit_freed;
  logic                     transmit_read;
  logic                     transmit_valid;
  logic [64:0]              transmit_head;
  logic                     transmit_read_up;

  wbl_elastic_buffer #(
    .DEPTH (EB_DEPTH),
    .WIDTH (65)
  ) u_transmit_buffer (
    .scan_en         (scan_en),
    .write_clk       (core_clock),
    .write_reset_n   (core_reset_n),
    .write_restart   (1'b0),
    .write_enable    (transmit_write),
    .write_data      (transmit_entry),
    .write_ready     (transmit_ready),
    .write_up        (transmit_write_up),
    .write_peer_hold (transmit_peer_hold_unused),
    .write_freed     (transmit_freed),
    .read_clk        (ptx_clock),
    .read_reset_n    (ptx_reset_n),
    .read_enable     (transmit_read),
    .read_valid      (transmit_valid),
    .read_data       (transmit_head),
    .read_up         (transmit_read_up)
  );

  // TRANSMIT SIDE ON PTX_CLK
  logic [2:0] weight;

  wbl_lane_pacer u_pacer (
    .clk          (ptx_clock),
    .reset_n      (ptx_reset_n),
    .lane_id      (lane_id),
    .buffer_up    (transmit_read_up),
    .buffer_valid (transmit_valid),
    .buffer_entry (transmit_head),
    .buffer_read  (transmit_read),
    .ptx_valid    (ptx_valid),
    .ptx_data     (ptx_data),
    .weight       (weight)
  );

  // CROSSINGS INTO CORE_CLK
  logic       core_locked;
  logic       core_rx_running;
  logic       core_counter_acknowledge;
  logic [2:0] core_grade;
  logic [5:0] core_offset;
  logic [2:0] core_weight;

  wbl_sync #(.WIDTH(3)) u_core_level_sync (
    .clk (core_clock),
    .d   ({locked, rx_running, rx_counter_acknowledge}),
    .q   ({core_locked, core_rx_running, core_counter_acknowledge})
  );

  wbl_lane_status_sync #(.WIDTH(9)) u_receive_status_sync (
    .source_clk     (rx_clock),
    .source_reset_n (rx_reset_n),
    .source_value   ({grade, offset}),
    .target_clk     (core_clock),
    .target_reset_n (core_reset_n),
    .target_value   ({core_grade, core_offset})
  );

  wbl_lane_status_sync #(.WIDTH(3)) u_transmit_status_sync (
    .source_clk     (ptx_clock),
    .source_reset_n (ptx_reset_n),
    .source_value   (weight),
    .target_clk     (core_clock),
    .target_reset_n (core_reset_n),
    .target_value   (core_weight)
  );

  // CROSSINGS INTO RX_CLK
  logic [15:0] monitor_window;
  logic [31:0] monitor_limits;
  logic        counter_request;

  wbl_lane_status_sync #(
    .WIDTH       (48),
    .RESET_VALUE ({MON_WINDOW_RESET, MON_LIMITS_RESET})
  ) u_monitor_config_sync (
    .source_clk     (core_clock),
    .source_reset_n (core_reset_n),
    .source_value   ({monitor_window, monitor_limits}),
    .target_clk     (rx_clock),
    .target_reset_n (rx_reset_n),
    .target_value   ({rx_monitor_window, rx_monitor_limits})
  );

  wbl_sync u_rx_request_sync (
    .clk (rx_clock),
    .d   (counter_request),
    .q   (rx_counter_request)
  );

  // CHAIN STOP AND REGISTERS ON CORE_CLK
  logic        rx_up;
  logic        tx_up;
  logic        request_valid;
  logic        response_valid;
  logic [3:0]  response_tag;
  logic [31:0] response_rdata;

  assign rx_up = receive_read_up && core_locked;
  assign tx_up = transmit_write_up;

  wbl_lane_chain #(
    .FREED_WIDTH (POINTER_WIDTH)
  ) u_chain (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .lane_id           (lane_id),
    .txb_in_data       (txb_in_data),
    .txb_in_valid      (txb_in_valid),
    .txb_in_marker     (txb_in_marker),
    .txb_in_phase      (txb_in_phase),
    .txb_in_req_valid  (txb_in_req_valid),
    .txb_in_req_write  (txb_in_req_write),
    .txb_in_req_lane   (txb_in_req_lane),
    .txb_in_req_addr   (txb_in_req_addr),
    .txb_in_req_wdata  (txb_in_req_wdata),
    .txb_in_req_tag    (txb_in_req_tag),
    .txb_out_data      (txb_out_data),
    .txb_out_valid     (txb_out_valid),
    .txb_out_marker    (txb_out_marker),
    .txb_out_phase     (txb_out_phase),
    .txb_out_req_valid (txb_out_req_valid),
    .txb_out_req_write (txb_out_req_write),
    .txb_out_req_lane  (txb_out_req_lane),
    .txb_out_req_addr  (txb_out_req_addr),
    .txb_out_req_wdata (txb_out_req_wdata),
    .txb_out_req_tag   (txb_out_req_tag),
    .rxb_in_data       (rxb_in_data),
    .rxb_in_valid      (rxb_in_valid),
    .rxb_in_marker     (rxb_in_marker),
    .rxb_in_phase      (rxb_in_phase),
    .rxb_in_credit     (rxb_in_credit),
    .rxb_in_rx_up      (rxb_in_rx_up),
    .rxb_in_tx_up      (rxb_in_tx_up),
    .rxb_in_grade      (rxb_in_grade),
    .rxb_in_rsp_valid  (rxb_in_rsp_valid),
    .rxb_in_rsp_err    (rxb_in_rsp_err),
    .rxb_in_rsp_tag    (rxb_in_rsp_tag),
    .rxb_in_rsp_rdata  (rxb_in_rsp_rdata),
    .rxb_out_data      (rxb_out_data),
    .rxb_out_valid     (rxb_out_valid),
    .rxb_out_marker    (rxb_out_marker),
    .rxb_out_phase     (rxb_out_phase),
    .rxb_out_credit    (rxb_out_credit),
    .rxb_out_rx_up     (rxb_out_rx_up),
    .rxb_out_tx_up     (rxb_out_tx_up),
    .rxb_out_grade     (rxb_out_grade),
    .rxb_out_rsp_valid (rxb_out_rsp_valid),
    .rxb_out_rsp_err   (rxb_out_rsp_err),
    .rxb_out_rsp_tag   (rxb_out_rsp_tag),
    .rxb_out_rsp_rdata (rxb_out_rsp_rdata),
    .transmit_ready    (transmit_ready),
    .transmit_write    (transmit_write),
    .transmit_entry    (transmit_entry),
    .transmit_freed    (transmit_freed),
    .receive_valid     (receive_valid),
    .receive_entry     (receive_entry),
    .receive_read      (receive_read),
    .rx_up             (rx_up),
    .tx_up             (tx_up),
    .grade             (core_grade),
    .request_valid     (request_valid),
    .response_valid    (response_valid),
    .response_tag      (response_tag),
    .response_rdata    (response_rdata)
  );

  wbl_lane_registers u_registers (
    .clk                 (core_clock),
    .reset_n             (core_reset_n),
    .lane_id             (lane_id),
    .request_valid       (request_valid),
    .request_write       (txb_in_req_write),
    .request_address     (txb_in_req_addr),
    .request_wdata       (txb_in_req_wdata),
    .request_tag         (txb_in_req_tag),
    .response_valid      (response_valid),
    .response_tag        (response_tag),
    .response_rdata      (response_rdata),
    .rx_up               (rx_up),
    .tx_up               (tx_up),
    .locked              (core_locked),
    .grade               (core_grade),
    .offset              (core_offset),
    .weight              (core_weight),
    .monitor_window      (monitor_window),
    .monitor_limits      (monitor_limits),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (core_counter_acknowledge),
    .counter_value       (rx_counter_value),
    .rx_running          (core_rx_running)
  );

endmodule
