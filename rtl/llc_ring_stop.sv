// ============================================================================
// llc_ring_stop.sv
// Ring stop: input buffers, ejection, output arbiter
// ============================================================================

module llc_ring_stop
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [NODE_W-1:0] node_id,
  input  logic              init_done,

  input  logic              ring_in_valid,
  input  logic [FLIT_W-1:0] ring_in_flit,
  output logic [1:0]        ring_in_credit,
  output logic              ring_out_valid,
  output logic [FLIT_W-1:0] ring_out_flit,
  input  logic [1:0]        ring_out_credit,

  output logic              req_valid,
  output logic [FLIT_W-1:0] req_flit,
  input  logic              req_ready,
  output logic              rsp_valid,
  output logic [FLIT_W-1:0] rsp_flit,
  input  logic              rsp_ready,

  input  logic              line_valid,
  input  logic [FLIT_W-1:0] line_flit,
  output logic              line_ready,
  input  logic              msg_rsp_valid,
  input  logic [FLIT_W-1:0] msg_rsp_flit,
  output logic              msg_rsp_ready,
  input  logic              writeback_valid,
  input  logic [FLIT_W-1:0] writeback_flit,
  output logic              writeback_ready,
  input  logic              msg_req_valid,
  input  logic [FLIT_W-1:0] msg_req_flit,
  output logic              msg_req_ready
);

  // Output sources in priority order
  localparam int SRC_RSP_PASS  = 0;
  localparam int SRC_LINE      = 1;
  localparam int SRC_MSG_RSP   = 2;
  localparam int SRC_REQ_PASS  = 3;
  localparam int SRC_WRITEBACK = 4;
  localparam int SRC_MSG_REQ   = 5;
  localparam int SOURCES       = 6;

  // Age rule sizes
  // The limit is a power of two, so the top bit of a wait count is its aged
  // flag. The counted sources are LINE to MSG_REQ, one order bit per pair.
  localparam int AGE_W  = $clog2(RING_AGE_LIMIT) + 1;
  localparam int HOLD_W = $clog2(RING_AGE_HOLD + 1);
  localparam int PAIRS  = (SOURCES - 1) * (SOURCES - 2) / 2;

  logic              active;

  logic              in_valid_q;
  logic [FLIT_W-1:0] in_flit_q;
  logic              spine_valid_q;
  logic [FLIT_W-1:0] spine_flit_q;
  logic              spine_local_q;
  logic              in_local;
  logic              in_class;

  logic              req_head_valid;
  logic [FLIT_W-1:0] req_head_flit;
  logic              req_pop;
  logic              rsp_head_valid;
  logic [FLIT_W-1:0] rsp_head_flit;
  logic              rsp_pop;
  logic              req_local_valid;
  logic              rsp_local_valid;
  logic              req_local_pop;
  logic              rsp_local_pop;

  logic [1:0]        req_freed;
  logic [1:0]        rsp_freed;
  logic [2:0]        req_owed_q;
  logic [2:0]        rsp_owed_q;
  logic [1:0]        credit_due;
  logic [1:0]        in_credit_q;

  logic [SOURCES-1:0] source_pending;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_last;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] open_grant;
  logic               grant_last;
  logic               lock_q;
  logic [SOURCES-1:0] lock_source_q;
  logic               lock_next;
  logic               rsp_turn_q;
  logic               req_turn_q;

  logic [2:0]         rsp_credits_q;
  logic [2:0]         req_credits_q;
  logic [2:0]         rsp_credits_next;
  logic [2:0]         req_credits_next;
  logic [1:0]         out_credit_q;
  logic               rsp_pass_ok;
  logic               rsp_inject_ok;
  logic               req_pass_ok;
  logic               req_inject_ok;
  logic               rsp_taken;
  logic               req_taken;

  logic               out_valid_q;
  logic [FLIT_W-1:0]  out_flit_q;
  logic [FLIT_W-1:0]  out_flit_next;

  logic [AGE_W-1:0]   wait_count_q    [SRC_LINE:SRC_MSG_REQ];
  logic [AGE_W-1:0]   wait_count_next [SRC_LINE:SRC_MSG_REQ];
  logic [SOURCES-1:0] aged;
  logic [SOURCES-1:0] aged_next;
  logic [SOURCES-1:0] aging;
  logic [PAIRS-1:0]   age_order_q;
  logic [PAIRS-1:0]   age_order_next;
  logic [SOURCES-1:0] older_next [SOURCES];
  logic [SOURCES-1:0] eligible_next;
  logic [SOURCES-1:0] oldest_next;
  logic               req_head_ahead_next;

  logic               rsp_blocked;
  logic               req_blocked;
  logic               rsp_blocked_next;
  logic               req_blocked_next;
  logic               rsp_holding;
  logic               req_holding;
  logic               rsp_holding_next;
  logic               req_holding_next;
  logic [HOLD_W-1:0]  rsp_hold_count_q;
  logic [HOLD_W-1:0]  req_hold_count_q;
  logic [HOLD_W-1:0]  rsp_hold_count_next;
  logic [HOLD_W-1:0]  req_hold_count_next;

  logic [SOURCES-1:0] allow_q;
  logic [SOURCES-1:0] allow_next;

  // Nothing leaves the buffers while the core is in reset or initialising
  assign active = ~rst & init_done;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_flit_q <= ring_in_flit;
  end

  // Spine register
  // The input register stays at the west pins and the buffers sit at the
  // spine centre beside the tag pipeline, so every flit takes one more
  // register on the way. This keeps both the ejection handshake and the
  // pass-through to the east edge within half the die.
  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= in_valid_q;
    end
  end

  // The destination is compared on the way, so that the output arbiter
  // reads a register and not a compare.
  always_ff @(posedge clk) begin
    spine_flit_q  <= in_flit_q;
    spine_local_q <= (in_flit_q[HDR_DEST_LSB +: NODE_W] == node_id);
  end

  assign in_local = spine_local_q;
  assign in_class = spine_flit_q[HDR_CLASS_BIT];

  // Input buffers
  // The pass-through head and the head for the slice leave each buffer
  // apart.
  llc_ring_buffer #(
    .DEPTH (REQ_SLOTS * REQ_SLOT_FLITS)
  ) u_req_buffer (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (spine_valid_q & (in_class == CLASS_REQ)),
    .in_flit     (spine_flit_q),
    .in_local    (in_local),
    .pass_valid  (req_head_valid),
    .pass_flit   (req_head_flit),
    .pass_pop    (req_pop),
    .local_valid (req_local_valid),
    .local_flit  (req_flit),
    .local_pop   (req_local_pop)
  );

  llc_ring_buffer #(
    .DEPTH (RSP_SLOTS * RSP_SLOT_FLITS)
  ) u_rsp_buffer (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (spine_valid_q & (in_class == CLASS_RSP)),
    .in_flit     (spine_flit_q),
    .in_local    (in_local),
    .pass_valid  (rsp_head_valid),
    .pass_flit   (rsp_head_flit),
    .pass_pop    (rsp_pop),
    .local_valid (rsp_local_valid),
    .local_flit  (rsp_flit),
    .local_pop   (rsp_local_pop)
  );

  // Ejection
  assign req_valid = active & req_local_valid;
  assign rsp_valid = active & rsp_local_valid;

  assign req_local_pop = req_valid & req_ready;
  assign rsp_local_pop = rsp_valid & rsp_ready;
  assign req_pop       = grant[SRC_REQ_PASS];
  assign rsp_pop       = grant[SRC_RSP_PASS];

  // Credit return
  // A slot is free once its last flit has left. Both heads of a class can
  // free one in the same cycle, and the port returns one a cycle, so freed
  // slots queue and go out one cycle later from a register at the west edge.
  assign req_freed = {req_local_pop & req_flit[HDR_LAST_BIT], req_pop & req_head_flit[HDR_LAST_BIT]};
  assign rsp_freed = {rsp_local_pop & rsp_flit[HDR_LAST_BIT], rsp_pop & rsp_head_flit[HDR_LAST_BIT]};

  assign credit_due = {rsp_owed_q != 3'd0, req_owed_q != 3'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      req_owed_q  <= '0;
      rsp_owed_q  <= '0;
      in_credit_q <= '0;
    end else begin
      req_owed_q  <= req_owed_q + 3'(req_freed[0]) + 3'(req_freed[1]) - 3'(credit_due[0]);
      rsp_owed_q  <= rsp_owed_q + 3'(rsp_freed[0]) + 3'(rsp_freed[1]) - 3'(credit_due[1]);
      in_credit_q <= credit_due;
    end
  end

  assign ring_in_credit = in_credit_q;

  // Downstream credits
  always_ff @(posedge clk) begin
    if (rst) begin
      out_credit_q <= '0;
    end else begin
      out_credit_q <= ring_out_credit;
    end
  end

  assign rsp_pass_ok   = (rsp_credits_q != 3'd0);
  assign rsp_inject_ok = (rsp_credits_q >= 3'd2);
  assign req_pass_ok   = (req_credits_q != 3'd0);
  assign req_inject_ok = (req_credits_q >= 3'd2);

  // Output arbiter
  // The age rule enters only through allow_q, decided one cycle ahead, so
  // the grant path to out_flit_q keeps the depth of release 1.1.
  assign source_pending[SRC_RSP_PASS]  = active & rsp_head_valid;
  assign source_pending[SRC_LINE]      = active & line_valid;
  assign source_pending[SRC_MSG_RSP]   = active & msg_rsp_valid;
  assign source_pending[SRC_REQ_PASS]  = active & req_head_valid;
  assign source_pending[SRC_WRITEBACK] = active & writeback_valid;
  assign source_pending[SRC_MSG_REQ]   = active & msg_req_valid;

  assign source_valid = source_pending & allow_q;

  assign source_last[SRC_RSP_PASS]  = rsp_head_flit[HDR_LAST_BIT];
  assign source_last[SRC_LINE]      = line_flit[HDR_LAST_BIT];
  assign source_last[SRC_MSG_RSP]   = msg_rsp_flit[HDR_LAST_BIT];
  assign source_last[SRC_REQ_PASS]  = req_head_flit[HDR_LAST_BIT];
  assign source_last[SRC_WRITEBACK] = writeback_flit[HDR_LAST_BIT];
  assign source_last[SRC_MSG_REQ]   = msg_req_flit[HDR_LAST_BIT];

  always_comb begin
    open_grant = '0;
    if (source_valid[SRC_RSP_PASS] && rsp_pass_ok) begin
      open_grant[SRC_RSP_PASS] = 1'b1;
    end else if ((source_valid[SRC_LINE] || source_valid[SRC_MSG_RSP]) && rsp_inject_ok) begin
      if (source_valid[SRC_LINE] && (!source_valid[SRC_MSG_RSP] || !rsp_turn_q)) begin
        open_grant[SRC_LINE] = 1'b1;
      end else begin
        open_grant[SRC_MSG_RSP] = 1'b1;
      end
    end else if (source_valid[SRC_REQ_PASS] && req_pass_ok) begin
      open_grant[SRC_REQ_PASS] = 1'b1;
    end else if ((source_valid[SRC_WRITEBACK] || source_valid[SRC_MSG_REQ]) && req_inject_ok) begin
      if (source_valid[SRC_WRITEBACK] && (!source_valid[SRC_MSG_REQ] || !req_turn_q)) begin
        open_grant[SRC_WRITEBACK] = 1'b1;
      end else begin
        open_grant[SRC_MSG_REQ] = 1'b1;
      end
    end
  end

  // A message holds the link until its last flit
  assign grant      = lock_q ? (lock_source_q & source_valid) : open_grant;
  assign grant_last = |(grant & source_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_q        <= 1'b0;
      lock_source_q <= '0;
    end else if (|grant) begin
      lock_q        <= ~grant_last;
      lock_source_q <= grant;
    end
  end

  // Local sources of a class take turns
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_turn_q <= 1'b0;
      req_turn_q <= 1'b0;
    end else if (!lock_q) begin
      if (grant[SRC_LINE]) begin
        rsp_turn_q <= 1'b1;
      end
      if (grant[SRC_MSG_RSP]) begin
        rsp_turn_q <= 1'b0;
      end
      if (grant[SRC_WRITEBACK]) begin
        req_turn_q <= 1'b1;
      end
      if (grant[SRC_MSG_REQ]) begin
        req_turn_q <= 1'b0;
      end
    end
  end

  // Credit counters, one slot per message
  assign rsp_taken = ~lock_q & (open_grant[SRC_RSP_PASS] | open_grant[SRC_LINE] | open_grant[SRC_MSG_RSP]);
  assign req_taken = ~lock_q & (open_grant[SRC_REQ_PASS] | open_grant[SRC_WRITEBACK] | open_grant[SRC_MSG_REQ]);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_credits_q <= 3'(RSP_SLOTS);
      req_credits_q <= 3'(REQ_SLOTS);
    end else begin
      rsp_credits_q <= rsp_credits_next;
      req_credits_q <= req_credits_next;
    end
  end

  assign rsp_credits_next = rsp_credits_q + 3'(out_credit_q[1]) - 3'(rsp_taken);
  assign req_credits_next = req_credits_q + 3'(out_credit_q[0]) - 3'(req_taken);

  // ==========================================================================
  // Age rule
  // ==========================================================================

  // Wait counts
  always_comb begin
    aged      = '0;
    aged_next = '0;
    for (int s = SRC_LINE; s <= SRC_MSG_REQ; s++) begin
      if (grant[s]) begin
        wait_count_next[s] = '0;
      end else if (source_pending[s] && !wait_count_q[s][AGE_W-1]) begin
        wait_count_next[s] = wait_count_q[s] + AGE_W'(1);
      end else begin
        wait_count_next[s] = wait_count_q[s];
      end
      aged[s]      = wait_count_q[s][AGE_W-1];
      aged_next[s] = wait_count_next[s][AGE_W-1];
    end
  end

  assign aging = aged_next & ~aged;

  always_ff @(posedge clk) begin
    for (int s = SRC_LINE; s <= SRC_MSG_REQ; s++) begin
      if (rst) begin
        wait_count_q[s] <= '0;
      end else begin
        wait_count_q[s] <= wait_count_next[s];
      end
    end
  end

  // Age order
  // A bit is set when the lower source index of its pair is the older. A
  // source that ages joins behind every aged one. Sources that age in the
  // same cycle are ranked by index, which puts LINE ahead of MSG_RSP and
  // WRITEBACK ahead of MSG_REQ whatever the turn bits say.
  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < SOURCES; i++) begin
      older_next[i] = '0;
    end
    for (int i = SRC_LINE; i < SRC_MSG_REQ; i++) begin
      for (int j = i + 1; j <= SRC_MSG_REQ; j++) begin
        age_order_next[pair] = aging[j] | (~aging[i] & age_order_q[pair]);
        older_next[i][j]     = age_order_next[pair];
        older_next[j][i]     = ~age_order_next[pair];
        pair++;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_order_q <= '0;
    end else begin
      age_order_q <= age_order_next;
    end
  end

  // Eligibility and oldest source at the next cycle
  // An aged source is still valid in the next cycle, because a message
  // cannot withdraw and a pass-through head leaves only when granted.
  assign eligible_next[SRC_RSP_PASS]  = 1'b0;
  assign eligible_next[SRC_LINE]      = aged_next[SRC_LINE] & (rsp_credits_next >= 3'd2);
  assign eligible_next[SRC_MSG_RSP]   = aged_next[SRC_MSG_RSP] & (rsp_credits_next >= 3'd2);
  assign eligible_next[SRC_REQ_PASS]  = aged_next[SRC_REQ_PASS] & (req_credits_next != 3'd0)
                                      & (~req_holding_next | req_head_ahead_next);
  assign eligible_next[SRC_WRITEBACK] = aged_next[SRC_WRITEBACK] & (req_credits_next >= 3'd2);
  assign eligible_next[SRC_MSG_REQ]   = aged_next[SRC_MSG_REQ] & (req_credits_next >= 3'd2);

  // While the request hold is active, every aged local request lacks its
  // second slot, and the request pass-through head is eligible only if it
  // ranks ahead of each of them in the age order, so that no source outside
  // a held message's L takes the slot kept for it.
  assign req_head_ahead_next = (~aged_next[SRC_WRITEBACK] | older_next[SRC_REQ_PASS][SRC_WRITEBACK])
                             & (~aged_next[SRC_MSG_REQ]   | older_next[SRC_REQ_PASS][SRC_MSG_REQ]);

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      oldest_next[s] = eligible_next[s];
      for (int j = SRC_LINE; j <= SRC_MSG_REQ; j++) begin
        if (j != s && eligible_next[j] && !older_next[s][j]) begin
          oldest_next[s] = 1'b0;
        end
      end
    end
  end

  // Holds of the pass-through heads
  // A hold counts in locked cycles as well, and a pass-through flit granted
  // under lock clears it.
  assign rsp_blocked = (aged[SRC_LINE] | aged[SRC_MSG_RSP]) & ~rsp_inject_ok;
  assign req_blocked = (aged[SRC_WRITEBACK] | aged[SRC_MSG_REQ]) & ~req_inject_ok;
  assign rsp_holding = rsp_blocked & (rsp_hold_count_q < HOLD_W'(RING_AGE_HOLD));
  assign req_holding = req_blocked & (req_hold_count_q < HOLD_W'(RING_AGE_HOLD));

  always_comb begin
    if (grant[SRC_RSP_PASS] || (grant[SRC_LINE] && aged[SRC_LINE]) || (grant[SRC_MSG_RSP] && aged[SRC_MSG_RSP])
        || !rsp_blocked) begin
      rsp_hold_count_next = '0;
    end else if (rsp_holding) begin
      rsp_hold_count_next = rsp_hold_count_q + HOLD_W'(1);
    end else begin
      rsp_hold_count_next = rsp_hold_count_q;
    end

    if (grant[SRC_REQ_PASS] || (grant[SRC_WRITEBACK] && aged[SRC_WRITEBACK])
        || (grant[SRC_MSG_REQ] && aged[SRC_MSG_REQ]) || !req_blocked) begin
      req_hold_count_next = '0;
    end else if (req_holding) begin
      req_hold_count_next = req_hold_count_q + HOLD_W'(1);
    end else begin
      req_hold_count_next = req_hold_count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_hold_count_q <= '0;
      req_hold_count_q <= '0;
    end else begin
      rsp_hold_count_q <= rsp_hold_count_next;
      req_hold_count_q <= req_hold_count_next;
    end
  end

  assign rsp_blocked_next = (aged_next[SRC_LINE] | aged_next[SRC_MSG_RSP]) & (rsp_credits_next < 3'd2);
  assign req_blocked_next = (aged_next[SRC_WRITEBACK] | aged_next[SRC_MSG_REQ]) & (req_credits_next < 3'd2);
  assign rsp_holding_next = rsp_blocked_next & (rsp_hold_count_next < HOLD_W'(RING_AGE_HOLD));
  assign req_holding_next = req_blocked_next & (req_hold_count_next < HOLD_W'(RING_AGE_HOLD));

  // Allowed sources
  // A locked message goes on as in release 1.1, so every source is allowed
  // in a locked cycle. Otherwise the oldest eligible aged source is the only
  // one allowed, and with none the held pass-through heads are left out.
  assign lock_next = (|grant) ? ~grant_last : lock_q;

  always_comb begin
    allow_next = '1;
    if (!lock_next) begin
      if (|eligible_next) begin
        allow_next = oldest_next;
      end else begin
        allow_next[SRC_RSP_PASS] = ~rsp_holding_next;
        allow_next[SRC_REQ_PASS] = ~req_holding_next;
      end
    end
  end

  // With no aged source every bit stays set, as in release 1.1
  always_ff @(posedge clk) begin
    if (rst) begin
      allow_q <= '1;
    end else begin
      allow_q <= allow_next;
    end
  end

  // Output register
  assign line_ready      = grant[SRC_LINE];
  assign msg_rsp_ready   = grant[SRC_MSG_RSP];
  assign writeback_ready = grant[SRC_WRITEBACK];
  assign msg_req_ready   = grant[SRC_MSG_REQ];

  assign out_flit_next = ({FLIT_W{grant[SRC_RSP_PASS]}} & rsp_head_flit)
                       | ({FLIT_W{grant[SRC_LINE]}} & line_flit)
                       | ({FLIT_W{grant[SRC_MSG_RSP]}} & msg_rsp_flit)
                       | ({FLIT_W{grant[SRC_REQ_PASS]}} & req_head_flit)
                       | ({FLIT_W{grant[SRC_WRITEBACK]}} & writeback_flit)
                       | ({FLIT_W{grant[SRC_MSG_REQ]}} & msg_req_flit);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    out_flit_q <= out_flit_next;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_flit  = out_flit_q;

endmodule
