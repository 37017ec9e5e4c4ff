// Parallel CRC-16/CCITT of a marker fields body, one balanced XOR tree per bit.
module wbl_lane_marker_crc
  import wbl_pkg::*;
(
  input  logic [47:0] body,
  output logic [15:0] crc
);

  // The CRC is affine in the body: each bit is the CRC of zero plus the parity of a masked body
  function automatic logic [47:0] body_mask(input logic [3:0] position);
    logic [47:0] mask;
    for (int j = 0; j < 48; j++) begin
      logic [15:0] unit_crc;
      unit_crc = marker_crc(48'd1 << j) ^ marker_crc(48'd0);
      mask[j] = unit_crc[position];
    end
    return mask;
  endfunction

  localparam logic [15:0] ZERO_CRC = marker_crc(48'd0);

  for (genvar i = 0; i < 16; i++) begin : g_bit
    localparam logic [47:0] MASK = body_mask(4'(i));

    assign crc[i] = ZERO_CRC[i] ^ (^(body & MASK));
  end

endmodule
