// ============================================================================
// llc_tag_ecc_decoder.sv
// Syndrome and single-bit correction of a tag way
// ============================================================================

module llc_tag_ecc_decoder (
  input  logic [31:0] word,
  output logic [25:0] data,
  output logic        single_error,
  output logic        data_error,
  output logic [4:0]  position,
  output logic        double_error
);

  localparam logic [5:0] COLUMN [26] = '{
    6'd7,  6'd11, 6'd13, 6'd14, 6'd19, 6'd21, 6'd22, 6'd25, 6'd26, 6'd28,
    6'd35, 6'd37, 6'd38, 6'd41, 6'd42, 6'd44, 6'd49, 6'd50, 6'd52, 6'd56,
    6'd31, 6'd47, 6'd55, 6'd59, 6'd61, 6'd62
  };

  logic [5:0]  expected;
  logic [5:0]  syndrome;
  logic [25:0] flip;

  llc_tag_ecc_encoder u_encoder (
    .data  (word[25:0]),
    .check (expected)
  );

  assign syndrome = expected ^ word[31:26];

  // Every odd syndrome is a column, so odd weight means one error
  assign single_error = ^syndrome;
  assign double_error = (syndrome != 6'd0) && !single_error;

  always_comb begin
    position = '0;
    for (int i = 0; i < 26; i++) begin
      flip[i] = (syndrome == COLUMN[i]);
      if (flip[i]) begin
        position = position | 5'(i);
      end
    end
  end

  assign data_error = |flip;
  assign data = word[25:0] ^ flip;

endmodule
