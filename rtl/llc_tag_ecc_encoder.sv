// ============================================================================
// llc_tag_ecc_encoder.sv
// Check bits of a tag way, Hsiao SEC-DED
// ============================================================================

module llc_tag_ecc_encoder (
  input  logic [25:0] data,
  output logic [5:0]  check
);

  // Data columns: weight-three codes rising, then weight-five codes rising
  localparam logic [5:0] COLUMN [26] = '{
    6'd7,  6'd11, 6'd13, 6'd14, 6'd19, 6'd21, 6'd22, 6'd25, 6'd26, 6'd28,
    6'd35, 6'd37, 6'd38, 6'd41, 6'd42, 6'd44, 6'd49, 6'd50, 6'd52, 6'd56,
    6'd31, 6'd47, 6'd55, 6'd59, 6'd61, 6'd62
  };

  always_comb begin
    check = '0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 26; i++) begin
        if (COLUMN[i][k]) begin
          check[k] = check[k] ^ data[i];
        end
      end
    end
  end

endmodule
