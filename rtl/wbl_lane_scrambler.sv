// Parallel self-synchronous scrambler for x^58 + x^39 + 1, 64 bits per cycle.
module wbl_lane_scrambler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        load,
  input  logic [57:0] seed_history,
  input  logic        advance,
  input  logic [63:0] data_word,
  output logic [63:0] line_word
);

  logic [57:0] history;   // last 58 scrambled bits, bit 57 the newest

  // Bits 39 and up feed back scrambled bits of the same word
  always_comb begin
    logic [121:0] stream;
    stream = {64'b0, history};
    for (int n = 0; n < 64; n++) begin
      stream[58 + n] = data_word[n] ^ stream[n + 19] ^ stream[n];
    end
    line_word = stream[121:58];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history <= '1;
    end else if (load) begin
      history <= seed_history;
    end else if (advance) begin
      history <= line_word[63:6];
    end
  end

endmodule
