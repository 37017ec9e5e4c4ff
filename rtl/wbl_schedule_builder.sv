// Slot and group table builder, one slot per cycle.
module wbl_schedule_builder #(
  parameter int ENTRIES = 35       // slot entries kept, 32 plus the wrap read ahead by the reassembler
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [23:0]  weights,
  output logic         busy,
  output logic [3*ENTRIES-1:0] slot_lane,  // entry j = S[j mod L] in bits 3j+2:3j
  output logic [95:0]  group,      // G[p] in bits 3p+2:3p
  output logic [5:0]   length
);

  logic [23:0] table_weights;
  logic [31:0] eligible;           // bit 8r+i: weight of lane i exceeds r
  logic [4:0]  position;           // last (round, lane) position emitted
  logic [5:0]  step;
  logic [2:0]  recent [3];         // lanes of the three previous steps, oldest first
  logic        load_clk;
  logic        shift_clk;

  // WEIGHTS AND LENGTH
  wbl_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_gated   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    table_weights <= weights;
    length <= 6'(weights[2:0]) + 6'(weights[5:3]) + 6'(weights[8:6]) + 6'(weights[11:9])
            + 6'(weights[14:12]) + 6'(weights[17:15]) + 6'(weights[20:18]) + 6'(weights[23:21]);
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        eligible[8*r+i] = table_weights[3*i +: 3] > 3'(r);
      end
    end
  end

  // NEXT SLOT
  function automatic logic [4:0] lowest_bit(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int b = 31; b >= 0; b--) begin
      if (bits[b]) index = 5'(b);
    end
    return index;
  endfunction

  logic [31:0] above;
  logic [4:0]  next_position;
  logic [2:0]  lane;

  assign above = eligible & ~32'((33'd2 << position) - 33'd1);
  assign next_position = (|above) ? lowest_bit(above) : lowest_bit(eligible);
  assign lane = next_position[2:0];

  // GROUP OF THE SLOT THREE STEPS BACK
  logic distinct1;
  logic distinct2;
  logic distinct3;
  logic [2:0] group_size;

  assign distinct1 = recent[1] != recent[0];
  assign distinct2 = distinct1 && recent[2] != recent[0] && recent[2] != recent[1];
  assign distinct3 = distinct2 && lane != recent[0] && lane != recent[1] && lane != recent[2];
  assign group_size = 3'd1 + 3'(distinct1) + 3'(distinct2) + 3'(distinct3);

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == 6'd34) busy <= 1'b0;
    end
  end

  // TABLE SHIFT REGISTERS
  wbl_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .clk_gated   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (start) begin
      position <= 5'd31;
    end else begin
      position <= next_position;
      recent[0] <= recent[1];
      recent[1] <= recent[2];
      recent[2] <= lane;
      if (step < 6'(ENTRIES)) slot_lane <= {lane, slot_lane[3*ENTRIES-1:3]};
      if (step >= 6'd3) group <= {group_size, group[95:3]};
    end
  end

endmodule
