// Parallel self-synchronous descrambler for x^58 + x^39 + 1, 64 bits per cycle.
module wbl_lane_descrambler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        advance,
  input  logic [63:0] line_word,
  output logic [63:0] data_word
);

  logic [57:0]  history;   // last 58 scrambled bits, bit 57 the newest
  logic [121:0] stream;

  assign stream = {line_word, history};

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      data_word[n] = line_word[n] ^ stream[n + 19] ^ stream[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history <= '1;
    end else if (advance) begin
      history <= line_word[63:6];
    end
  end

endmodule
