// Constants shared by the lane and the top.
package wbl_pkg;

  // LINE FORMAT
  localparam logic [63:0] IDLE_WORD = 64'h3C5A_96E1_0FD2_784B;
  localparam logic [63:0] MARKER_HEADER = 64'hC7E5_1A9B_62F0_D834;
  localparam logic [63:0] ESCAPE_WORD = 64'h5AC3_0F96_B4E1_872D;
  localparam int CONTROL_DISTANCE = 2;   // bits in error still recognized
  localparam int ESCAPE_DISTANCE = 2 * CONTROL_DISTANCE;   // scrambled data this close always goes out escaped
  localparam int ESCAPE_BYTES = 4;   // escaped when this many bytes equal a pattern's

  // MARKER FIELDS
  localparam int MF_LANE_LSB = 61;
  localparam int MF_COLUMN_LSB = 57;
  localparam int MF_EPOCH_LSB = 53;
  localparam int MF_TYPE_BIT = 52;
  localparam int MF_COUNTDOWN_LSB = 49;
  localparam int MF_WEIGHTS_LSB = 25;
  localparam int MF_COUNT_LSB = 16;
  localparam logic [2:0] COUNTDOWN_IDLE = 3'd7;
  localparam logic TYPE_ANNOUNCE = 1'b0;
  localparam logic TYPE_REQUEST = 1'b1;

  // MARKER ENTRY
  localparam int ENTRY_SLIP_BIT = 0;
  localparam int ENTRY_BAD_BIT = 1;   // fields word failed its checks, fields bits zero

  // SIZES
  localparam int LANES = 8;
  localparam int SLOTS = 4;
  localparam int MAX_WEIGHT = 4;
  localparam int TABLE_SLOTS = 32;
  localparam int EB_DEPTH = 24;
  localparam int DESKEW_DEPTH = 128;
  localparam int INGRESS_DEPTH = 128;

  // REGISTER DEFAULTS
  localparam logic [19:0] AM_INTERVAL_RESET = 20'd32768;
  localparam logic [19:0] MARKER_TIMER_RESET = 20'd4096;
  localparam logic [11:0] MARKER_WAIT_RESET = 12'd288;
  localparam logic [23:0] ALL_WEIGHTS_4 = 24'h92_4924;
  localparam logic [15:0] MON_WINDOW_RESET = 16'd256;
  localparam logic [31:0] MON_LIMITS_RESET = 32'h8020_0802;
  localparam int LANE_TIMEOUT = 64;

  // CRC-16/CCITT over fields bits 63:16, bit 63 first
  function automatic logic [15:0] marker_crc(input logic [47:0] fields);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ fields[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

endpackage
