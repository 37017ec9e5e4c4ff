// Deskew FIFO of one lane with the queue of its unread markers.
module wbl_deskew_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,    // the lane's rxb slot holds an entry
  input  logic        write_marker,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic        discard,        // skip data words up to the next marker
  input  logic        flush,          // drop data words and markers
  input  logic        marker_pop,
  output logic [63:0] read_data,
  output logic        data_next,
  output logic        marker_next,
  output logic        bad_marker_next,
  output logic [48:0] marker_fields,  // fields bits 63:16 in 48:1, slip in 0
  output logic        nearly_full,    // three words or fewer free in the previous cycle
  output logic        queue_full,     // two markers queued
  output logic        overflow
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       fifo_full;
  logic       data_write;
  logic       data_drop;

  // DATA WORDS
  assign fifo_full = (write_pointer - read_pointer) == 8'd128;
  assign data_write = write_valid && !write_marker && !fifo_full;
  assign data_drop = write_valid && !write_marker && fifo_full;

  wbl_sram_128x64 u_sram (
    .write_clk    (clk),
    .write_enable (data_write),
    .write_addr   (write_pointer[6:0]),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_enable  (read_enable),
    .read_addr    (read_pointer[6:0]),
    .read_data    (read_data)
  );

  // MARKER QUEUE
  logic [1:0]  marker_count;
  logic [7:0]  head_position;
  logic [7:0]  tail_position;
  logic [48:0] tail_fields;
  logic        head_bad;
  logic        tail_bad;
  logic        marker_arrival;
  logic        marker_push;
  logic        marker_drop;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;
  logic [48:0] arrival_fields;

  assign arrival_fields = {write_data[63:16], write_data[0]};
  assign marker_arrival = write_valid && write_marker;
  assign marker_drop = marker_arrival && marker_count == 2'd2 && !marker_pop;
  assign marker_push = marker_arrival && !marker_drop;

  // The tail takes every arrival behind a queued marker, and the head loads at every pop, so the
  // late pop decision only reaches one gate enable. A marker that is dropped can only land in the
  // tail, and the flush in the next cycle clears the queue before the tail is seen.
  assign head_load = marker_pop || (marker_arrival && marker_count == 2'd0);
  assign tail_load = marker_arrival && marker_count != 2'd0;

  wbl_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  wbl_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .clk_gated   (tail_clk)
  );

  // A pop of a full queue moves the tail forward, otherwise the arrival goes to the head.
  always_ff @(posedge head_clk) begin
    if (marker_pop && marker_count == 2'd2) begin
      head_position <= tail_position;
      marker_fields <= tail_fields;
      head_bad <= tail_bad;
    end else begin
      head_position <= write_pointer;
      marker_fields <= arrival_fields;
      head_bad <= write_data[1];
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_position <= write_pointer;
    tail_fields <= arrival_fields;
    tail_bad <= write_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      marker_count <= '0;
    end else begin
      marker_count <= marker_count + 2'(marker_push) - 2'(marker_pop);
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (data_write) write_pointer <= write_pointer + 8'd1;
      if (flush) begin
        read_pointer <= write_pointer;
      end else if (discard) begin
        read_pointer <= (marker_count != 2'd0) ? head_position : write_pointer;
      end else if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // The flag is registered and leaves three words of room, enough for the writes until the
  // reassembler has dropped or popped the head marker and discards or reads this lane again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nearly_full <= 1'b0;
    end else begin
      nearly_full <= (write_pointer - read_pointer) >= 8'd125;
    end
  end

  // A marker entry with the bad bit is reported apart from good markers, which keeps it out of
  // every column compare and pop.
  logic marker_head;

  assign marker_head = marker_count != 2'd0 && read_pointer == head_position;
  assign marker_next = marker_head && !head_bad;
  assign bad_marker_next = marker_head && head_bad;
  assign queue_full = marker_count == 2'd2;
  assign data_next = (marker_count != 2'd0) ? read_pointer != head_position : read_pointer != write_pointer;
  assign overflow = data_drop || marker_drop;

endmodule
