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

  output logic                       pass_valid,
  output logic [llc_pkg::FLIT_W-1:0] pass_flit,
  input  logic                       pass_pop,

  output logic                       local_valid,
  output logic [llc_pkg::FLIT_W-1:0] local_flit,
  input  logic                       local_pop
);

  // Passing flits and flits for the slice leave from heads of their own, so
  // neither kind waits behind the other. Each head is a register with a
  // bypass of the input, and both refill from one store in arrival order.
  // Only one head can be counted on to hold a flit, so the store keeps
  // DEPTH - 1 entries, as with a single head.
  localparam int STORE = DEPTH - 1;
  localparam int KINDS = 2;
  localparam int PASS  = 0;
  localparam int LOCAL = 1;
  localparam int PAIRS = STORE * (STORE - 1) / 2;

  logic [KINDS-1:0]                      held_q;
  logic [KINDS-1:0][llc_pkg::FLIT_W-1:0] head_q;

  logic [llc_pkg::FLIT_W-1:0] flit_q [STORE];
  logic [STORE-1:0]           used_q;
  logic [STORE-1:0]           local_q;
  logic [PAIRS-1:0]           order_q;
  logic [PAIRS-1:0]           order_next;
  logic [STORE-1:0]           older [STORE];

  logic [KINDS-1:0]                      arrive;
  logic [KINDS-1:0]                      pop;
  logic [KINDS-1:0][STORE-1:0]           member;
  logic [KINDS-1:0][STORE-1:0]           oldest;
  logic [KINDS-1:0]                      stored;
  logic [KINDS-1:0][llc_pkg::FLIT_W-1:0] stored_flit;
  logic [KINDS-1:0]                      load_head;
  logic [KINDS-1:0]                      advance;
  logic [KINDS-1:0]                      write_store;
  logic [KINDS-1:0]                      held_next;
  logic [STORE-1:0]                      free_select;
  logic                                  write_any;

  assign arrive[PASS]  = in_valid & ~in_local;
  assign arrive[LOCAL] = in_valid & in_local;
  assign pop[PASS]     = pass_pop;
  assign pop[LOCAL]    = local_pop;

  // Heads, with bypass of the input when nothing is held
  assign pass_valid  = held_q[PASS] | arrive[PASS];
  assign pass_flit   = held_q[PASS] ? head_q[PASS] : in_flit;
  assign local_valid = held_q[LOCAL] | arrive[LOCAL];
  assign local_flit  = held_q[LOCAL] ? head_q[LOCAL] : in_flit;

  // Arrival order of the stored entries
  // One bit per pair of entries, set when the lower entry was written first.
  // Bit j of older[k] is set when entry j was written before entry k.
  always_comb begin
    int pair;
    pair = 0;
    for (int k = 0; k < STORE; k++) begin
      older[k] = '0;
    end
    for (int i = 0; i < STORE - 1; i++) begin
      for (int j = i + 1; j < STORE; j++) begin
        older[j][i] = order_q[pair];
        older[i][j] = ~order_q[pair];
        pair++;
      end
    end
  end

  // Oldest stored entry of each kind
  // An entry is oldest when no other entry of its kind was written before
  // it. Everything here reads registers only.
  always_comb begin
    for (int k = 0; k < STORE; k++) begin
      member[PASS][k]  = used_q[k] & ~local_q[k];
      member[LOCAL][k] = used_q[k] & local_q[k];
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      stored[kind]      = |member[kind];
      stored_flit[kind] = '0;
      for (int k = 0; k < STORE; k++) begin
        oldest[kind][k] = member[kind][k] & ~|(member[kind] & older[k]);
        stored_flit[kind] = stored_flit[kind] | ({llc_pkg::FLIT_W{oldest[kind][k]}} & flit_q[k]);
      end
    end
  end

  // Lowest free entry
  always_comb begin
    free_select = '0;
    for (int k = STORE - 1; k >= 0; k--) begin
      if (!used_q[k]) begin
        free_select = STORE'(1) << k;
      end
    end
  end

  // Moves of each kind
  // A head loads when it is free and a flit arrives that is not taken at
  // once, or when its flit is taken; it refills from the store first. An
  // arriving flit goes to the store whenever its head is held and does not
  // take it.
  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      load_head[kind]   = held_q[kind] ? pop[kind] : (arrive[kind] & ~pop[kind]);
      advance[kind]     = held_q[kind] & pop[kind] & stored[kind];
      write_store[kind] = arrive[kind] & held_q[kind] & ~(pop[kind] & ~stored[kind]);
      held_next[kind]   = held_q[kind] ? ~(pop[kind] & ~stored[kind] & ~arrive[kind])
                                       : (arrive[kind] & ~pop[kind]);
    end
  end

  assign write_any = |write_store;

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      if (load_head[kind]) begin
        head_q[kind] <= stored[kind] ? stored_flit[kind] : in_flit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= '0;
    end else begin
      held_q <= held_next;
    end
  end

  // Store
  // Every arriving flit is written at the lowest free entry, which is taken
  // only if the flit stays. This keeps the arbiter out of the write enables.
  // Credits bound the flits, so a free entry is there whenever one stays.
  for (genvar k = 0; k < STORE; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (in_valid && free_select[k]) begin
        flit_q[k]  <= in_flit;
        local_q[k] <= in_local;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        used_q[k] <= 1'b0;
      end else if (write_any && free_select[k]) begin
        used_q[k] <= 1'b1;
      end else if ((advance[PASS] && oldest[PASS][k]) || (advance[LOCAL] && oldest[LOCAL][k])) begin
        used_q[k] <= 1'b0;
      end
    end
  end

  // A written entry is younger than every other one
  always_comb begin
    int pair;
    pair = 0;
    order_next = order_q;
    for (int i = 0; i < STORE - 1; i++) begin
      for (int j = i + 1; j < STORE; j++) begin
        if (write_any && free_select[j]) begin
          order_next[pair] = 1'b1;
        end else if (write_any && free_select[i]) begin
          order_next[pair] = 1'b0;
        end
        pair++;
      end
    end
  end

  always_ff @(posedge clk) begin
    order_q <= order_next;
  end

endmodule
