// AXI4-Lite register file on cfg_clk with its core_clk side and the lane register channel.
module wbl_regs
  import wbl_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AXI4-Lite slave, cfg_clk
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // settings, core_clk
  output logic [16:0] am_interval,      // in flits
  output logic [19:0] marker_timer,
  output logic [11:0] marker_wait,
  output logic [23:0] req_cap,

  // status, core_clk
  input  logic [3:0]  tx_epoch,
  input  logic [2:0]  tx_countdown,
  input  logic        tx_switching,
  input  logic [23:0] tx_weights,
  input  logic [3:0]  rx_epoch,
  input  logic        rx_resync,
  input  logic [7:0]  rx_in_use,
  input  logic [23:0] rx_weights,
  input  logic [7:0]  rx_up,
  input  logic [7:0]  tx_up,
  input  logic [23:0] grades,
  input  logic [31:0] tx_drops,
  input  logic [31:0] rx_drops,
  input  logic [31:0] overflows,
  input  logic [31:0] resyncs,
  input  logic [31:0] marker_drops,

  // lane register channel, core_clk
  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_lane,
  output logic [3:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_tag,
  input  logic        rsp_valid,
  input  logic        rsp_err,
  input  logic [3:0]  rsp_tag,
  input  logic [31:0] rsp_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5747_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_TOP,
    LANE_REQUEST,
    LANE_RELEASE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } access_state_t;

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_WAIT,
    BRIDGE_DONE
  } bridge_state_t;

  // CFG DOMAIN STATE
  access_state_t state;
  logic          aw_held;
  logic [11:2]   aw_addr;
  logic          w_held;
  logic [31:0]   w_data;
  logic [3:0]    w_strb;
  logic          ar_held;
  logic [11:2]   ar_addr;
  logic          access_write;
  logic          lane_request;
  logic [2:0]    lane_number;
  logic [3:0]    lane_register;
  logic [31:0]   lane_wdata;
  logic          lane_error;
  logic [31:0]   lane_rdata;
  logic [16:0]   cfg_am_interval;
  logic [19:0]   cfg_marker_timer;
  logic [11:0]   cfg_marker_wait;
  logic [23:0]   cfg_req_cap;
  logic          core_running;

  // CORE DOMAIN STATE
  bridge_state_t bridge_state;
  logic          request_seen;
  logic [5:0]    bridge_timer;
  logic          bridge_done;
  logic          bridge_error;
  logic [31:0]   bridge_rdata;
  logic [31:0]   core_read_value;

  // Core reset asserts asynchronously, so its level is synchronized before the cfg side looks at it.
  wbl_sync #(.WIDTH(1)) u_core_running_sync (
    .clk (cfg_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  // Registers are word aligned, so the byte offset is ignored.
  logic unused_byte_offset;

  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // HANDSHAKES
  // The ready outputs stay low until the first cycle after reset, so no address or data is taken in reset.
  logic accepting;

  always_ff @(posedge cfg_clk) begin
    accepting <= cfg_rst_n;
  end

  assign s_axi_awready = accepting && state == IDLE && !aw_held;
  assign s_axi_wready = accepting && state == IDLE && !w_held;
  assign s_axi_arready = accepting && state == IDLE && !ar_held;

  // ADDRESS DECODE
  logic        write_ready;
  logic        write_top;
  logic        write_lane;
  logic        read_top;
  logic        read_lane;
  logic [31:0] write_mask;

  assign write_ready = aw_held && w_held;
  assign write_top = aw_addr[11:6] == 6'd0;
  assign write_lane = aw_addr[11:9] == 3'b010;
  assign read_top = ar_addr[11:6] == 6'd0;
  assign read_lane = ar_addr[11:9] == 3'b010;
  assign write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [31:0] mask);
    return (old_value & ~mask) | (data & mask);
  endfunction

  // ACCESS SEQUENCE
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      access_write <= 1'b0;
      lane_request <= 1'b0;
      lane_error <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      cfg_am_interval <= AM_INTERVAL_RESET[19:3];
      cfg_marker_timer <= MARKER_TIMER_RESET;
      cfg_marker_wait <= MARKER_WAIT_RESET;
      cfg_req_cap <= ALL_WEIGHTS_4;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
        aw_addr <= s_axi_awaddr[11:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
        ar_addr <= s_axi_araddr[11:2];
      end

      case (state)
        IDLE: begin
          if (write_ready) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            access_write <= 1'b1;
            lane_number <= aw_addr[8:6];
            lane_register <= aw_addr[5:2];
            lane_wdata <= w_data;
            s_axi_bresp <= RESP_OKAY;
            if (write_lane) begin
              if (!core_running || w_strb != 4'hF) begin
                s_axi_bresp <= RESP_SLVERR;
                s_axi_bvalid <= 1'b1;
                state <= WRITE_RESPONSE;
              end else begin
                lane_request <= 1'b1;
                state <= LANE_REQUEST;
              end
            end else begin
              if (write_top) begin
                case (aw_addr[5:2])
                  4'd1: cfg_am_interval <= 17'(merge({12'd0, cfg_am_interval, 3'd0}, w_data, write_mask) >> 3);
                  4'd2: cfg_marker_timer <= 20'(merge({12'd0, cfg_marker_timer}, w_data, write_mask));
                  4'd3: cfg_marker_wait <= 12'(merge({20'd0, cfg_marker_wait}, w_data, write_mask));
                  4'd4: cfg_req_cap <= 24'(merge({8'd0, cfg_req_cap}, w_data, write_mask));
                  default: ;
                endcase
              end
              s_axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end
          end else if (ar_held) begin
            ar_held <= 1'b0;
            access_write <= 1'b0;
            lane_number <= ar_addr[8:6];
            lane_register <= ar_addr[5:2];
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= '0;
            if (read_lane) begin
              if (!core_running) begin
                s_axi_rresp <= RESP_SLVERR;
                s_axi_rvalid <= 1'b1;
                state <= READ_RESPONSE;
              end else begin
                lane_request <= 1'b1;
                state <= LANE_REQUEST;
              end
            end else if (read_top) begin
              state <= READ_TOP;
            end else begin
              s_axi_rvalid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end

        // The core side registers the value between two cfg edges.
        READ_TOP: begin
          s_axi_rdata <= core_read_value;
          s_axi_rvalid <= 1'b1;
          state <= READ_RESPONSE;
        end

        LANE_REQUEST: begin
          if (!core_running) begin
            lane_request <= 1'b0;
            lane_error <= 1'b1;
            lane_rdata <= '0;
            state <= LANE_RELEASE;
          end else if (bridge_done) begin
            lane_request <= 1'b0;
            lane_error <= bridge_error;
            lane_rdata <= bridge_rdata;
            state <= LANE_RELEASE;
          end
        end

        LANE_RELEASE: begin
          if (!bridge_done) begin
            if (access_write) begin
              s_axi_bresp <= lane_error ? RESP_SLVERR : RESP_OKAY;
              s_axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rresp <= lane_error ? RESP_SLVERR : RESP_OKAY;
              s_axi_rdata <= lane_rdata;
              s_axi_rvalid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // SETTINGS INTO THE CORE DOMAIN
  always_ff @(posedge core_clk) begin
    am_interval <= cfg_am_interval;
    marker_timer <= cfg_marker_timer;
    marker_wait <= cfg_marker_wait;
    req_cap <= cfg_req_cap;
  end

  // TOP REGISTER READ
  always_ff @(posedge core_clk) begin
    case (ar_addr[5:2])
      4'd0: core_read_value <= ID_VALUE;
      4'd1: core_read_value <= {12'd0, cfg_am_interval, 3'd0};
      4'd2: core_read_value <= {12'd0, cfg_marker_timer};
      4'd3: core_read_value <= {20'd0, cfg_marker_wait};
      4'd4: core_read_value <= {8'd0, cfg_req_cap};
      4'd5: core_read_value <= {23'd0, tx_switching, 1'b0, tx_countdown, tx_epoch};
      4'd6: core_read_value <= {8'd0, tx_weights};
      4'd7: core_read_value <= {tx_up, rx_up, rx_in_use, 3'd0, rx_resync, rx_epoch};
      4'd8: core_read_value <= {8'd0, rx_weights};
      4'd9: core_read_value <= {8'd0, grades};
      4'd10: core_read_value <= tx_drops;
      4'd11: core_read_value <= rx_drops;
      4'd12: core_read_value <= overflows;
      4'd13: core_read_value <= resyncs;
      4'd14: core_read_value <= marker_drops;
      default: core_read_value <= '0;
    endcase
  end

  // LANE REGISTER CHANNEL
  // A request is a level from the cfg side and the answer is a held done level from the core side,
  // so neither side has to catch a single-cycle pulse of the other.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bridge_state <= BRIDGE_IDLE;
      request_seen <= 1'b0;
      bridge_timer <= '0;
      bridge_done <= 1'b0;
      bridge_error <= 1'b0;
      bridge_rdata <= '0;
      req_valid <= 1'b0;
      req_tag <= '0;
    end else begin
      request_seen <= lane_request;
      req_valid <= 1'b0;

      case (bridge_state)
        BRIDGE_IDLE: begin
          bridge_done <= 1'b0;
          if (request_seen) begin
            req_valid <= 1'b1;
            req_tag <= req_tag + 4'd1;
            bridge_timer <= '0;
            bridge_state <= BRIDGE_WAIT;
          end
        end

        BRIDGE_WAIT: begin
          bridge_timer <= bridge_timer + 6'd1;
          if (!request_seen) begin
            bridge_state <= BRIDGE_IDLE;
          end else if (rsp_valid && rsp_tag == req_tag) begin
            bridge_error <= rsp_err;
            bridge_rdata <= rsp_rdata;
            bridge_done <= 1'b1;
            bridge_state <= BRIDGE_DONE;
          end else if (bridge_timer == 6'(LANE_TIMEOUT - 1)) begin
            bridge_error <= 1'b1;
            bridge_rdata <= '0;
            bridge_done <= 1'b1;
            bridge_state <= BRIDGE_DONE;
          end
        end

        BRIDGE_DONE: begin
          if (!request_seen) begin
            bridge_done <= 1'b0;
            bridge_state <= BRIDGE_IDLE;
          end
        end

        default: bridge_state <= BRIDGE_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (bridge_state == BRIDGE_IDLE && request_seen) begin
      req_write <= access_write;
      req_lane <= lane_number;
      req_addr <= lane_register;
      req_wdata <= lane_wdata;
    end
  end

endmodule
