// ============================================================================
// llc_bch_decoder.sv
// (144,128) BCH syndrome, Chien search and correction
// ============================================================================

module llc_bch_decoder (
  input  logic         clk,
  input  logic [143:0] codeword,
  output logic [127:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  // ==========================================================================
  // Field and code constants
  // ==========================================================================

  localparam int         CODE_W     = 144;
  localparam int         CHECK_W    = 16;
  localparam int         DATA_W     = 128;
  localparam int         GF_W       = 8;
  localparam int         GF_ORDER   = 255;
  localparam logic [8:0] FIELD_POLY = 9'h11D;

  // Powers of alpha, index 0 to 254
  function automatic logic [GF_ORDER-1:0][GF_W-1:0] power_table();
    logic [GF_ORDER-1:0][GF_W-1:0] table_out;
    logic [GF_W:0]                 element;
    element = 9'd1;
    for (int power = 0; power < GF_ORDER; power++) begin
      table_out[power] = element[GF_W-1:0];
      element = element << 1;
      if (element[GF_W])
        element = element ^ FIELD_POLY;
    end
    return table_out;
  endfunction

  localparam logic [GF_ORDER-1:0][GF_W-1:0] ALPHA = power_table();

  // Code positions feeding each bit of r(alpha^weight)
  function automatic logic [GF_W-1:0][CODE_W-1:0] syndrome_masks(input int weight);
    logic [GF_W-1:0][CODE_W-1:0] masks;
    logic [GF_W-1:0]             element;
    for (int position = 0; position < CODE_W; position++) begin
      element = ALPHA[(weight * position) % GF_ORDER];
      for (int row = 0; row < GF_W; row++)
        masks[row][position] = element[row];
    end
    return masks;
  endfunction

  // Squaring is linear, bit b maps to alpha^(2b)
  function automatic logic [GF_W-1:0][GF_W-1:0] square_masks();
    logic [GF_W-1:0][GF_W-1:0] masks;
    logic [GF_W-1:0]           element;
    for (int column = 0; column < GF_W; column++) begin
      element = ALPHA[2 * column];
      for (int row = 0; row < GF_W; row++)
        masks[row][column] = element[row];
    end
    return masks;
  endfunction

  // Partial product a[i] & b[j] maps to alpha^(i+j)
  function automatic logic [GF_W-1:0][GF_W*GF_W-1:0] product_masks();
    logic [GF_W-1:0][GF_W*GF_W-1:0] masks;
    logic [GF_W-1:0]                element;
    for (int i = 0; i < GF_W; i++) begin
      for (int j = 0; j < GF_W; j++) begin
        element = ALPHA[i + j];
        for (int row = 0; row < GF_W; row++)
          masks[row][i*GF_W+j] = element[row];
      end
    end
    return masks;
  endfunction

  // Chien term S1 alpha^(2j) + S1^2 alpha^j, as masks over the bits of S1
  function automatic logic [CODE_W-1:0][GF_W-1:0][GF_W-1:0] chien_masks();
    logic [CODE_W-1:0][GF_W-1:0][GF_W-1:0] masks;
    logic [GF_W-1:0]                       element;
    for (int position = 0; position < CODE_W; position++) begin
      for (int column = 0; column < GF_W; column++) begin
        element = ALPHA[(column + 2 * position) % GF_ORDER] ^ ALPHA[(2 * column + position) % GF_ORDER];
        for (int row = 0; row < GF_W; row++)
          masks[position][row][column] = element[row];
      end
    end
    return masks;
  endfunction

  localparam logic [GF_W-1:0][CODE_W-1:0]           S1_MASK      = syndrome_masks(1);
  localparam logic [GF_W-1:0][CODE_W-1:0]           S3_MASK      = syndrome_masks(3);
  localparam logic [GF_W-1:0][GF_W-1:0]             SQUARE_MASK  = square_masks();
  localparam logic [GF_W-1:0][GF_W*GF_W-1:0]        PRODUCT_MASK = product_masks();
  localparam logic [CODE_W-1:0][GF_W-1:0][GF_W-1:0] CHIEN_MASK   = chien_masks();

  // ==========================================================================
  // Syndrome stage
  // ==========================================================================

  logic [GF_W-1:0]      syndrome1;
  logic [GF_W-1:0]      syndrome3;
  logic [GF_W-1:0]      s1_square;
  logic [GF_W*GF_W-1:0] partial;
  logic [GF_W-1:0]      s1_cube;

  always_comb begin
    for (int row = 0; row < GF_W; row++) begin
      syndrome1[row] = ^(codeword & S1_MASK[row]);
      syndrome3[row] = ^(codeword & S3_MASK[row]);
    end

    for (int row = 0; row < GF_W; row++)
      s1_square[row] = ^(syndrome1 & SQUARE_MASK[row]);

    for (int i = 0; i < GF_W; i++) begin
      for (int j = 0; j < GF_W; j++)
        partial[i*GF_W+j] = s1_square[i] & syndrome1[j];
    end

    for (int row = 0; row < GF_W; row++)
      s1_cube[row] = ^(partial & PRODUCT_MASK[row]);
  end

  // The locator is kept scaled by S1 (S1 + S1^2 x + (S3 + S1^3) x^2), which
  // has the same roots and needs no division in the correction stage.
  logic [DATA_W-1:0] data_q;
  logic [GF_W-1:0]   s1_q;
  logic [GF_W-1:0]   sigma2_scaled_q;

  always_ff @(posedge clk) begin
    data_q          <= codeword[CODE_W-1:CHECK_W];
    s1_q            <= syndrome1;
    sigma2_scaled_q <= syndrome3 ^ s1_cube;
  end

  // ==========================================================================
  // Chien search
  // ==========================================================================

  // Position j is in error when S1 alpha^(2j) + S1^2 alpha^j = S3 + S1^3.
  // Each bit of the left side is the parity of a subset of S1, split into
  // nibbles so that the 144 positions share 32 small parity terms.
  logic [15:0]           low_parity;
  logic [15:0]           high_parity;
  logic [GF_W-1:0][15:0] high_term;
  logic [GF_W-1:0]       residue;
  logic [CODE_W-1:0]     root;

  always_comb begin
    for (int subset = 0; subset < 16; subset++) begin
      low_parity[subset]  = ^(s1_q[3:0] & 4'(subset));
      high_parity[subset] = ^(s1_q[7:4] & 4'(subset));
    end

    for (int row = 0; row < GF_W; row++) begin
      for (int subset = 0; subset < 16; subset++)
        high_term[row][subset] = high_parity[subset] ^ sigma2_scaled_q[row];
    end

    for (int position = 0; position < CODE_W; position++) begin
      for (int row = 0; row < GF_W; row++)
        residue[row] = low_parity[CHIEN_MASK[position][row][3:0]] ^ high_term[row][CHIEN_MASK[position][row][7:4]];
      root[position] = ~|residue;
    end
  end

  // ==========================================================================
  // Decision and correction
  // ==========================================================================

  logic s1_zero;
  logic sigma2_zero;
  logic root_any;
  logic root_odd;
  logic repair;

  // The scaled locator has degree two at most, so no more than two roots
  // are set and their count follows from the OR and the parity. A zero x^2
  // term (S3 = S1^3) is a single error and needs one root, else two.
  always_comb begin
    s1_zero       = ~|s1_q;
    sigma2_zero   = ~|sigma2_scaled_q;
    root_any      = |root;
    root_odd      = ^root;
    repair        = ~s1_zero & root_any & (sigma2_zero | ~root_odd);
    data          = data_q ^ (root[CODE_W-1:CHECK_W] & {DATA_W{repair}});
    corrected     = repair;
    uncorrectable = ~repair & ~(s1_zero & sigma2_zero);
  end

endmodule
