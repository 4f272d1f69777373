// ============================================================================
// llc_bank.sv
// Bank partition: data macros, BCH codecs, express stages
// ============================================================================

module llc_bank
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cmd_valid,
  input  logic                  cmd_write,
  input  logic [BANK_ROW_W-1:0] cmd_row,
  input  logic                  cmd_half,
  input  logic [1:0]            cmd_inject,
  input  logic [PAYLOAD_W-1:0]  wdata,
  output logic                  rdata_valid,
  output logic [PAYLOAD_W-1:0]  rdata,
  output logic [1:0]            rdata_corrected,
  output logic [1:0]            rdata_uncorrectable,
  input  logic [EXP_W-1:0]      exp_e_in,
  output logic [EXP_W-1:0]      exp_e_out,
  input  logic [EXP_W-1:0]      exp_w_in,
  output logic [EXP_W-1:0]      exp_w_out,
  // Scan is stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [BANK_SCAN-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN-1:0]  scan_out
);

  localparam int LANES   = 4;
  localparam int WORD_W  = 128;
  localparam int CHECK_W = 16;
  localparam int LANE_W  = 2 * (WORD_W + CHECK_W);

  assign scan_out = '0;

  // ==========================================================================
  // Express channel
  // ==========================================================================

  logic [EXP_W-1:0] exp_e_q;
  logic [EXP_W-1:0] exp_w_q;

  always_ff @(posedge clk) begin
    exp_e_q <= exp_e_in;
    exp_w_q <= exp_w_in;
  end

  assign exp_e_out = exp_e_q;
  assign exp_w_out = exp_w_q;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                  reset_n_q;
  logic                  cmd_valid_q;
  logic                  cmd_write_q;
  logic [BANK_ROW_W-1:0] cmd_row_q;
  logic                  cmd_half_q;
  logic [1:0]            cmd_inject_q;
  logic [PAYLOAD_W-1:0]  wdata_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q)
      cmd_valid_q <= 1'b0;
    else
      cmd_valid_q <= cmd_valid;
  end

  // Beat 0 is held here with the command, beat 1 one cycle later
  always_ff @(posedge clk) begin
    cmd_write_q  <= cmd_write;
    cmd_row_q    <= cmd_row;
    cmd_half_q   <= cmd_half;
    cmd_inject_q <= cmd_inject;
    wdata_q      <= wdata;
  end

  // ==========================================================================
  // Lane sequencer
  // ==========================================================================

  logic                  beat1_valid_q;
  logic                  beat1_write_q;
  logic [BANK_ROW_W-1:0] beat1_row_q;
  logic                  beat1_half_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q)
      beat1_valid_q <= 1'b0;
    else
      beat1_valid_q <= cmd_valid_q;
  end

  always_ff @(posedge clk) begin
    beat1_write_q <= cmd_write_q;
    beat1_row_q   <= cmd_row_q;
    beat1_half_q  <= cmd_half_q;
  end

  // Lanes 2h take beat 0 and lanes 2h+1 beat 1 one cycle later, for reads
  // and writes alike. With commands two cycles apart, no macro is then asked
  // for two accesses in one cycle.
  logic [LANES-1:0]                 lane_ce;
  logic [LANES-1:0]                 lane_we;
  logic [LANES-1:0][BANK_ROW_W-1:0] lane_addr;

  always_comb begin
    lane_ce[0]   = cmd_valid_q & ~cmd_half_q;
    lane_ce[1]   = beat1_valid_q & ~beat1_half_q;
    lane_ce[2]   = cmd_valid_q & cmd_half_q;
    lane_ce[3]   = beat1_valid_q & beat1_half_q;
    lane_we[0]   = lane_ce[0] & cmd_write_q;
    lane_we[1]   = lane_ce[1] & beat1_write_q;
    lane_we[2]   = lane_ce[2] & cmd_write_q;
    lane_we[3]   = lane_ce[3] & beat1_write_q;
    lane_addr[0] = cmd_row_q;
    lane_addr[1] = beat1_row_q;
    lane_addr[2] = cmd_row_q;
    lane_addr[3] = beat1_row_q;
  end

  // ==========================================================================
  // Write encoding
  // ==========================================================================

  logic [CHECK_W-1:0]           check0;
  logic [CHECK_W-1:0]           check1;
  logic [WORD_W-1:0]            inject_mask;
  logic [LANES-1:0][LANE_W-1:0] lane_wdata;

  llc_bch_encoder u_encoder0 (
    .data  (wdata_q[WORD_W-1:0]),
    .check (check0)
  );

  llc_bch_encoder u_encoder1 (
    .data  (wdata_q[PAYLOAD_W-1:WORD_W]),
    .check (check1)
  );

  // Injected errors flip stored data bits of word 0 after encoding
  always_comb begin
    inject_mask    = '0;
    inject_mask[0] = |cmd_inject_q;
    inject_mask[1] = cmd_inject_q[1];
    inject_mask[3] = &cmd_inject_q;
  end

  // Only the beat 0 lanes see the injection
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_wdata[lane] = {check1, check0, wdata_q};
    lane_wdata[0][WORD_W-1:0] = wdata_q[WORD_W-1:0] ^ inject_mask;
    lane_wdata[2][WORD_W-1:0] = wdata_q[WORD_W-1:0] ^ inject_mask;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [LANES-1:0][LANE_W-1:0] lane_rdata;

  llc_sram_256x128 u_lane0_data0 (
    .clk   (clk),
    .ce    (lane_ce[0]),
    .we    (lane_we[0]),
    .addr  (lane_addr[0]),
    .wdata (lane_wdata[0][127:0]),
    .rdata (lane_rdata[0][127:0])
  );

  llc_sram_256x128 u_lane0_data1 (
    .clk   (clk),
    .ce    (lane_ce[0]),
    .we    (lane_we[0]),
    .addr  (lane_addr[0]),
    .wdata (lane_wdata[0][255:128]),
    .rdata (lane_rdata[0][255:128])
  );

  llc_sram_256x32 u_lane0_check (
    .clk   (clk),
    .ce    (lane_ce[0]),
    .we    (lane_we[0]),
    .addr  (lane_addr[0]),
    .wdata (lane_wdata[0][287:256]),
    .rdata (lane_rdata[0][287:256])
  );

  llc_sram_256x128 u_lane1_data0 (
    .clk   (clk),
    .ce    (lane_ce[1]),
    .we    (lane_we[1]),
    .addr  (lane_addr[1]),
    .wdata (lane_wdata[1][127:0]),
    .rdata (lane_rdata[1][127:0])
  );

  llc_sram_256x128 u_lane1_data1 (
    .clk   (clk),
    .ce    (lane_ce[1]),
    .we    (lane_we[1]),
    .addr  (lane_addr[1]),
    .wdata (lane_wdata[1][255:128]),
    .rdata (lane_rdata[1][255:128])
  );

  llc_sram_256x32 u_lane1_check (
    .clk   (clk),
    .ce    (lane_ce[1]),
    .we    (lane_we[1]),
    .addr  (lane_addr[1]),
    .wdata (lane_wdata[1][287:256]),
    .rdata (lane_rdata[1][287:256])
  );

  llc_sram_256x128 u_lane2_data0 (
    .clk   (clk),
    .ce    (lane_ce[2]),
    .we    (lane_we[2]),
    .addr  (lane_addr[2]),
    .wdata (lane_wdata[2][127:0]),
    .rdata (lane_rdata[2][127:0])
  );

  llc_sram_256x128 u_lane2_data1 (
    .clk   (clk),
    .ce    (lane_ce[2]),
    .we    (lane_we[2]),
    .addr  (lane_addr[2]),
    .wdata (lane_wdata[2][255:128]),
    .rdata (lane_rdata[2][255:128])
  );

  llc_sram_256x32 u_lane2_check (
    .clk   (clk),
    .ce    (lane_ce[2]),
    .we    (lane_we[2]),
    .addr  (lane_addr[2]),
    .wdata (lane_wdata[2][287:256]),
    .rdata (lane_rdata[2][287:256])
  );

  llc_sram_256x128 u_lane3_data0 (
    .clk   (clk),
    .ce    (lane_ce[3]),
    .we    (lane_we[3]),
    .addr  (lane_addr[3]),
    .wdata (lane_wdata[3][127:0]),
    .rdata (lane_rdata[3][127:0])
  );

  llc_sram_256x128 u_lane3_data1 (
    .clk   (clk),
    .ce    (lane_ce[3]),
    .we    (lane_we[3]),
    .addr  (lane_addr[3]),
    .wdata (lane_wdata[3][255:128]),
    .rdata (lane_rdata[3][255:128])
  );

  llc_sram_256x32 u_lane3_check (
    .clk   (clk),
    .ce    (lane_ce[3]),
    .we    (lane_we[3]),
    .addr  (lane_addr[3]),
    .wdata (lane_wdata[3][287:256]),
    .rdata (lane_rdata[3][287:256])
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic [LANES-1:0]  read_select_q;
  logic              raw_valid_q;
  logic [LANE_W-1:0] raw_d;
  logic [LANE_W-1:0] raw_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_select_q <= '0;
      raw_valid_q   <= 1'b0;
    end
    else begin
      read_select_q <= lane_ce & ~lane_we;
      raw_valid_q   <= |read_select_q;
    end
  end

  // Idle cycles load zeros, which decode as a clean word, so the flags stay
  // low outside a beat without a reset on the data path.
  always_comb begin
    raw_d = '0;
    for (int lane = 0; lane < LANES; lane++)
      raw_d = raw_d | (lane_rdata[lane] & {LANE_W{read_select_q[lane]}});
  end

  always_ff @(posedge clk) begin
    raw_q <= raw_d;
  end

  // ==========================================================================
  // Decoders
  // ==========================================================================

  logic [PAYLOAD_W-1:0] fixed_data;
  logic [1:0]           corrected;
  logic [1:0]           uncorrectable;
  logic                 syndrome_valid_q;

  llc_bch_decoder u_decoder0 (
    .clk           (clk),
    .codeword      ({raw_q[WORD_W-1:0], raw_q[PAYLOAD_W+CHECK_W-1:PAYLOAD_W]}),
    .data          (fixed_data[WORD_W-1:0]),
    .corrected     (corrected[0]),
    .uncorrectable (uncorrectable[0])
  );

  llc_bch_decoder u_decoder1 (
    .clk           (clk),
    .codeword      ({raw_q[PAYLOAD_W-1:WORD_W], raw_q[LANE_W-1:PAYLOAD_W+CHECK_W]}),
    .data          (fixed_data[PAYLOAD_W-1:WORD_W]),
    .corrected     (corrected[1]),
    .uncorrectable (uncorrectable[1])
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q)
      syndrome_valid_q <= 1'b0;
    else
      syndrome_valid_q <= raw_valid_q;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic                 rdata_valid_q;
  logic [PAYLOAD_W-1:0] rdata_q;
  logic [1:0]           rdata_corrected_q;
  logic [1:0]           rdata_uncorrectable_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q)
      rdata_valid_q <= 1'b0;
    else
      rdata_valid_q <= syndrome_valid_q;
  end

  always_ff @(posedge clk) begin
    rdata_q               <= fixed_data;
    rdata_corrected_q     <= corrected;
    rdata_uncorrectable_q <= uncorrectable;
  end

  assign rdata_valid         = rdata_valid_q;
  assign rdata               = rdata_q;
  assign rdata_corrected     = rdata_corrected_q;
  assign rdata_uncorrectable = rdata_uncorrectable_q;

endmodule
