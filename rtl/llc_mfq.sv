// ============================================================================
// llc_mfq.sv
// Miss and fill queue with invalidation sequencer
// ============================================================================

module llc_mfq #(
  parameter  int DEPTH   = 16,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [8:0]                    node_id,
  input  logic [71:0]                   mc_node,

  // Allocation from the compare stage
  input  logic                          capture_valid,
  input  logic                          alloc_valid,
  input  logic [1:0]                    alloc_kind,
  input  logic [37:0]                   alloc_line,
  input  logic [23:0]                   alloc_victim_tag,
  input  logic [1:0]                    alloc_victim_state,
  input  logic [15:0]                   alloc_dir,
  input  logic [3:0]                    alloc_way,
  input  logic [8:0]                    alloc_requester,
  input  logic [7:0]                    alloc_request_tag,
  input  logic                          alloc_getm,
  output logic                          free_valid,

  // Entry operations leaving the compare stage
  input  logic                          done_valid,
  input  logic [1:0]                    done_operation,
  input  logic [INDEX_W-1:0]            done_index,

  // Acknowledgements and sent writebacks
  input  logic                          ack_valid,
  input  logic [INDEX_W-1:0]            ack_index,
  input  logic                          wb_done,
  input  logic [7:0]                    wb_done_tag,

  // Lookup checks in the array stage
  input  logic [30:0]                   lookup_line,
  output logic                          lookup_busy,
  output logic [15:0]                   held_ways,

  // Entry views
  output logic [DEPTH-1:0]              replay_pending,
  output logic [DEPTH-1:0]              writeback_pending,
  output logic [DEPTH-1:0]              awaiting_ack,
  output logic [DEPTH-1:0]              awaiting_memory,
  output logic [DEPTH-1:0]              awaiting_forward,
  output logic [DEPTH-1:0]              in_recall,
  output logic [DEPTH-1:0][37:0]        target_line,
  output logic [DEPTH-1:0][1:0]         entry_kind,
  output logic [DEPTH-1:0][3:0]         entry_way,
  output logic [DEPTH-1:0][8:0]         entry_requester,
  output logic [DEPTH-1:0][7:0]         entry_request_tag,
  output logic [DEPTH-1:0]              entry_getm,

  // One-flit requests to cores and memory
  output logic                          msg_req_valid,
  output logic [287:0]                  msg_req_flit,
  input  logic                          msg_req_ready
);

  import llc_pkg::*;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [1:0] KIND_MISS    = 2'd0;
  localparam logic [1:0] KIND_INV     = 2'd1;
  localparam logic [1:0] KIND_FWD     = 2'd2;

  localparam logic [1:0] DONE_FILL      = 2'd0;
  localparam logic [1:0] DONE_WRITEBACK = 2'd1;
  localparam logic [1:0] DONE_REPLAY    = 2'd2;

  localparam logic [3:0] E_FREE       = 4'd0;
  localparam logic [3:0] E_INV_QUEUE  = 4'd1;
  localparam logic [3:0] E_INV_SEND   = 4'd2;
  localparam logic [3:0] E_INV_WAIT   = 4'd3;
  localparam logic [3:0] E_FWD_SEND   = 4'd4;
  localparam logic [3:0] E_FWD_WAIT   = 4'd5;
  localparam logic [3:0] E_WB_PEND    = 4'd6;
  localparam logic [3:0] E_WB_WAIT    = 4'd7;
  localparam logic [3:0] E_MEMRD_SEND = 4'd8;
  localparam logic [3:0] E_MEM_WAIT   = 4'd9;
  localparam logic [3:0] E_REPLAY     = 4'd10;

  localparam int FIFO_W = 9 + 4 + 8 + 38;

  // First requesting entry after the last one served, wrapping round; the
  // last one itself comes last, and with no request the last is kept
  function automatic logic [INDEX_W-1:0] next_in_rotation(input logic [DEPTH-1:0] request,
                                                          input logic [INDEX_W-1:0] last);
    logic [INDEX_W-1:0] above;
    logic [INDEX_W-1:0] lowest;
    logic               above_found;
    above       = '0;
    lowest      = last;
    above_found = 1'b0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (request[e]) begin
        lowest = INDEX_W'(e);
        if (INDEX_W'(e) > last) begin
          above       = INDEX_W'(e);
          above_found = 1'b1;
        end
      end
    end
    return above_found ? above : lowest;
  endfunction

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [DEPTH-1:0][3:0]  state_q;
  logic [DEPTH-1:0][1:0]  kind_q;
  logic [DEPTH-1:0][37:0] line_q;
  logic [DEPTH-1:0][23:0] victim_tag_q;
  logic [DEPTH-1:0]       victim_live_q;
  logic [DEPTH-1:0]       victim_dirty_q;
  logic [DEPTH-1:0][15:0] dir_q;
  logic [DEPTH-1:0][3:0]  way_q;
  logic [DEPTH-1:0][8:0]  requester_q;
  logic [DEPTH-1:0][7:0]  request_tag_q;
  logic [DEPTH-1:0]       getm_q;
  logic [DEPTH-1:0][7:0]  acks_q;

  logic [DEPTH-1:0][37:0] victim_line;
  logic [DEPTH-1:0]       valid;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      valid[e] = (state_q[e] != E_FREE);
      victim_line[e] = {victim_tag_q[e], line_q[e][13:0]};
    end
  end

  // ==========================================================================
  // Free entry
  // ==========================================================================

  logic [INDEX_W-1:0] free_index;

  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_valid = 1'b1;
        free_index = INDEX_W'(e);
      end
    end
  end

  // ==========================================================================
  // Busy lines and held ways
  // ==========================================================================

  always_comb begin
    logic set_match;
    lookup_busy = 1'b0;
    held_ways = '0;
    for (int e = 0; e < DEPTH; e++) begin
      set_match = valid[e] && (line_q[e][13:7] == lookup_line[6:0]);
      if (set_match && (line_q[e][37:14] == lookup_line[30:7])) begin
        lookup_busy = 1'b1;
      end
      if (set_match && victim_live_q[e] && (victim_tag_q[e] == lookup_line[30:7])) begin
        lookup_busy = 1'b1;
      end
      if (set_match) begin
        held_ways[way_q[e]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entry views
  // ==========================================================================

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      replay_pending[e]    = (state_q[e] == E_REPLAY);
      writeback_pending[e] = (state_q[e] == E_WB_PEND);
      awaiting_ack[e]      = ((state_q[e] == E_INV_SEND) || (state_q[e] == E_INV_WAIT)) && (acks_q[e] != 8'd0);
      awaiting_memory[e]   = (state_q[e] == E_MEM_WAIT);
      awaiting_forward[e]  = (state_q[e] == E_FWD_WAIT);
      in_recall[e]         = (kind_q[e] == KIND_MISS) && ((state_q[e] == E_FWD_WAIT) || (state_q[e] == E_WB_PEND));
      target_line[e]       = in_recall[e] ? victim_line[e] : line_q[e];
    end
  end

  assign entry_kind        = kind_q;
  assign entry_way         = way_q;
  assign entry_requester   = requester_q;
  assign entry_request_tag = request_tag_q;
  assign entry_getm        = getm_q;

  // ==========================================================================
  // Invalidation sequencer
  // ==========================================================================

  logic                sequencer_active_q;
  logic [INDEX_W-1:0]  sequencer_index_q;
  logic [15:0]         sequencer_groups_q;
  logic [2:0]          sequencer_core_q;
  logic [37:0]         sequencer_line_q;
  logic                sequencer_skip_valid_q;
  logic [6:0]          sequencer_skip_core_q;

  logic                queue_valid;
  logic [INDEX_W-1:0]  queue_index;
  logic                sequencer_ready;
  logic                sequencer_turn_q;
  logic [3:0]          sequencer_group;
  logic [6:0]          sequencer_target;
  logic                sequencer_skip;
  logic                sequencer_push;
  logic                sequencer_step;
  logic                sequencer_last;

  // Waiting entries are served in rotation after the last one, so an entry
  // waits for at most DEPTH - 1 others. The index register keeps the last
  // one while the sequencer is idle.
  always_comb begin
    logic [DEPTH-1:0] waiting;
    for (int e = 0; e < DEPTH; e++) begin
      waiting[e] = (state_q[e] == E_INV_QUEUE);
    end
    queue_valid = |waiting;
    queue_index = next_in_rotation(waiting, sequencer_index_q);
  end

  always_comb begin
    sequencer_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (sequencer_groups_q[g]) begin
        sequencer_group = 4'(g);
      end
    end
  end

  assign sequencer_target = {sequencer_group, sequencer_core_q};
  assign sequencer_skip   = sequencer_skip_valid_q && (sequencer_target == sequencer_skip_core_q);
  assign sequencer_last   = (sequencer_core_q == 3'd7) && ((sequencer_groups_q & (sequencer_groups_q - 16'd1)) == 16'd0);

  // ==========================================================================
  // Message sender
  // ==========================================================================

  logic                sender_valid;
  logic [INDEX_W-1:0]  sender_index;
  logic [INDEX_W-1:0]  sender_last_q;
  logic                sender_push;
  logic [FIFO_W-1:0]   sender_message;
  logic [FIFO_W-1:0]   entry_message;
  logic                fifo_full;
  logic                fifo_push;

  always_comb begin
    logic [DEPTH-1:0] sending;
    for (int e = 0; e < DEPTH; e++) begin
      sending[e] = (state_q[e] == E_FWD_SEND) || (state_q[e] == E_MEMRD_SEND);
    end
    sender_valid = |sending;
    sender_index = next_in_rotation(sending, sender_last_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sender_last_q <= '0;
    end else if (sender_push) begin
      sender_last_q <= sender_index;
    end
  end

  // Forwards go to the owner held in the directory field
  always_comb begin
    logic [37:0] line;
    logic [3:0]  opcode;
    logic [8:0]  dest;
    line = line_q[sender_index];
    dest = {2'd0, dir_q[sender_index][6:0]};
    opcode = OP_MEMRD;
    if (state_q[sender_index] == E_FWD_SEND) begin
      if (kind_q[sender_index] == KIND_MISS) begin
        opcode = OP_FWDGETM;
        line = victim_line[sender_index];
      end else if (getm_q[sender_index]) begin
        opcode = OP_FWDGETM;
      end else begin
        opcode = OP_FWDGETS;
      end
    end else begin
      dest = mc_node[9 * int'(line[16:14]) +: 9];
    end
    entry_message = {dest, opcode, 8'(sender_index), line};
  end

  // The sender and the sequencer take turns when both have a message
  assign sequencer_ready = sequencer_active_q && !sequencer_skip;
  assign sender_push     = sender_valid && !fifo_full && !(sequencer_ready && sequencer_turn_q);
  assign sequencer_push  = sequencer_ready && !fifo_full && !sender_push;
  assign sequencer_step  = sequencer_active_q && (sequencer_skip || sequencer_push);
  assign fifo_push       = sender_push || sequencer_push;
  assign sender_message  = sender_push ? entry_message
                                       : {2'd0, sequencer_target, OP_INV, 8'(sequencer_index_q), sequencer_line_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencer_turn_q <= 1'b0;
    end else if (sender_push && sequencer_ready) begin
      sequencer_turn_q <= 1'b1;
    end else if (sequencer_push) begin
      sequencer_turn_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencer_active_q <= 1'b0;
    end else if (!sequencer_active_q) begin
      sequencer_active_q <= queue_valid;
    end else if (sequencer_step && sequencer_last) begin
      sequencer_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencer_index_q <= '0;
    end else if (!sequencer_active_q) begin
      sequencer_index_q <= queue_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!sequencer_active_q) begin
      sequencer_groups_q     <= dir_q[queue_index];
      sequencer_core_q       <= 3'd0;
      sequencer_skip_valid_q <= (kind_q[queue_index] == KIND_INV) && (requester_q[queue_index][8:7] == 2'd0);
      sequencer_skip_core_q  <= requester_q[queue_index][6:0];
      if (kind_q[queue_index] == KIND_MISS) begin
        sequencer_line_q <= victim_line[queue_index];
      end else begin
        sequencer_line_q <= line_q[queue_index];
      end
    end else if (sequencer_step) begin
      sequencer_core_q <= sequencer_core_q + 3'd1;
      if (sequencer_core_q == 3'd7) begin
        sequencer_groups_q[sequencer_group] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Request FIFO
  // ==========================================================================

  logic [1:0][FIFO_W-1:0] fifo_q;
  logic                   fifo_read_q;
  logic                   fifo_write_q;
  logic [1:0]             fifo_count_q;
  logic                   fifo_pop;
  logic [FIFO_W-1:0]      fifo_head;

  assign fifo_full = (fifo_count_q == 2'd2);
  assign fifo_pop  = msg_req_valid && msg_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read_q  <= 1'b0;
      fifo_write_q <= 1'b0;
      fifo_count_q <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= !fifo_write_q;
      end
      if (fifo_pop) begin
        fifo_read_q <= !fifo_read_q;
      end
      fifo_count_q <= fifo_count_q + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_q[fifo_write_q] <= sender_message;
    end
  end

  // Message layout: dest, opcode, tag, line address
  assign fifo_head     = fifo_q[fifo_read_q];
  assign msg_req_valid = (fifo_count_q != 2'd0);
  assign msg_req_flit  = {1'b1, fifo_head[45:38], fifo_head[49:46], CLASS_REQ, node_id, fifo_head[58:50],
                          212'd0, fifo_head[37:0], 6'd0};

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [DEPTH-1:0][3:0] after_inv;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (kind_q[e] == KIND_INV) begin
        after_inv[e] = E_REPLAY;
      end else if (victim_dirty_q[e]) begin
        after_inv[e] = E_WB_PEND;
      end else begin
        after_inv[e] = E_MEMRD_SEND;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (alloc_valid && (free_index == INDEX_W'(e))) begin
          if (alloc_kind == KIND_INV) begin
            state_q[e] <= E_INV_QUEUE;
          end else if (alloc_kind == KIND_FWD) begin
            state_q[e] <= E_FWD_SEND;
          end else if (alloc_victim_state == ST_OWNED) begin
            state_q[e] <= E_FWD_SEND;
          end else if ((alloc_victim_state != ST_INVALID) && (alloc_dir != 16'd0)) begin
            state_q[e] <= E_INV_QUEUE;
          end else if (alloc_victim_state == ST_DIRTY) begin
            state_q[e] <= E_WB_PEND;
          end else begin
            state_q[e] <= E_MEMRD_SEND;
          end
        end else begin
          case (state_q[e])
            E_INV_QUEUE: begin
              if (!sequencer_active_q && (queue_index == INDEX_W'(e))) begin
                state_q[e] <= E_INV_SEND;
              end
            end
            E_INV_SEND: begin
              if (sequencer_step && sequencer_last) begin
                state_q[e] <= E_INV_WAIT;
              end
            end
            E_INV_WAIT: begin
              if (acks_q[e] == 8'd0) begin
                state_q[e] <= after_inv[e];
              end
            end
            E_FWD_SEND: begin
              if (sender_push && (sender_index == INDEX_W'(e))) begin
                state_q[e] <= E_FWD_WAIT;
              end
            end
            E_MEMRD_SEND: begin
              if (sender_push && (sender_index == INDEX_W'(e))) begin
                state_q[e] <= E_MEM_WAIT;
              end
            end
            E_WB_WAIT: begin
              if (wb_done && (wb_done_tag == 8'(e))) begin
                state_q[e] <= E_MEMRD_SEND;
              end
            end
            default: begin
            end
          endcase
          if (done_valid && (done_index == INDEX_W'(e))) begin
            if (done_operation == DONE_REPLAY) begin
              state_q[e] <= E_FREE;
            end else if (done_operation == DONE_WRITEBACK) begin
              state_q[e] <= E_WB_WAIT;
            end else if ((done_operation == DONE_FILL) && in_recall[e]) begin
              state_q[e] <= E_WB_PEND;
            end else begin
              state_q[e] <= E_REPLAY;
            end
          end
        end
      end
    end
  end

  // The sequencer counts each Inv as sent, so an InvAck never finds zero
  always_ff @(posedge clk) begin
    if (rst) begin
      acks_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        acks_q[e] <= acks_q[e]
                   + 8'(sequencer_push && (sequencer_index_q == INDEX_W'(e)))
                   - 8'(ack_valid && (ack_index == INDEX_W'(e)));
      end
    end
  end

  // Fields of the free entry load on every compare-stage operation, so the
  // late allocation decision only reaches the state register.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (capture_valid && free_valid && (free_index == INDEX_W'(e))) begin
        kind_q[e]         <= alloc_kind;
        line_q[e]         <= alloc_line;
        victim_tag_q[e]   <= alloc_victim_tag;
        victim_live_q[e]  <= (alloc_kind == KIND_MISS) && (alloc_victim_state != ST_INVALID);
        victim_dirty_q[e] <= (alloc_victim_state == ST_DIRTY);
        dir_q[e]          <= alloc_dir;
        way_q[e]          <= alloc_way;
        requester_q[e]    <= alloc_requester;
        request_tag_q[e]  <= alloc_request_tag;
        getm_q[e]         <= alloc_getm;
      end
    end
  end

endmodule
