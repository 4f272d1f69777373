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
  logic [DEPTH-1:0]           head_select_q;
  logic                       bypass_select_q;

  logic                       stored;
  logic                       advance_write;
  logic                       advance_read;
  logic [PTR_W-1:0]           read_ptr_next;
  logic [COUNT_W-1:0]         count_next;

  // Head, with bypass of the input register when empty
  // The head select is kept one-hot in registers because the head feeds the
  // engine's arbitration and the output arbiter in the same cycle.
  assign stored     = ~bypass_select_q;
  assign head_valid = stored | in_valid;

  always_comb begin
    head_flit  = {llc_pkg::FLIT_W{bypass_select_q}} & in_flit;
    head_local = bypass_select_q & in_local;
    for (int k = 0; k < DEPTH; k++) begin
      head_flit  = head_flit | ({llc_pkg::FLIT_W{head_select_q[k]}} & flit_q[k]);
      head_local = head_local | (head_select_q[k] & local_q[k]);
    end
  end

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

  always_comb begin
    read_ptr_next = read_ptr_q;
    if (advance_read) begin
      read_ptr_next = (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + PTR_W'(1);
    end
  end

  assign count_next = count_q + COUNT_W'(advance_write) - COUNT_W'(advance_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q      <= '0;
      write_ptr_q     <= '0;
      count_q         <= '0;
      head_select_q   <= '0;
      bypass_select_q <= 1'b1;
    end else begin
      if (advance_write) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + PTR_W'(1);
      end
      read_ptr_q      <= read_ptr_next;
      count_q         <= count_next;
      bypass_select_q <= (count_next == '0);
      for (int k = 0; k < DEPTH; k++) begin
        head_select_q[k] <= (count_next != '0) && (read_ptr_next == PTR_W'(k));
      end
    end
  end

endmodule
