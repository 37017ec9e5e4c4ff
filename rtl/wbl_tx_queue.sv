// Two-entry staging queue of one lane, entries clock gated.
module wbl_tx_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        claim,          // an entry is taken now, its data may follow a cycle later
  input  logic        write,
  input  logic        write_marker,
  input  logic [63:0] write_data,
  input  logic        flush,
  input  logic        pop,
  output logic [63:0] head_data,
  output logic        head_marker,
  output logic        not_empty,
  output logic        full,
  output logic [1:0]  data_count      // data words held or claimed, markers aside
);

  localparam int DEPTH = 2;

  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;             // claimed entries
  logic        unwritten;         // claimed entry still waiting for its data
  logic [1:0]  written;
  logic [64:0] entry [DEPTH];     // marker flag and word

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      unwritten <= 1'b0;
    end else begin
      if (write) write_pointer <= !write_pointer;
      if (pop) read_pointer <= !read_pointer;
      count <= count + {1'b0, claim} - {1'b0, pop};
      unwritten <= unwritten ^ claim ^ write;
    end
  end

  assign written = count - {1'b0, unwritten};
  assign full = count[1];
  assign not_empty = written != 2'd0;

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    wbl_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_marker, write_data};
    end

    assign entry[e] = stored;
  end

  assign head_data = entry[read_pointer][63:0];
  assign head_marker = entry[read_pointer][64];

  // HELD DATA WORDS
  // A claimed entry that is not written yet is always a data word.
  always_comb begin
    data_count = {1'b0, unwritten};
    for (int e = 0; e < DEPTH; e++) begin
      if (2'(1'(e - int'(read_pointer))) < written && !entry[e][64]) data_count = data_count + 2'd1;
    end
  end

endmodule
