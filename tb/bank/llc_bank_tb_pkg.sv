// ============================================================================
// llc_bank_tb_pkg.sv
// Bank testbench: BCH reference and SRAM fault pattern
// ============================================================================

package llc_bank_tb_pkg;

  // ==========================================================================
  // Code parameters
  // ==========================================================================

  localparam int          DATA_BITS  = 128;
  localparam int          CHECK_BITS = 16;
  localparam int          CODE_BITS  = DATA_BITS + CHECK_BITS;
  localparam logic [8:0]  FIELD_POLY = 9'h11D;
  localparam logic [16:0] GENERATOR  = 17'h16F63;

  typedef struct packed {
    logic [DATA_BITS-1:0]  data;
    logic [CHECK_BITS-1:0] check;
  } codeword_t;

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic                 corrected;
    logic                 uncorrectable;
  } decoded_t;

  // ==========================================================================
  // GF(2^8) arithmetic
  // ==========================================================================

  function automatic logic [7:0] gf_times_alpha(logic [7:0] a);
    return a[7] ? ((a << 1) ^ FIELD_POLY[7:0]) : (a << 1);
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = '0;
    for (int i = 7; i >= 0; i--) begin
      product = gf_times_alpha(product);
      if (b[i])
        product ^= a;
    end
    return product;
  endfunction

  // ==========================================================================
  // Encoder: r(x) = d(x) x^16 mod g(x)
  // ==========================================================================

  function automatic logic [CHECK_BITS-1:0] bch_encode(logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] remainder = '0;
    logic                  feedback;
    for (int i = DATA_BITS - 1; i >= 0; i--) begin
      feedback  = data[i] ^ remainder[CHECK_BITS-1];
      remainder = remainder << 1;
      if (feedback)
        remainder ^= GENERATOR[CHECK_BITS-1:0];
    end
    return remainder;
  endfunction

  // Position j is the coefficient of x^j: check bits below 16, data above
  function automatic logic code_bit(codeword_t word, int position);
    return (position < CHECK_BITS) ? word.check[position]
                                   : word.data[position - CHECK_BITS];
  endfunction

  function automatic codeword_t flip_position(codeword_t word, int position);
    if (position < CHECK_BITS)
      word.check[position] = ~word.check[position];
    else
      word.data[position - CHECK_BITS] = ~word.data[position - CHECK_BITS];
    return word;
  endfunction

  // ==========================================================================
  // Decoder
  // ==========================================================================

  // Syndromes S1 = c(alpha) and S3 = c(alpha^3)
  function automatic void bch_syndromes(codeword_t word, output logic [7:0] s1,
                                        output logic [7:0] s3);
    logic [7:0] power1 = 8'h01;
    logic [7:0] power3 = 8'h01;
    s1 = '0;
    s3 = '0;
    for (int j = 0; j < CODE_BITS; j++) begin
      if (code_bit(word, j)) begin
        s1 ^= power1;
        s3 ^= power3;
      end
      power1 = gf_times_alpha(power1);
      power3 = gf_times_alpha(gf_times_alpha(gf_times_alpha(power3)));
    end
  endfunction

  // The error locations X = alpha^j are the roots of S1 X^2 + S1^2 X + (S3 + S1^3),
  // the locator's reciprocal scaled by S1, so no division is needed.
  function automatic decoded_t bch_decode(codeword_t word);
    decoded_t   result;
    logic [7:0] s1, s3, s1_square, s1_cube, constant, x, value;
    int         degree;
    int         roots = 0;
    int         location[2];

    bch_syndromes(word, s1, s3);
    result.data          = word.data;
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;

    if (s1 == 0) begin
      result.uncorrectable = (s3 != 0);
      return result;
    end

    s1_square = gf_mul(s1, s1);
    s1_cube   = gf_mul(s1_square, s1);
    constant  = s3 ^ s1_cube;
    degree    = (constant == 0) ? 1 : 2;

    x = 8'h01;
    for (int j = 0; j < CODE_BITS; j++) begin
      if (degree == 1)
        value = x ^ s1;
      else
        value = gf_mul(s1, gf_mul(x, x)) ^ gf_mul(s1_square, x) ^ constant;
      if (value == 0) begin
        if (roots < 2)
          location[roots] = j;
        roots++;
      end
      x = gf_times_alpha(x);
    end

    if (roots != degree) begin
      result.uncorrectable = 1'b1;
      return result;
    end
    for (int k = 0; k < degree; k++)
      word = flip_position(word, location[k]);
    result.data      = word.data;
    result.corrected = 1'b1;
    return result;
  endfunction

  // ==========================================================================
  // SRAM fault pattern
  // ==========================================================================

  // The same pattern as the macro models under +sram_fault_seed: every data
  // macro read at an address flips at most one bit, and so does every check
  // macro read, so a code word takes at most one data and one check flip.
  function automatic logic [DATA_BITS-1:0] data_fault(int unsigned seed, logic [7:0] row);
    logic [7:0]           key;
    logic [DATA_BITS-1:0] mask = '0;
    key = row * 8'h9D + 8'(seed) * 8'h3B;
    if (!key[7])
      mask[key[6:0]] = 1'b1;
    return mask;
  endfunction

  function automatic logic [31:0] check_fault(int unsigned seed, logic [7:0] row);
    logic [7:0]  key;
    logic [31:0] mask = '0;
    key = row * 8'h35 + 8'(seed) * 8'h71 + 8'h5A;
    if (key[7:6] == 2'b00)
      mask[key[4:0]] = 1'b1;
    return mask;
  endfunction

endpackage
