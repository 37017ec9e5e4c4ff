// Receive-side error counters with a held snapshot read by a request/acknowledge handshake.
module wbl_lane_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        control_valid,
  input  logic [1:0]  control_errors,
  input  logic        crc_error,
  input  logic        slip,
  input  logic        lock_loss,
  input  logic        read_request,      // synchronized
  input  logic [1:0]  read_select,       // held by the core side while requesting
  output logic        read_acknowledge,
  output logic [31:0] read_value,
  output logic        running
);

  logic [31:0] error_bits;
  logic [31:0] crc_errors;
  logic [31:0] slips;
  logic [31:0] lock_losses;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      error_bits <= '0;
      crc_errors <= '0;
      slips <= '0;
      lock_losses <= '0;
    end else begin
      if (control_valid) error_bits <= error_bits + {30'd0, control_errors};
      if (crc_error) crc_errors <= crc_errors + 32'd1;
      if (slip) slips <= slips + 32'd1;
      if (lock_loss) lock_losses <= lock_losses + 32'd1;
    end
  end

  // SNAPSHOT HANDSHAKE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      read_acknowledge <= 1'b0;
      read_value <= '0;
    end else begin
      running <= 1'b1;
      if (read_request && !read_acknowledge) begin
        read_acknowledge <= 1'b1;
        case (read_select)
          2'd0: read_value <= error_bits;
          2'd1: read_value <= crc_errors;
          2'd2: read_value <= slips;
          default: read_value <= lock_losses;
        endcase
      end else if (!read_request) begin
        read_acknowledge <= 1'b0;
      end
    end
  end

endmodule
