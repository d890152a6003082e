// Hsiao (72,64) SEC-DED syndrome decoder and corrector for one 64-bit beat.
module tmc_secded_dec (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        corrected,      // single-bit error, data or check bit
  output logic        uncorrectable   // any other non-zero syndrome
);

  // H MATRIX
  // Same columns as tmc_secded_enc. Check bit r has the unit column 1 << r.
  localparam logic [511:0] COLUMN = {
    8'h8f, 8'hc7, 8'he3, 8'hf1, 8'hf8, 8'h7c, 8'h3e, 8'h1f,  // 63..56
    8'he0, 8'hd0, 8'hb0, 8'h70, 8'hc8, 8'ha8, 8'h68, 8'h98,  // 55..48
    8'h58, 8'h38, 8'hc4, 8'ha4, 8'h64, 8'h94, 8'h54, 8'h34,  // 47..40
    8'h8c, 8'h4c, 8'h2c, 8'h1c, 8'hc2, 8'ha2, 8'h62, 8'h92,  // 39..32
    8'h52, 8'h32, 8'h8a, 8'h4a, 8'h2a, 8'h1a, 8'h86, 8'h46,  // 31..24
    8'h26, 8'h16, 8'h0e, 8'hc1, 8'ha1, 8'h61, 8'h91, 8'h51,  // 23..16
    8'h31, 8'h89, 8'h49, 8'h29, 8'h19, 8'h85, 8'h45, 8'h25,  // 15..8
    8'h15, 8'h0d, 8'h83, 8'h43, 8'h23, 8'h13, 8'h0b, 8'h07   // 7..0
  };

  function automatic logic [63:0] row_mask(input int r);
    logic [63:0] mask;
    for (int j = 0; j < 64; j++) begin
      mask[j] = COLUMN[8*j + r];
    end
    return mask;
  endfunction

  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic [7:0]  check_hit;

  // SYNDROME
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      syndrome[r] = ^(data_in & row_mask(r)) ^ check_in[r];
    end
  end

  // CORRECTION
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = syndrome == COLUMN[8*j +: 8];
    end
    for (int r = 0; r < 8; r++) begin
      check_hit[r] = syndrome == 8'(1 << r);
    end
  end

  assign data_out      = data_in ^ flip;
  assign corrected     = |flip | |check_hit;
  assign uncorrectable = |syndrome & ~corrected;

endmodule
