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

  // The oldest flit waits in a head register, so the head leaves the buffer
  // from a register and a two-way choice. The other entries stand behind it.
  localparam int STORE   = DEPTH - 1;
  localparam int PTR_W   = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);

  logic                       held_q;
  logic [llc_pkg::FLIT_W-1:0] head_q;
  logic                       head_local_q;

  logic [llc_pkg::FLIT_W-1:0] flit_q  [STORE];
  logic                       local_q [STORE];
  logic [PTR_W-1:0]           read_ptr_q;
  logic [PTR_W-1:0]           write_ptr_q;
  logic [COUNT_W-1:0]         count_q;
  logic [STORE-1:0]           read_select_q;

  logic                       stored;
  logic [llc_pkg::FLIT_W-1:0] stored_flit;
  logic                       stored_local;
  logic                       load_head;
  logic                       write_store;
  logic                       advance_read;
  logic                       held_next;
  logic [PTR_W-1:0]           read_ptr_next;
  logic [COUNT_W-1:0]         count_next;

  // Head, with bypass of the input when nothing is held
  assign head_valid = held_q | in_valid;
  assign head_flit  = held_q ? head_q : in_flit;
  assign head_local = held_q ? head_local_q : in_local;

  // Oldest stored entry
  // The read select is kept one-hot in registers, and the store is never
  // empty while the head register is.
  assign stored = (count_q != '0);

  always_comb begin
    stored_flit  = '0;
    stored_local = 1'b0;
    for (int k = 0; k < STORE; k++) begin
      stored_flit  = stored_flit | ({llc_pkg::FLIT_W{read_select_q[k]}} & flit_q[k]);
      stored_local = stored_local | (read_select_q[k] & local_q[k]);
    end
  end

  // Moves
  // The head register loads when it is free and a flit arrives that is not
  // taken at once, or when its flit is taken; it refills from the store
  // first. An arriving flit goes to the store whenever the head is held and
  // does not take it.
  assign load_head    = held_q ? pop : (in_valid & ~pop);
  assign advance_read = held_q & pop & stored;
  assign write_store  = in_valid & held_q & ~(pop & ~stored);
  assign held_next    = held_q ? ~(pop & ~stored & ~in_valid) : (in_valid & ~pop);

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_q       <= stored ? stored_flit : in_flit;
      head_local_q <= stored ? stored_local : in_local;
    end
  end

  // Every arriving flit is written at the write pointer, which moves only if
  // the flit stays. This keeps the arbiter out of the write enables, and the
  // slot under the pointer is always free because credits bound the flits.
  for (genvar k = 0; k < STORE; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (in_valid && (write_ptr_q == PTR_W'(k))) begin
        flit_q[k]  <= in_flit;
        local_q[k] <= in_local;
      end
    end
  end

  // Pointers and count
  always_comb begin
    read_ptr_next = read_ptr_q;
    if (advance_read) begin
      read_ptr_next = (read_ptr_q == PTR_W'(STORE - 1)) ? '0 : read_ptr_q + PTR_W'(1);
    end
  end

  assign count_next = count_q + COUNT_W'(write_store) - COUNT_W'(advance_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q        <= 1'b0;
      read_ptr_q    <= '0;
      write_ptr_q   <= '0;
      count_q       <= '0;
      read_select_q <= STORE'(1);
    end else begin
      held_q     <= held_next;
      read_ptr_q <= read_ptr_next;
      count_q    <= count_next;
      if (write_store) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(STORE - 1)) ? '0 : write_ptr_q + PTR_W'(1);
      end
      for (int k = 0; k < STORE; k++) begin
        read_select_q[k] <= (read_ptr_next == PTR_W'(k));
      end
    end
  end

endmodule
