// Transmit flit ingress: beat register, 128-beat buffer and one held word per macro for the striper.
module wbl_flit_ingress
  import wbl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_flit_valid,
  output logic         tx_flit_ready,
  input  logic [255:0] tx_flit_data,
  input  logic         all_tx_up,
  output logic [255:0] word_data,     // held word of macro m in bits 64m+63:64m
  output logic [3:0]   word_valid,
  input  logic [3:0]   word_take
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH) + 1;

  logic                    beat_valid;
  logic [255:0]            beat_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer [SLOTS];
  logic [SLOTS-1:0]        read_enable;
  logic [POINTER_BITS-1:0] level;
  logic [POINTER_BITS-1:0] level_next;
  logic                    row_freed;
  logic                    accept;

  // BEAT REGISTER
  assign accept = tx_flit_valid && tx_flit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) beat_valid <= 1'b0;
    else beat_valid <= accept;
  end

  always_ff @(posedge clk) begin
    beat_data <= tx_flit_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) write_pointer <= '0;
    else if (beat_valid) write_pointer <= write_pointer + 1'b1;
  end

  // READY
  // The level drops one cycle after a row is freed, so it is never below the true occupancy
  // and the take path of the striper stays out of the ready logic.
  assign level_next = level + POINTER_BITS'(accept) - POINTER_BITS'(row_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      row_freed <= 1'b0;
      tx_flit_ready <= 1'b0;
    end else begin
      level <= level_next;
      row_freed <= read_enable[SLOTS-1];
      tx_flit_ready <= !level_next[POINTER_BITS-1] && all_tx_up;
    end
  end

  // BUFFER AND HELD WORDS
  // Each macro is read ahead on its own, so its output register always holds the next word of its column.
  for (genvar m = 0; m < SLOTS; m++) begin : g_macro
    assign read_enable[m] = read_pointer[m] != write_pointer && (word_take[m] || !word_valid[m]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[m] <= '0;
        word_valid[m] <= 1'b0;
      end else begin
        if (read_enable[m]) read_pointer[m] <= read_pointer[m] + 1'b1;
        word_valid[m] <= read_enable[m] || (word_valid[m] && !word_take[m]);
      end
    end

    wbl_sram_128x64 u_buffer (
      .write_clk    (clk),
      .write_enable (beat_valid),
      .write_addr   (write_pointer[POINTER_BITS-2:0]),
      .write_data   (beat_data[64*m +: 64]),
      .read_clk     (clk),
      .read_enable  (read_enable[m]),
      .read_addr    (read_pointer[m][POINTER_BITS-2:0]),
      .read_data    (word_data[64*m +: 64])
    );
  end

endmodule
