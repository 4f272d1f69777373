// ============================================================================
// scan_shift_tb.sv
// Shift test of the bank scan chains
// ============================================================================

// Holds scan_en, clocks a random stream into every scan_in and checks that
// each scan_out returns it after as many clocks as its chain has flops, for
// more bits than the longest chain holds. Every scan flop drives the next
// one from QN, so a chain of odd length returns the stream inverted. The
// lengths come from the stitch, as +length0=N and so on.

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA  = 64;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 cmd_valid = 1'b0;
  logic                 cmd_write = 1'b0;
  logic [7:0]           cmd_row = '0;
  logic                 cmd_half = 1'b0;
  logic [1:0]           cmd_inject = '0;
  logic [255:0]         wdata = '0;
  logic                 rdata_valid;
  logic [255:0]         rdata;
  logic [1:0]           rdata_corrected;
  logic [1:0]           rdata_uncorrectable;
  logic [143:0]         exp_e_in = '0;
  logic [143:0]         exp_e_out;
  logic [143:0]         exp_w_in = '0;
  logic [143:0]         exp_w_out;
  logic                 scan_en = 1'b1;
  logic [CHAINS-1:0]    scan_in = '0;
  logic [CHAINS-1:0]    scan_out;

  llc_bank dut (.*);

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

    $display("scan shift: chains of %0d, %0d, %0d and %0d flops", length[0], length[1], length[2], length[3]);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed)
      $error("scan shift: FAIL");
    else
      $display("scan shift: PASS");
    $finish;
  end

endmodule
