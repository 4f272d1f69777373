// ============================================================================
// llc_ring_buffer.sv
// Input flit buffer of one ring class
// ============================================================================

module llc_ring_buffer #(
  parameter int DEPTH = 12
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       in_valid,
  input  logic [llc_pkg::FLIT_W-1:0] in_flit,
  input  logic                       in_local,

  output logic                       head_valid,
  output logic [llc_pkg::FLIT_W-1:0] head_flit,
  output logic                       head_local,
  input  logic                       pop
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [llc_pkg::FLIT_W-1:0] flit_q  [DEPTH];
  logic                       local_q [DEPTH];
  logic [PTR_W-1:0]           read_ptr_q;
  logic [PTR_W-1:0]           write_ptr_q;
  logic [COUNT_W-1:0]         count_q;

  logic                       stored;
  logic                       advance_write;
  logic                       advance_read;

  // Head, with bypass of the input register when empty
  assign stored     = (count_q != '0);
  assign head_valid = stored | in_valid;
  assign head_flit  = stored ? flit_q[read_ptr_q] : in_flit;
  assign head_local = stored ? local_q[read_ptr_q] : in_local;

  // Storage
  // Every arriving flit is written at the write pointer; the pointer moves
  // only if the flit stays. This keeps the arbiter out of the write enables.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (in_valid && (write_ptr_q == PTR_W'(k))) begin
        flit_q[k]  <= in_flit;
        local_q[k] <= in_local;
      end
    end
  end

  // Pointers and count
  assign advance_write = in_valid & ~(pop & ~stored);
  assign advance_read  = pop & stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q  <= '0;
      write_ptr_q <= '0;
      count_q     <= '0;
    end else begin
      if (advance_write) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + PTR_W'(1);
      end
      if (advance_read) begin
        read_ptr_q <= (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + PTR_W'(1);
      end
      count_q <= count_q + COUNT_W'(advance_write) - COUNT_W'(advance_read);
    end
  end

endmodule
