// ============================================================================
// llc_clock_divider.sv
// AXI clock divider with reset hold-open sequence
// ============================================================================

module llc_clock_divider (
  input  logic clk,
  input  logic axi_rst_sync_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase,
  output logic axi_reset_request
);

  logic [3:0] hold_shift_q;
  logic [3:0] hold_shift_next;
  logic       enable_q;
  logic       enable_next;

  // Hold-open sequence
  // The gate opens four cycles after the reset is asserted, so the AXI
  // registers take the reset at two ordinary divided edges first. The shift
  // register also comes out of an unknown power-up state by itself.
  always_comb begin
    if (!axi_rst_sync_n) begin
      hold_shift_next = {hold_shift_q[2:0], 1'b1};
    end else begin
      hold_shift_next = 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    hold_shift_q <= hold_shift_next;
  end

  // Toggle register
  // After release the first cycle is low, so the last full-rate edge and the
  // first divided edge are two cycles apart.
  assign enable_next = hold_shift_next[3] | ~enable_q;

  always_ff @(posedge clk) begin
    enable_q <= enable_next;
  end

  assign axi_phase = enable_q;

  // Reset for the AXI reset register
  assign axi_reset_request = ~axi_rst_sync_n | hold_shift_q[3];

  // Gate
  llc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
