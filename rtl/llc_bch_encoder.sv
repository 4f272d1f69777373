// ============================================================================
// llc_bch_encoder.sv
// (144,128) BCH check-bit generator
// ============================================================================

module llc_bch_encoder (
  input  logic [127:0] data,
  output logic [15:0]  check
);

  // ==========================================================================
  // Code constants
  // ==========================================================================

  localparam int          DATA_W    = 128;
  localparam int          CHECK_W   = 16;
  localparam logic [16:0] GENERATOR = 17'h16F63;

  // Remainder of x^power modulo the generator
  function automatic logic [CHECK_W-1:0] power_remainder(input int power);
    logic [CHECK_W:0] remainder;
    remainder = 17'd1;
    for (int step = 0; step < power; step++) begin
      remainder = remainder << 1;
      if (remainder[CHECK_W])
        remainder = remainder ^ GENERATOR;
    end
    return remainder[CHECK_W-1:0];
  endfunction

  // Data bits that feed each check bit, data bit i at x^(16+i)
  function automatic logic [CHECK_W-1:0][DATA_W-1:0] check_masks();
    logic [CHECK_W-1:0][DATA_W-1:0] masks;
    logic [CHECK_W-1:0]             column;
    masks = '0;
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      column = power_remainder(CHECK_W + bit_index);
      for (int row = 0; row < CHECK_W; row++)
        masks[row][bit_index] = column[row];
    end
    return masks;
  endfunction

  localparam logic [CHECK_W-1:0][DATA_W-1:0] CHECK_MASK = check_masks();

  // ==========================================================================
  // Parity trees
  // ==========================================================================

  always_comb begin
    for (int row = 0; row < CHECK_W; row++)
      check[row] = ^(data & CHECK_MASK[row]);
  end

endmodule
