// Two-clock elastic buffer with cyclic Gray pointers and a one-side reset handshake.
module wbl_elastic_buffer #(
  parameter int DEPTH = wbl_pkg::EB_DEPTH,
  parameter int WIDTH = 65,
  parameter int POINTER_WIDTH = $clog2(2 * DEPTH)
) (
  input  logic                     scan_en,

  input  logic                     write_clk,
  input  logic                     write_reset_n,
  input  logic                     write_restart,
  input  logic                     write_enable,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_ready,
  output logic                     write_up,
  output logic                     write_peer_hold,
  output logic [POINTER_WIDTH-1:0] write_freed,   // entries read since the previous cycle

  input  logic                     read_clk,
  input  logic                     read_reset_n,
  input  logic                     read_enable,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  output logic                     read_up
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int SPAN = 2 * DEPTH;
  localparam int CODE_OFFSET = (1 << (POINTER_WIDTH - 1)) - DEPTH;

  // POINTER CODING
  // Index i maps to reflected Gray code i + CODE_OFFSET, the middle 2 x DEPTH codes,
  // so the wrap from the last index to 0 also changes one bit.
  function automatic logic [POINTER_WIDTH-1:0] index_to_gray(input logic [POINTER_WIDTH-1:0] index);
    logic [POINTER_WIDTH-1:0] code;
    code = index + POINTER_WIDTH'(CODE_OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray_to_index(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] code;
    code[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      code[i] = code[i + 1] ^ gray[i];
    end
    return code - POINTER_WIDTH'(CODE_OFFSET);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] next_index(input logic [POINTER_WIDTH-1:0] index);
    return (index == POINTER_WIDTH'(SPAN - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [ADDRESS_WIDTH-1:0] entry_address(input logic [POINTER_WIDTH-1:0] index);
    return (index >= POINTER_WIDTH'(DEPTH)) ? ADDRESS_WIDTH'(index - POINTER_WIDTH'(DEPTH)) : ADDRESS_WIDTH'(index);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] distance(input logic [POINTER_WIDTH-1:0] newer,
                                                        input logic [POINTER_WIDTH-1:0] older);
    return (newer >= older) ? newer - older : POINTER_WIDTH'((POINTER_WIDTH + 1)'(SPAN) + newer - older);
  endfunction

  // HANDSHAKE CROSSINGS
  logic write_hold;
  logic write_acknowledge;
  logic write_clear;
  logic read_hold;
  logic read_acknowledge;
  logic read_clear;
  logic write_peer_acknowledge;
  logic read_peer_hold;
  logic read_peer_acknowledge;

  wbl_sync #(.WIDTH(2)) u_write_handshake_sync (
    .clk (write_clk),
    .d   ({read_hold, read_acknowledge}),
    .q   ({write_peer_hold, write_peer_acknowledge})
  );

  wbl_sync #(.WIDTH(2)) u_read_handshake_sync (
    .clk (read_clk),
    .d   ({write_hold, write_acknowledge}),
    .q   ({read_peer_hold, read_peer_acknowledge})
  );

  wbl_lane_reset_handshake u_write_handshake (
    .clk              (write_clk),
    .reset_n          (write_reset_n),
    .restart          (write_restart),
    .peer_hold        (write_peer_hold),
    .peer_acknowledge (write_peer_acknowledge),
    .hold             (write_hold),
    .acknowledge      (write_acknowledge),
    .clear            (write_clear),
    .up               (write_up)
  );

  wbl_lane_reset_handshake u_read_handshake (
    .clk              (read_clk),
    .reset_n          (read_reset_n),
    .restart          (1'b0),
    .peer_hold        (read_peer_hold),
    .peer_acknowledge (read_peer_acknowledge),
    .hold             (read_hold),
    .acknowledge      (read_acknowledge),
    .clear            (read_clear),
    .up               (read_up)
  );

  // WRITE SIDE
  logic [POINTER_WIDTH-1:0] write_index;
  logic [POINTER_WIDTH-1:0] write_gray;   // feeds only the read side synchronizer
  logic [POINTER_WIDTH-1:0] read_gray;    // feeds only the write side synchronizer
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic [POINTER_WIDTH-1:0] read_index_seen;
  logic [POINTER_WIDTH-1:0] read_index_before;
  logic                     write_accept;
  logic [ADDRESS_WIDTH-1:0] write_address;

  wbl_sync #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign write_ready = write_up && distance(write_index, read_index_seen) != POINTER_WIDTH'(DEPTH);
  assign write_accept = write_enable && write_ready;
  assign write_address = entry_address(write_index);
  assign write_freed = write_up ? distance(read_index_seen, read_index_before) : '0;

  always_ff @(posedge write_clk) begin
    if (!write_reset_n || write_clear) begin
      write_index <= '0;
    end else if (write_accept) begin
      write_index <= next_index(write_index);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_gray <= index_to_gray('0);
    end else if (write_accept) begin
      write_gray <= index_to_gray(next_index(write_index));
    end
  end

  always_ff @(posedge write_clk) begin
    read_index_seen <= gray_to_index(read_gray_sync);
    read_index_before <= read_index_seen;
  end

  // ENTRIES
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    wbl_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_accept && write_address == ADDRESS_WIDTH'(i)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  // READ SIDE
  logic [POINTER_WIDTH-1:0] read_index;
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic                     read_accept;

  wbl_sync #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign read_valid = read_up && index_to_gray(read_index) != write_gray_sync;
  assign read_accept = read_enable && read_valid;
  assign read_data = entries[entry_address(read_index)];

  always_ff @(posedge read_clk) begin
    if (!read_reset_n || read_clear) begin
      read_index <= '0;
    end else if (read_accept) begin
      read_index <= next_index(read_index);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_gray <= index_to_gray('0);
    end else if (read_accept) begin
      read_gray <= index_to_gray(next_index(read_index));
    end
  end

endmodule
