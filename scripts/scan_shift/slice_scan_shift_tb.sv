// ============================================================================
// slice_scan_shift_tb.sv
// Shift test of the slice scan chains
// ============================================================================

// Each top chain passes two bank chains between lockup latches. The latches
// add no cycle, and every scan flop drives the next one from QN, so a chain
// returns the stream after as many clocks as it has flops, inverted if that
// count is odd. The counts come from both levels' stitches, as +length0=N and
// so on.

`timescale 1ns / 1ps

module slice_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 64;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 axi_rst_n = 1'b1;
  logic                 axi_phase;
  logic                 ring_in_valid = 1'b0;
  logic [287:0]         ring_in_flit = '0;
  logic [1:0]           ring_in_credit;
  logic                 ring_out_valid;
  logic [287:0]         ring_out_flit;
  logic [1:0]           ring_out_credit = '0;
  logic [8:0]           ring_node_id = '0;
  logic [143:0]         exp_e_in = '0;
  logic [143:0]         exp_e_out;
  logic [143:0]         exp_w_in = '0;
  logic [143:0]         exp_w_out;
  logic                 s_axi_awvalid = 1'b0;
  logic                 s_axi_awready;
  logic [11:0]          s_axi_awaddr = '0;
  logic                 s_axi_wvalid = 1'b0;
  logic                 s_axi_wready;
  logic [31:0]          s_axi_wdata = '0;
  logic [3:0]           s_axi_wstrb = '0;
  logic                 s_axi_bvalid;
  logic                 s_axi_bready = 1'b0;
  logic [1:0]           s_axi_bresp;
  logic                 s_axi_arvalid = 1'b0;
  logic                 s_axi_arready;
  logic [11:0]          s_axi_araddr = '0;
  logic                 s_axi_rvalid;
  logic                 s_axi_rready = 1'b0;
  logic [31:0]          s_axi_rdata;
  logic [1:0]           s_axi_rresp;
  logic                 scan_en = 1'b1;
  logic [CHAINS-1:0]    scan_in = '0;
  logic [CHAINS-1:0]    scan_out;

  llc_slice dut (.*);

  always #5 clk = ~clk;

  int length [CHAINS];
  int longest;
  int checked;
  int failed;
  logic [CHAINS-1:0] sent [$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end

    checked = 0;
    failed  = 0;
    for (int cycle = 0; cycle < 2 * longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[cycle - length[chain]][chain] ^ length[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            failed++;
            if (failed <= 10)
              $display("scan shift: chain %0d cycle %0d gave %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
      end
      sent.push_back($urandom);
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %0d of %0d flops", chain, length[chain]);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed)
      $error("scan shift: FAIL");
    else
      $display("scan shift: PASS");
    $finish;
  end

endmodule
