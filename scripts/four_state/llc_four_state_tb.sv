// ============================================================================
// llc_four_state_tb.sv
// Slice outputs known after reset from an unknown state
// ============================================================================

`timescale 1ns / 1ps

module llc_four_state_tb;

  import llc_pkg::*;

  localparam real PERIOD_NS    = 0.937;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 300;
  localparam int  REPORTED     = 10;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'bx;
  logic                  axi_rst_n = 1'bx;
  logic                  axi_phase;

  logic                  ring_in_valid = 1'b0;
  logic [FLIT_W-1:0]     ring_in_flit = '0;
  logic [1:0]            ring_in_credit;
  logic                  ring_out_valid;
  logic [FLIT_W-1:0]     ring_out_flit;
  logic [1:0]            ring_out_credit = '0;
  logic [NODE_W-1:0]     ring_node_id = NODE_W'(200);

  logic [EXP_W-1:0]      exp_e_in = '0;
  logic [EXP_W-1:0]      exp_e_out;
  logic [EXP_W-1:0]      exp_w_in = '0;
  logic [EXP_W-1:0]      exp_w_out;

  logic                  s_axi_awvalid = 1'b0;
  logic                  s_axi_awready;
  logic [11:0]           s_axi_awaddr = '0;
  logic                  s_axi_wvalid = 1'b0;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata = '0;
  logic [3:0]            s_axi_wstrb = '0;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready = 1'b0;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid = 1'b0;
  logic                  s_axi_arready;
  logic [11:0]           s_axi_araddr = '0;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready = 1'b0;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;

  logic                  scan_en = 1'b0;
  logic [SLICE_SCAN-1:0] scan_in = '0;
  logic [SLICE_SCAN-1:0] scan_out;

  llc_slice dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int cycle;
  int unknown;
  int idle_unknown;

  function automatic void expect_known(string name, logic [FLIT_W-1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("four_state: %s unknown in cycle %0d after reset", name, cycle);
      end
    end
  endfunction

  // Data unchecked while its valid is low, counted for the record
  function automatic void expect_known_when(string name, logic valid, logic [FLIT_W-1:0] value);
    if (valid) begin
      expect_known(name, value);
    end else if ($isunknown(value)) begin
      idle_unknown++;
    end
  endfunction

  // The ring and AXI4-Lite data outputs go unchecked while their valid is
  // low, because the interface specification gives them no value then. The
  // express stages hold known values four cycles after their inputs do, and
  // scan_out stays low until the chains are stitched, so both are checked.
  task automatic check_outputs();
    expect_known("axi_phase", axi_phase);
    expect_known("ring_in_credit", ring_in_credit);
    expect_known("ring_out_valid", ring_out_valid);
    expect_known("s_axi_awready", s_axi_awready);
    expect_known("s_axi_wready", s_axi_wready);
    expect_known("s_axi_arready", s_axi_arready);
    expect_known("s_axi_bvalid", s_axi_bvalid);
    expect_known("s_axi_rvalid", s_axi_rvalid);
    expect_known("exp_e_out", exp_e_out);
    expect_known("exp_w_out", exp_w_out);
    expect_known("scan_out", scan_out);
    expect_known_when("ring_out_flit", ring_out_valid, ring_out_flit);
    expect_known_when("s_axi_bresp", s_axi_bvalid, s_axi_bresp);
    expect_known_when("s_axi_rdata", s_axi_rvalid, s_axi_rdata);
    expect_known_when("s_axi_rresp", s_axi_rvalid, s_axi_rresp);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets stay unknown for two cycles, are asserted together for
  // their minimum length and are released together at a falling edge.
  initial begin
    repeat (2) @(negedge clk);
    $display("four_state: control outputs before reset: %s",
             $isunknown({axi_phase, ring_in_credit, ring_out_valid, s_axi_awready, s_axi_wready,
                         s_axi_arready, s_axi_bvalid, s_axi_rvalid}) ? "unknown" : "known");
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    for (cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end

    $display("four_state: %0d cycles after resets of %0d cycles, %0d unknown outputs, %0d unknown samples of idle data",
             RUN_CYCLES, RESET_CYCLES, unknown, idle_unknown);
    if (unknown > 0) begin
      $error("four_state: outputs unknown after reset");
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule
