// ============================================================================
// fakeram_256x128.sv
// Behavioural model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // ==========================================================================
  // Read faults for the testbenches
  // ==========================================================================

  // Off unless +sram_fault_seed is given, and then limited to the macros
  // whose instance path holds the text of +sram_fault_scope, if given.
  // A read flips bit key[6:0] of its output, on half of the addresses,
  // where key depends only on the address and the seed. With
  // +sram_fault_bits=N it flips N bits from there up, wrapping at the top.
  bit          fault_on;
  int unsigned fault_seed;
  int unsigned fault_bits = 1;
  string       fault_scope;

  initial begin
    string path = $sformatf("%m");
    fault_on = $value$plusargs("sram_fault_seed=%d", fault_seed) != 0;
    void'($value$plusargs("sram_fault_bits=%d", fault_bits));
    if ($value$plusargs("sram_fault_scope=%s", fault_scope)) begin
      bit found = 1'b0;
      for (int i = 0; i + fault_scope.len() <= path.len(); i++)
        if (path.substr(i, i + fault_scope.len() - 1) == fault_scope)
          found = 1'b1;
      fault_on = fault_on && found;
    end
  end

  function automatic logic [127:0] fault_mask(logic [7:0] addr);
    logic [7:0]   key;
    logic [127:0] mask = '0;
    key = addr * 8'h9D + 8'(fault_seed) * 8'h3B;
    if (fault_on && !key[7])
      for (int i = 0; i < int'(fault_bits); i++)
        mask[7'(key[6:0] + 7'(i))] = 1'b1;
    return mask;
  endfunction

  // ==========================================================================
  // Array
  // ==========================================================================

  // Read before write, output held while disabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= we_in ? memory[addr_in] : memory[addr_in] ^ fault_mask(addr_in);
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
