// Transmit pacer that turns buffer entries into paced, scrambled line words with markers.
module wbl_lane_pacer
  import wbl_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [2:0]  lane_id,
  input  logic        buffer_up,
  input  logic        buffer_valid,
  input  logic [64:0] buffer_entry,
  output logic        buffer_read,
  output logic        ptx_valid,
  output logic [63:0] ptx_data,
  output logic [2:0]  weight
);

  localparam int BODY_LSB = MF_WEIGHTS_LSB;   // entry bits 60:25 are kept for the fields word

  logic        send_fields;
  logic        send_seed;
  logic [35:0] marker_body;
  logic [8:0]  data_count;
  logic [2:0]  recent_data;   // data words sent in the previous three cycles

  // CONTROL PATTERN GUARD
  // Half the bytes equal to a pattern is a cheaper test than a bit count, and it takes in every word
  // within ESCAPE_DISTANCE bits of the pattern.
  function automatic logic near_pattern(input logic [63:0] word, input logic [63:0] pattern);
    logic [3:0] equal_bytes;
    equal_bytes = '0;
    for (int b = 0; b < 8; b++) begin
      equal_bytes = equal_bytes + 4'(word[8 * b +: 8] == pattern[8 * b +: 8]);
    end
    return equal_bytes >= 4'(ESCAPE_BYTES);
  endfunction

  // PACING
  logic [2:0]  recent_total;
  logic        pace_open;
  logic        data_ready;
  logic        data_near;
  logic        escape_sent;   // the escaped data word goes out in this cycle
  logic        send_escape;
  logic        take_marker;
  logic        take_data;
  logic        marker_busy;   // fields or seed word goes out
  logic [63:0] scrambled_word;

  assign recent_total = {2'd0, recent_data[0]} + {2'd0, recent_data[1]} + {2'd0, recent_data[2]};
  assign pace_open = recent_total < weight;
  assign marker_busy = send_fields || send_seed;
  assign data_ready = !marker_busy && buffer_valid && !buffer_entry[64] && pace_open;
  assign data_near = near_pattern(scrambled_word, IDLE_WORD) || near_pattern(scrambled_word, MARKER_HEADER)
                     || near_pattern(scrambled_word, ESCAPE_WORD);
  assign send_escape = data_ready && !escape_sent && data_near;
  assign take_marker = !marker_busy && buffer_valid && buffer_entry[64];

  // The word after an escape is sent as data even if a transmit reset has emptied the buffer meanwhile,
  // because the receiver takes that word as data whatever it holds.
  assign take_data = escape_sent || (data_ready && !data_near);
  assign buffer_read = take_marker || take_data;

  // FIELDS WORD
  logic [47:0] fields_body;
  logic [15:0] fields_crc;
  logic [63:0] fields_word;
  logic [2:0]  marker_countdown;
  logic        weight_update;

  assign fields_body = {lane_id, marker_body, data_count};
  assign fields_word = {fields_body, fields_crc};

  wbl_lane_marker_crc u_fields_crc (
    .body (fields_body),
    .crc  (fields_crc)
  );
  assign marker_countdown = marker_body[MF_COUNTDOWN_LSB - BODY_LSB +: 3];
  assign weight_update = marker_body[MF_TYPE_BIT - BODY_LSB] == TYPE_ANNOUNCE
                         && (marker_countdown == 3'd0 || marker_countdown == COUNTDOWN_IDLE);

  // SEED GENERATOR
  // The scrambler's recurrence with no data, on every ptx_clk cycle, so the seed that a marker carries
  // depends on when it goes out and seeds one cycle apart are unrelated.
  logic [63:0] seed;

  wbl_lane_scrambler u_seed_generator (
    .clk          (clk),
    .reset_n      (reset_n),
    .load         (1'b0),
    .seed_history ('0),
    .advance      (1'b1),
    .data_word    ('0),
    .line_word    (seed)
  );

  // SCRAMBLER
  // The seed word stands for the last 64 scrambled bits, so the state takes its newest 58 as it goes out.
  wbl_lane_scrambler u_scrambler (
    .clk          (clk),
    .reset_n      (reset_n),
    .load         (send_seed),
    .seed_history (seed[63:6]),
    .advance      (take_data),
    .data_word    (buffer_entry[63:0]),
    .line_word    (scrambled_word)
  );

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_fields <= 1'b0;
      send_seed <= 1'b0;
      escape_sent <= 1'b0;
      data_count <= '0;
      recent_data <= '0;
      weight <= 3'(MAX_WEIGHT);
      ptx_valid <= 1'b0;
    end else begin
      if (buffer_up) ptx_valid <= 1'b1;
      escape_sent <= send_escape;
      recent_data <= {recent_data[1:0], take_data};
      if (send_fields) begin
        send_fields <= 1'b0;
        send_seed <= 1'b1;
        data_count <= '0;
        if (weight_update) weight <= marker_body[3 * lane_id +: 3];
      end else if (send_seed) begin
        send_seed <= 1'b0;
      end else if (take_marker) begin
        send_fields <= 1'b1;
      end else if (take_data) begin
        data_count <= data_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_marker) begin
      marker_body <= buffer_entry[MF_LANE_LSB - 1:BODY_LSB];
    end
  end

  always_ff @(posedge clk) begin
    if (send_seed) begin
      ptx_data <= seed;
    end else if (send_fields) begin
      ptx_data <= fields_word;
    end else if (take_marker) begin
      ptx_data <= MARKER_HEADER;
    end else if (send_escape) begin
      ptx_data <= ESCAPE_WORD;
    end else if (take_data) begin
      ptx_data <= scrambled_word;
    end else begin
      ptx_data <= IDLE_WORD;
    end
  end

endmodule
