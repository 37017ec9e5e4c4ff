// Receive word alignment, classification and marker checks in one rx_clk stage.
module wbl_lane_aligner
  import wbl_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [2:0]  lane_id,
  input  logic        capture_valid,
  input  logic [63:0] capture_data,
  input  logic        buffer_up,
  input  logic        buffer_ready,
  output logic        buffer_write,
  output logic [64:0] buffer_entry,
  output logic        buffer_restart,
  output logic        locked,
  output logic [5:0]  offset,        // lock offset, or candidate offset while hunting
  output logic        control_valid,
  output logic [1:0]  control_errors,
  output logic        crc_error,
  output logic        slip,
  output logic        lock_loss
);

  // FIELD CHECKS
  function automatic logic [1:0] saturating_sum(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // Differing bits, saturated at 3
  function automatic logic [1:0] bit_errors(input logic [63:0] difference);
    logic [1:0] partial [32];
    for (int i = 0; i < 32; i++) begin
      partial[i] = {difference[2 * i] & difference[2 * i + 1], difference[2 * i] ^ difference[2 * i + 1]};
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        partial[i] = saturating_sum(partial[2 * i], partial[2 * i + 1]);
      end
    end
    return partial[0];
  endfunction

  function automatic logic fields_good(input logic [63:0] word, input logic [2:0] lane, input logic [15:0] crc);
    logic [2:0] countdown;
    logic       legal;
    countdown = word[MF_COUNTDOWN_LSB +: 3];
    legal = !countdown[2] || countdown == COUNTDOWN_IDLE;
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] weight;
      weight = word[MF_WEIGHTS_LSB + 3 * i +: 3];
      if (weight > 3'(MAX_WEIGHT)) legal = 1'b0;
    end
    return legal && word[MF_LANE_LSB +: 3] == lane && word[15:0] == crc;
  endfunction

  function automatic logic [64:0] marker_entry(input logic [47:0] fields, input logic slip_flag);
    logic [64:0] entry;
    entry = {1'b1, fields, 16'b0};
    entry[ENTRY_SLIP_BIT] = slip_flag;
    return entry;
  endfunction

  function automatic logic [64:0] bad_marker_entry();
    logic [64:0] entry;
    entry = {1'b1, 64'b0};
    entry[ENTRY_BAD_BIT] = 1'b1;
    return entry;
  endfunction

  // WINDOW
  logic [63:0]  previous_data;
  logic         primed;
  logic [127:0] window;

  assign window = {capture_data, previous_data};

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      previous_data <= capture_data;
    end
  end

  // HEADER SEARCH AT ALL OFFSETS
  logic [63:0] header_match;
  logic        header_found;
  logic [5:0]  header_offset;

  always_comb begin
    for (int o = 0; o < 64; o++) begin
      header_match[o] = window[o +: 64] == MARKER_HEADER;
    end
    if (locked) begin
      header_match[offset] = 1'b0;
    end
    header_found = primed && |header_match;
    header_offset = '0;
    for (int o = 63; o >= 0; o--) begin
      if (header_match[o]) header_offset = 6'(o);
    end
  end

  // WORDS AT THE LOCK AND RELOCK OFFSETS
  logic        candidate;       // header found at offset in the previous valid word
  logic        expect_fields;   // header seen at the lock offset
  logic        expect_seed;     // fields word taken at the lock offset
  logic        relock_pending;  // header found at relock_offset in the previous valid word
  logic        expect_data;     // escape seen at the lock offset
  logic [5:0]  relock_offset;
  logic [1:0]  bad_markers;
  logic [8:0]  data_count;
  logic [63:0] aligned_word;
  logic [63:0] relock_word;
  logic [63:0] plain_word;
  logic [1:0]  idle_errors;
  logic [1:0]  header_errors;
  logic [1:0]  escape_errors;
  logic        aligned_good;
  logic        relock_good;

  assign aligned_word = window[{1'b0, offset} +: 64];
  assign relock_word = window[{1'b0, relock_offset} +: 64];
  assign idle_errors = bit_errors(aligned_word ^ IDLE_WORD);
  assign header_errors = bit_errors(aligned_word ^ MARKER_HEADER);
  assign escape_errors = bit_errors(aligned_word ^ ESCAPE_WORD);
  logic [15:0] aligned_crc;
  logic [15:0] relock_crc;

  wbl_lane_marker_crc u_aligned_crc (
    .body (aligned_word[63:16]),
    .crc  (aligned_crc)
  );

  wbl_lane_marker_crc u_relock_crc (
    .body (relock_word[63:16]),
    .crc  (relock_crc)
  );

  assign aligned_good = fields_good(aligned_word, lane_id, aligned_crc);
  assign relock_good = fields_good(relock_word, lane_id, relock_crc);

  // DESCRAMBLER
  logic data_seen;
  logic seed_seen;

  wbl_lane_descrambler u_descrambler (
    .clk       (clk),
    .reset_n   (reset_n),
    .advance   (data_seen || seed_seen),
    .line_word (aligned_word),
    .data_word (plain_word)
  );

  // LOCK STATE
  logic       locked_next;
  logic [5:0] offset_next;
  logic       candidate_next;
  logic       expect_next;
  logic       expect_seed_next;
  logic       expect_data_next;
  logic       relock_pending_next;
  logic [5:0] relock_offset_next;
  logic [1:0] bad_next;
  logic [8:0] count_next;
  logic       write_wanted;
  logic       control_next;
  logic [1:0] errors_next;
  logic       crc_error_next;
  logic       slip_next;
  logic       lock_loss_next;
  logic       restart_next;

  always_comb begin
    locked_next = locked;
    offset_next = offset;
    candidate_next = candidate;
    expect_next = expect_fields;
    expect_seed_next = expect_seed;
    expect_data_next = expect_data;
    relock_pending_next = relock_pending;
    relock_offset_next = relock_offset;
    bad_next = bad_markers;
    count_next = data_count;
    write_wanted = 1'b0;
    buffer_entry = {1'b0, plain_word};
    data_seen = 1'b0;
    seed_seen = 1'b0;
    control_next = 1'b0;
    errors_next = 2'd0;
    crc_error_next = 1'b0;
    slip_next = 1'b0;
    lock_loss_next = 1'b0;
    restart_next = 1'b0;

    if (capture_valid) begin
      expect_data_next = 1'b0;
      if (!locked) begin
        relock_pending_next = 1'b0;
        if (candidate && aligned_good && buffer_up) begin
          // First marker: no count to compare
          locked_next = 1'b1;
          candidate_next = 1'b0;
          expect_next = 1'b0;
          expect_seed_next = 1'b1;
          bad_next = 2'd0;
          count_next = 9'd0;
          write_wanted = 1'b1;
          buffer_entry = marker_entry(aligned_word[63:16], 1'b0);
        end else begin
          crc_error_next = candidate && !aligned_good;
          candidate_next = header_found;
          if (header_found) offset_next = header_offset;
        end
      end else if (relock_pending && relock_good) begin
        offset_next = relock_offset;
        expect_next = 1'b0;
        expect_seed_next = 1'b1;
        relock_pending_next = 1'b0;
        bad_next = 2'd0;
        count_next = 9'd0;
        write_wanted = 1'b1;
        slip_next = relock_word[MF_COUNT_LSB +: 9] != data_count;
        buffer_entry = marker_entry(relock_word[63:16], slip_next);
        lock_loss_next = 1'b1;
      end else begin
        relock_pending_next = header_found;
        relock_offset_next = header_offset;
        if (expect_seed) begin
          seed_seen = 1'b1;
          expect_seed_next = 1'b0;
        end else if (expect_fields) begin
          expect_next = 1'b0;
          expect_seed_next = 1'b1;
          if (aligned_good) begin
            bad_next = 2'd0;
            count_next = 9'd0;
            write_wanted = 1'b1;
            slip_next = aligned_word[MF_COUNT_LSB +: 9] != data_count;
            buffer_entry = marker_entry(aligned_word[63:16], slip_next);
          end else begin
            crc_error_next = 1'b1;
            bad_next = bad_markers + 2'd1;
            if (bad_markers == 2'd3) begin
              locked_next = 1'b0;
              expect_seed_next = 1'b0;
              lock_loss_next = 1'b1;
              restart_next = 1'b1;
              relock_pending_next = 1'b0;
              candidate_next = header_found;
              if (header_found) offset_next = header_offset;
            end else begin
              // Write a bad marker in its place, so that the top takes the lane out of use rather than
              // read on with a table that this marker may have announced.
              write_wanted = 1'b1;
              buffer_entry = bad_marker_entry();
            end
          end
        end else if (expect_data) begin
          data_seen = 1'b1;
          write_wanted = 1'b1;
          if (buffer_ready) count_next = data_count + 9'd1;
        end else if (idle_errors <= 2'(CONTROL_DISTANCE)) begin
          control_next = 1'b1;
          errors_next = idle_errors;
        end else if (header_errors <= 2'(CONTROL_DISTANCE)) begin
          control_next = 1'b1;
          errors_next = header_errors;
          expect_next = 1'b1;
        end else if (escape_errors <= 2'(CONTROL_DISTANCE)) begin
          control_next = 1'b1;
          errors_next = escape_errors;
          expect_data_next = 1'b1;
        end else begin
          data_seen = 1'b1;
          write_wanted = 1'b1;
          if (buffer_ready) count_next = data_count + 9'd1;
        end
      end
    end
  end

  assign buffer_write = write_wanted && buffer_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      primed <= 1'b0;
      locked <= 1'b0;
      offset <= '0;
      candidate <= 1'b0;
      expect_fields <= 1'b0;
      expect_seed <= 1'b0;
      expect_data <= 1'b0;
      relock_pending <= 1'b0;
      relock_offset <= '0;
      bad_markers <= '0;
      data_count <= '0;
      control_valid <= 1'b0;
      control_errors <= '0;
      crc_error <= 1'b0;
      slip <= 1'b0;
      lock_loss <= 1'b0;
      buffer_restart <= 1'b0;
    end else begin
      primed <= primed || capture_valid;
      locked <= locked_next;
      offset <= offset_next;
      candidate <= candidate_next;
      expect_fields <= expect_next;
      expect_seed <= expect_seed_next;
      expect_data <= expect_data_next;
      relock_pending <= relock_pending_next;
      relock_offset <= relock_offset_next;
      bad_markers <= bad_next;
      data_count <= count_next;
      control_valid <= control_next;
      control_errors <= errors_next;
      crc_error <= crc_error_next;
      slip <= slip_next;
      lock_loss <= lock_loss_next;
      buffer_restart <= restart_next;
    end
  end

endmodule
