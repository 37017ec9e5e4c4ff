// Margin monitor that grades the lane from bit errors in recognized control words.
module wbl_lane_monitor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        locked,
  input  logic        control_valid,
  input  logic [1:0]  control_errors,
  input  logic [15:0] window_words,
  input  logic [31:0] limits,
  output logic [2:0]  grade
);

  logic        was_locked;
  logic [15:0] word_count;
  logic [8:0]  error_sum;      // saturates above the largest limit
  logic        higher_before;  // previous window also gave a higher grade

  // WINDOW TOTAL
  logic [15:0] count_next;
  logic [9:0]  sum_wide;
  logic [8:0]  sum_next;
  logic        window_end;

  assign count_next = word_count + 16'd1;
  assign sum_wide = {1'b0, error_sum} + {8'd0, control_errors};
  assign sum_next = sum_wide[9] ? 9'h1FF : sum_wide[8:0];
  assign window_end = control_valid && count_next >= window_words;

  // CANDIDATE GRADE
  logic [2:0] candidate;

  always_comb begin
    if (sum_next <= {1'b0, limits[7:0]}) begin
      candidate = 3'd4;
    end else if (sum_next <= {1'b0, limits[15:8]}) begin
      candidate = 3'd3;
    end else if (sum_next <= {1'b0, limits[23:16]}) begin
      candidate = 3'd2;
    end else if (sum_next <= {1'b0, limits[31:24]}) begin
      candidate = 3'd1;
    end else begin
      candidate = 3'd0;
    end
  end

  // HYSTERESIS
  always_ff @(posedge clk) begin
    if (!reset_n || !locked) begin
      was_locked <= 1'b0;
      word_count <= '0;
      error_sum <= '0;
      higher_before <= 1'b0;
      grade <= 3'd0;
    end else if (!was_locked) begin
      was_locked <= 1'b1;
      grade <= 3'd4;
    end else if (window_end) begin
      word_count <= '0;
      error_sum <= '0;
      higher_before <= candidate > grade;
      if (candidate < grade) begin
        grade <= candidate;
      end else if (candidate > grade && higher_before) begin
        grade <= grade + 3'd1;
      end
    end else if (control_valid) begin
      word_count <= count_next;
      error_sum <= sum_next;
    end
  end

endmodule
