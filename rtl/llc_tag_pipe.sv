// ============================================================================
// llc_tag_pipe.sv
// Tag pipeline, coherence decisions and bank command issue
// ============================================================================

// Tag error report, one cycle per lookup that found tag errors:
//   tag_err_uncorrectable  at least one way had a double error
//   tag_err_count          ways with a double error if tag_err_uncorrectable,
//                          else ways with a single error
//   tag_err_corr_count     ways with a single error, always
//   tag_err_way            lowest way with an error of the kind flagged
// A lookup with both kinds is counted with tag_err_count as uncorrectable
// and tag_err_corr_count as corrected.

module llc_tag_pipe #(
  parameter int MFQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [8:0]   node_id,
  output logic         init_done,

  input  logic         req_valid,
  input  logic [287:0] req_flit,
  output logic         req_ready,
  input  logic         rsp_valid,
  input  logic [287:0] rsp_flit,
  output logic         rsp_ready,

  output logic [3:0]   bank_cmd_valid,
  output logic         bank_cmd_write,
  output logic [7:0]   bank_cmd_row,
  output logic         bank_cmd_half,
  output logic [1:0]   bank_cmd_inject,
  output logic [255:0] bank_wdata,
  output logic         bank_cmd_to_wb,
  output logic [31:0]  bank_cmd_header,
  output logic [43:0]  bank_cmd_addr,
  input  logic [2:0]   rsp_free,
  input  logic [1:0]   wb_free,
  input  logic         wb_done,
  input  logic [7:0]   wb_done_tag,

  output logic         msg_req_valid,
  output logic [287:0] msg_req_flit,
  input  logic         msg_req_ready,
  output logic         msg_rsp_valid,
  output logic [287:0] msg_rsp_flit,
  input  logic         msg_rsp_ready,

  input  logic [15:0]  way_mask,
  input  logic [71:0]  mc_node,
  input  logic [31:0]  tag_inject_mask,
  output logic         tag_inject_used,
  input  logic [1:0]   data_inject,
  output logic         data_inject_used,
  output logic         tag_err_valid,
  output logic         tag_err_uncorrectable,
  output logic [6:0]   tag_err_set,
  output logic [3:0]   tag_err_way,
  output logic [4:0]   tag_err_count,
  output logic [4:0]   tag_err_corr_count,
  output logic         proto_err
);

  import llc_pkg::*;

  localparam int INDEX_W = $clog2(MFQ_DEPTH);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [2:0] K_GETS      = 3'd0;
  localparam logic [2:0] K_GETM      = 3'd1;
  localparam logic [2:0] K_PUTM      = 3'd2;
  localparam logic [2:0] K_REPLAY    = 3'd3;
  localparam logic [2:0] K_WRITEBACK = 3'd4;
  localparam logic [2:0] K_FILL      = 3'd5;

  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_INV  = 2'd1;
  localparam logic [1:0] KIND_FWD  = 2'd2;

  localparam logic [1:0] DONE_FILL      = 2'd0;
  localparam logic [1:0] DONE_WRITEBACK = 2'd1;
  localparam logic [1:0] DONE_REPLAY    = 2'd2;

  localparam int RSP_FIFO_DEPTH = 4;

  // ==========================================================================
  // Initialisation sweep
  // ==========================================================================

  logic [6:0] init_set_q;
  logic       init_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_set_q  <= 7'd0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      init_set_q <= init_set_q + 7'd1;
      if (init_set_q == 7'd127) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // ==========================================================================
  // Miss and fill queue
  // ==========================================================================

  logic                              alloc_valid;
  logic [1:0]                        alloc_kind;
  logic [23:0]                       alloc_victim_tag;
  logic [1:0]                        alloc_victim_state;
  logic [15:0]                       alloc_dir;
  logic [3:0]                        alloc_way;
  logic                              free_valid;
  logic                              done_valid;
  logic [1:0]                        done_operation;
  logic                              ack_valid;
  logic [INDEX_W-1:0]                ack_index;
  logic                              lookup_busy;
  logic [15:0]                       held_ways;
  logic [MFQ_DEPTH-1:0]              replay_pending;
  logic [MFQ_DEPTH-1:0]              writeback_pending;
  logic [MFQ_DEPTH-1:0]              awaiting_ack;
  logic [MFQ_DEPTH-1:0]              awaiting_memory;
  logic [MFQ_DEPTH-1:0]              awaiting_forward;
  logic [MFQ_DEPTH-1:0]              in_recall;
  logic [MFQ_DEPTH-1:0][37:0]        target_line;
  logic [MFQ_DEPTH-1:0][1:0]         entry_kind;
  logic [MFQ_DEPTH-1:0][3:0]         entry_way;
  logic [MFQ_DEPTH-1:0][8:0]         entry_requester;
  logic [MFQ_DEPTH-1:0][7:0]         entry_request_tag;
  logic [MFQ_DEPTH-1:0]              entry_getm;

  // Pipeline registers used by the queue ports
  logic                s2_valid_q;
  logic [37:0]         s2_line_q;
  logic                s3_valid_q;
  logic [2:0]          s3_kind_q;
  logic [INDEX_W-1:0]  s3_entry_q;
  logic [37:0]         s3_line_q;
  logic [8:0]          s3_requester_q;
  logic [7:0]          s3_request_tag_q;
  logic                s3_getm_q;

  llc_mfq #(
    .DEPTH (MFQ_DEPTH)
  ) u_mfq (
    .clk                (clk),
    .rst                (rst),
    .node_id            (node_id),
    .mc_node            (mc_node),
    .capture_valid      (s3_valid_q),
    .alloc_valid        (alloc_valid),
    .alloc_kind         (alloc_kind),
    .alloc_line         (s3_line_q),
    .alloc_victim_tag   (alloc_victim_tag),
    .alloc_victim_state (alloc_victim_state),
    .alloc_dir          (alloc_dir),
    .alloc_way          (alloc_way),
    .alloc_requester    (s3_requester_q),
    .alloc_request_tag  (s3_request_tag_q),
    .alloc_getm         (s3_getm_q),
    .free_valid         (free_valid),
    .done_valid         (done_valid),
    .done_operation     (done_operation),
    .done_index         (s3_entry_q),
    .ack_valid          (ack_valid),
    .ack_index          (ack_index),
    .wb_done            (wb_done),
    .wb_done_tag        (wb_done_tag),
    .lookup_line        (s2_line_q[37:7]),
    .lookup_busy        (lookup_busy),
    .held_ways          (held_ways),
    .replay_pending     (replay_pending),
    .writeback_pending  (writeback_pending),
    .awaiting_ack       (awaiting_ack),
    .awaiting_memory    (awaiting_memory),
    .awaiting_forward   (awaiting_forward),
    .in_recall          (in_recall),
    .target_line        (target_line),
    .entry_kind         (entry_kind),
    .entry_way          (entry_way),
    .entry_requester    (entry_requester),
    .entry_request_tag  (entry_request_tag),
    .entry_getm         (entry_getm),
    .msg_req_valid      (msg_req_valid),
    .msg_req_flit       (msg_req_flit),
    .msg_req_ready      (msg_req_ready)
  );

  // ==========================================================================
  // Arbitrate stage
  // ==========================================================================

  // Head flits
  logic [3:0]          req_opcode;
  logic                req_class;
  logic                req_last;
  logic [3:0]          rsp_opcode;
  logic                rsp_class;
  logic                rsp_last;
  logic [7:0]          rsp_tag;
  logic [INDEX_W-1:0]  rsp_index;
  logic                rsp_in_range;

  assign req_opcode   = req_flit[HDR_OPCODE_LSB +: 4];
  assign req_class    = req_flit[HDR_CLASS_BIT];
  assign req_last     = req_flit[HDR_LAST_BIT];
  assign rsp_opcode   = rsp_flit[HDR_OPCODE_LSB +: 4];
  assign rsp_class    = rsp_flit[HDR_CLASS_BIT];
  assign rsp_last     = rsp_flit[HDR_LAST_BIT];
  assign rsp_tag      = rsp_flit[HDR_TAG_LSB +: 8];
  assign rsp_index    = rsp_tag[INDEX_W-1:0];
  assign rsp_in_range = (rsp_tag < 8'(MFQ_DEPTH));

  // Data flits following a granted message
  logic req_drop_q;
  logic putm_first_q;
  logic putm_second_q;
  logic rsp_drop_q;
  logic fill_second_q;

  logic rsp_head;
  logic rsp_ack;
  logic rsp_fill;
  logic rsp_unexpected;
  logic req_head;
  logic req_known;
  logic req_unexpected;
  logic req_drop_now;

  assign rsp_head       = rsp_valid && !fill_second_q && !rsp_drop_q;
  assign rsp_ack        = rsp_head && rsp_class && (rsp_opcode == OP_INVACK) && rsp_in_range
                          && awaiting_ack[rsp_index];
  assign rsp_fill       = rsp_head && rsp_class && rsp_in_range
                          && (((rsp_opcode == OP_MEMDATA) && awaiting_memory[rsp_index])
                           || ((rsp_opcode == OP_FWDDATA) && awaiting_forward[rsp_index]));
  assign rsp_unexpected = rsp_head && !rsp_ack && !rsp_fill;

  assign req_head       = req_valid && !putm_first_q && !putm_second_q && !req_drop_q;
  assign req_known      = (req_class == CLASS_REQ)
                          && ((req_opcode == OP_GETS) || (req_opcode == OP_GETM) || (req_opcode == OP_PUTM));
  assign req_unexpected = req_head && !req_known;
  assign req_drop_now   = req_unexpected && !rsp_unexpected;

  assign ack_valid = rsp_ack;
  assign ack_index = rsp_index;

  // Reservations for what an arbitrated operation may need
  logic [2:0]  rsp_fifo_count_q;
  logic        read_ok;
  logic        writeback_ok;
  logic        answer_ok;
  logic        s3_may_read;
  logic        s3_is_request;

  assign s3_may_read   = s3_valid_q && ((s3_kind_q == K_GETS) || (s3_kind_q == K_GETM) || (s3_kind_q == K_REPLAY));
  assign s3_is_request = s3_valid_q && ((s3_kind_q == K_GETS) || (s3_kind_q == K_GETM) || (s3_kind_q == K_PUTM));

  // The spine counts a read from the cycle its command is on the port, so
  // only the command being decided in the compare stage is not yet seen.
  assign read_ok      = (rsp_free > 3'(s3_may_read));
  assign writeback_ok = (wb_free > 2'(s3_valid_q && (s3_kind_q == K_WRITEBACK)));
  assign answer_ok    = ((rsp_fifo_count_q + 3'(s3_is_request)) < 3'(RSP_FIFO_DEPTH));

  // Entry operations; the one in the compare stage waits for its result
  logic [MFQ_DEPTH-1:0] s3_entry_busy_q;
  logic [MFQ_DEPTH-1:0] entry_eligible;
  logic                 entry_candidate;
  logic [INDEX_W-1:0]   entry_pick;

  // Entries take turns in rotation after the last one granted, so an entry
  // waits for at most MFQ_DEPTH - 1 others.
  logic [INDEX_W-1:0]   entry_last_q;

  always_comb begin
    logic [INDEX_W-1:0] above;
    logic [INDEX_W-1:0] lowest;
    logic               above_found;
    for (int e = 0; e < MFQ_DEPTH; e++) begin
      entry_eligible[e] = ((replay_pending[e] && read_ok) || (writeback_pending[e] && writeback_ok))
                          && !s3_entry_busy_q[e];
    end
    entry_candidate = |entry_eligible;
    above       = '0;
    lowest      = '0;
    above_found = 1'b0;
    for (int e = MFQ_DEPTH - 1; e >= 0; e--) begin
      if (entry_eligible[e]) begin
        lowest = INDEX_W'(e);
        if (INDEX_W'(e) > entry_last_q) begin
          above       = INDEX_W'(e);
          above_found = 1'b1;
        end
      end
    end
    entry_pick = above_found ? above : lowest;
  end

  // Fills, then replays and writebacks, then new requests
  logic               can_lookup;
  logic               grant_fill;
  logic               grant_entry;
  logic               grant_request;
  logic               lookup_now;
  logic [INDEX_W-1:0] op_index;
  logic [37:0]        op_line;
  logic [6:0]         lookup_set;

  assign can_lookup    = init_done_q && !s2_valid_q;
  assign grant_fill    = can_lookup && rsp_fill;
  assign grant_entry   = can_lookup && !rsp_fill && entry_candidate;
  assign grant_request = can_lookup && !rsp_fill && !entry_candidate && req_head && req_known && answer_ok
                         && ((req_opcode == OP_PUTM) || read_ok);
  assign lookup_now    = grant_fill || grant_entry || grant_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_last_q <= '0;
    end else if (grant_entry) begin
      entry_last_q <= entry_pick;
    end
  end
  assign op_index      = rsp_fill ? rsp_index : entry_pick;
  assign op_line       = grant_request ? req_flit[43:6] : target_line[op_index];
  assign lookup_set    = op_line[13:7];

  // Port handshakes
  // The flits of a message arrive in consecutive cycles, so the data flits
  // of a granted PutM or fill are taken in the cycles after its grant.
  assign req_ready = grant_request || req_drop_now || (req_drop_q && req_valid) || putm_first_q || putm_second_q;
  assign rsp_ready = rsp_ack || rsp_unexpected || (rsp_drop_q && rsp_valid) || grant_fill || fill_second_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_drop_q    <= 1'b0;
      putm_first_q  <= 1'b0;
      putm_second_q <= 1'b0;
      rsp_drop_q    <= 1'b0;
      fill_second_q <= 1'b0;
      proto_err     <= 1'b0;
    end else begin
      putm_first_q  <= grant_request && (req_opcode == OP_PUTM);
      putm_second_q <= putm_first_q;
      fill_second_q <= grant_fill;
      if (req_drop_now) begin
        req_drop_q <= !req_last;
      end else if (req_drop_q && req_valid && req_last) begin
        req_drop_q <= 1'b0;
      end
      if (rsp_unexpected) begin
        rsp_drop_q <= !rsp_last;
      end else if (rsp_drop_q && rsp_valid && rsp_last) begin
        rsp_drop_q <= 1'b0;
      end
      proto_err <= rsp_unexpected || req_drop_now;
    end
  end

  // Operation into the array stage
  logic [2:0]         s2_kind_q;
  logic [INDEX_W-1:0] s2_entry_q;
  logic [8:0]         s2_requester_q;
  logic [7:0]         s2_request_tag_q;
  logic               s2_getm_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= lookup_now;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_now) begin
      s2_entry_q <= op_index;
      s2_line_q  <= op_line;
      if (grant_request) begin
        s2_kind_q        <= (req_opcode == OP_PUTM) ? K_PUTM : ((req_opcode == OP_GETM) ? K_GETM : K_GETS);
        s2_requester_q   <= req_flit[HDR_SRC_LSB +: 9];
        s2_request_tag_q <= req_flit[HDR_TAG_LSB +: 8];
        s2_getm_q        <= (req_opcode == OP_GETM);
      end else begin
        s2_kind_q        <= grant_fill ? K_FILL : (replay_pending[op_index] ? K_REPLAY : K_WRITEBACK);
        s2_requester_q   <= entry_requester[op_index];
        s2_request_tag_q <= entry_request_tag[op_index];
        s2_getm_q        <= entry_getm[op_index];
      end
    end
  end

  // ==========================================================================
  // Tag, directory and pseudo-LRU macros
  // ==========================================================================

  // Update of the last lookup, written in the first cycle without a lookup
  logic         upd_valid_q;
  logic         upd_pending_q;
  logic [6:0]   upd_set_q;
  logic         upd_tag_we_q;
  logic [2:0]   upd_tag_macro_q;
  logic [63:0]  upd_tag_word_q;
  logic         upd_dir_we_q;
  logic [1:0]   upd_dir_macro_q;
  logic [63:0]  upd_dir_word_q;
  logic         upd_plru_we_q;
  logic [14:0]  upd_plru_q;
  logic         upd_write;

  assign upd_write = upd_pending_q && !lookup_now;

  logic [7:0][63:0] tag_rdata;
  logic [3:0][63:0] dir_rdata;
  logic [63:0]      plru_rdata;
  logic [6:0]       macro_addr;

  assign macro_addr = !init_done_q ? init_set_q : (lookup_now ? lookup_set : upd_set_q);

  genvar k;
  generate
    for (k = 0; k < 8; k++) begin : g_tag
      logic tag_write;
      assign tag_write = !init_done_q || (upd_write && upd_tag_we_q && (upd_tag_macro_q == 3'(k)));
      llc_sram_128x64 u_sram (
        .clk   (clk),
        .ce    (lookup_now || tag_write),
        .we    (tag_write),
        .addr  (macro_addr),
        .wdata (init_done_q ? upd_tag_word_q : 64'd0),
        .rdata (tag_rdata[k])
      );
    end
    for (k = 0; k < 4; k++) begin : g_dir
      logic dir_write;
      assign dir_write = !init_done_q || (upd_write && upd_dir_we_q && (upd_dir_macro_q == 2'(k)));
      llc_sram_128x64 u_sram (
        .clk   (clk),
        .ce    (lookup_now || dir_write),
        .we    (dir_write),
        .addr  (macro_addr),
        .wdata (init_done_q ? upd_dir_word_q : 64'd0),
        .rdata (dir_rdata[k])
      );
    end
  endgenerate

  logic        plru_write;
  logic [63:0] plru_mask;

  assign plru_write = !init_done_q || (upd_write && upd_plru_we_q);
  assign plru_mask  = !init_done_q ? {64{1'b1}}
                                   : (upd_set_q[0] ? {17'd0, 15'h7fff, 32'd0} : {49'd0, 15'h7fff});

  llc_sram_64x64_2p u_plru_ram (
    .clk          (clk),
    .read_enable  (lookup_now),
    .read_addr    (lookup_set[6:1]),
    .read_data    (plru_rdata),
    .write_enable (plru_write),
    .write_addr   (macro_addr[6:1]),
    .write_data   (init_done_q ? {17'd0, upd_plru_q, 17'd0, upd_plru_q} : 64'd0),
    .write_mask   (plru_mask)
  );

  // ==========================================================================
  // Array stage
  // ==========================================================================

  // A lookup two or three cycles after another one of its set reads the
  // array before that update is written, so the update register stands in
  // for the macro word it changes. Only one update can be unwritten at a
  // time because lookups are two cycles apart.
  logic [6:0]        s2_set;
  logic [7:0][63:0]  tag_word;
  logic [3:0][63:0]  dir_word;
  logic [14:0]       plru_read;
  logic              upd_same_set;

  assign s2_set       = s2_line_q[13:7];
  assign upd_same_set = upd_valid_q && (upd_set_q == s2_set);

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (upd_same_set && upd_tag_we_q && (upd_tag_macro_q == 3'(m))) begin
        tag_word[m] = upd_tag_word_q;
      end else begin
        tag_word[m] = tag_rdata[m];
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (upd_same_set && upd_dir_we_q && (upd_dir_macro_q == 2'(m))) begin
        dir_word[m] = upd_dir_word_q;
      end else begin
        dir_word[m] = dir_rdata[m];
      end
    end
    if (upd_same_set && upd_plru_we_q) begin
      plru_read = upd_plru_q;
    end else if (s2_set[0]) begin
      plru_read = plru_rdata[46:32];
    end else begin
      plru_read = plru_rdata[14:0];
    end
  end

  // Correction of all ways
  logic [15:0][25:0] s2_tag_data;
  logic [15:0][4:0]  s2_position;
  logic [15:0]       s2_single;
  logic [15:0]       s2_data_error;
  logic [15:0]       s2_double;
  logic [5:0]        s2_tag_parity;

  genvar w;
  generate
    for (w = 0; w < 16; w++) begin : g_decode
      llc_tag_ecc_decoder u_decoder (
        .word         (tag_word[w / 2][32 * (w % 2) +: 32]),
        .data         (s2_tag_data[w]),
        .single_error (s2_single[w]),
        .data_error   (s2_data_error[w]),
        .position     (s2_position[w]),
        .double_error (s2_double[w])
      );
    end
  endgenerate

  llc_tag_ecc_encoder u_tag_parity (
    .data  ({2'b00, s2_line_q[37:14]}),
    .check (s2_tag_parity)
  );

  // Registers into the compare stage
  logic [15:0][25:0] s3_tag_data_q;
  logic [15:0][5:0]  s3_tag_check_q;
  logic [15:0][4:0]  s3_position_q;
  logic [15:0]       s3_single_q;
  logic [15:0]       s3_data_error_q;
  logic [15:0]       s3_double_q;
  logic [15:0][15:0] s3_dir_q;
  logic [14:0]       s3_plru_q;
  logic [15:0]       s3_held_q;
  logic              s3_busy_q;
  logic [5:0]        s3_tag_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q      <= 1'b0;
      s3_entry_busy_q <= '0;
    end else begin
      s3_valid_q      <= s2_valid_q;
      s3_entry_busy_q <= '0;
      if (s2_valid_q && (s2_kind_q >= K_REPLAY)) begin
        s3_entry_busy_q[s2_entry_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      s3_kind_q        <= s2_kind_q;
      s3_entry_q       <= s2_entry_q;
      s3_line_q        <= s2_line_q;
      s3_requester_q   <= s2_requester_q;
      s3_request_tag_q <= s2_request_tag_q;
      s3_getm_q        <= s2_getm_q;
      for (int i = 0; i < 16; i++) begin
        s3_tag_data_q[i]  <= s2_tag_data[i];
        s3_tag_check_q[i] <= tag_word[i / 2][32 * (i % 2) + 26 +: 6];
        s3_dir_q[i]       <= dir_word[i / 4][16 * (i % 4) +: 16];
      end
      s3_position_q   <= s2_position;
      s3_single_q     <= s2_single;
      s3_data_error_q <= s2_data_error;
      s3_double_q     <= s2_double;
      s3_plru_q       <= plru_read;
      s3_held_q       <= held_ways;
      s3_busy_q       <= lookup_busy;
      s3_tag_parity_q <= s2_tag_parity;
    end
  end

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  logic [23:0] s3_tag;
  logic [6:0]  s3_set;
  logic        s3_request;
  logic        s3_entry_op;

  assign s3_tag      = s3_line_q[37:14];
  assign s3_set      = s3_line_q[13:7];
  assign s3_request  = (s3_kind_q == K_GETS) || (s3_kind_q == K_GETM) || (s3_kind_q == K_PUTM);
  assign s3_entry_op = !s3_request;

  // Tag compare on corrected ways; a double error reads as invalid
  logic [15:0] match;
  logic [15:0] select;
  logic        hit;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      match[i] = (s3_tag_data_q[i][23:0] == s3_tag) && (s3_tag_data_q[i][25:24] != ST_INVALID)
                 && !s3_double_q[i];
      select[i] = s3_entry_op ? (entry_way[s3_entry_q] == 4'(i)) : match[i];
    end
  end

  assign hit = |match;

  // Selected way
  logic [3:0]  select_way;
  logic [1:0]  select_state;
  logic [15:0] select_dir;

  always_comb begin
    select_way   = '0;
    select_state = '0;
    select_dir   = '0;
    for (int i = 0; i < 16; i++) begin
      if (select[i]) begin
        select_way   = select_way | 4'(i);
        select_state = select_state | s3_tag_data_q[i][25:24];
        select_dir   = select_dir | s3_dir_q[i];
      end
    end
  end

  // Victim
  logic [3:0]  victim_way;
  logic        victim_valid;
  logic [14:0] touched_plru;

  llc_plru u_plru (
    .state         (s3_plru_q),
    .allowed       (way_mask & ~s3_held_q),
    .victim        (victim_way),
    .victim_valid  (victim_valid),
    .touch_select  (select),
    .touched_state (touched_plru)
  );

  assign alloc_victim_tag   = s3_tag_data_q[victim_way][23:0];
  assign alloc_victim_state = s3_double_q[victim_way] ? ST_INVALID : s3_tag_data_q[victim_way][25:24];

  // Decisions
  logic dir_empty;
  logic requester_owns;
  logic owned;
  logic is_getx;
  logic is_putm;
  logic putm_owner;
  logic need_entry;
  logic entry_ok;
  logic grant_gets;
  logic grant_getm;
  logic putm_write;
  logic fill;
  logic writeback_read;
  logic answer_retry;
  logic answer_wback;
  logic fill_recall;
  logic fill_forward;

  assign owned      = (select_state == ST_OWNED);
  assign is_getx    = s3_valid_q && ((s3_kind_q == K_GETS) || (s3_kind_q == K_GETM));
  assign is_putm    = s3_valid_q && (s3_kind_q == K_PUTM);
  assign putm_owner = hit && owned && requester_owns;

  assign need_entry = is_getx && !s3_busy_q && !(hit && !owned && (!s3_getm_q || dir_empty));
  assign entry_ok   = free_valid && (hit || victim_valid);

  assign grant_gets = (is_getx && !s3_busy_q && hit && !owned && !s3_getm_q)
                      || (s3_valid_q && (s3_kind_q == K_REPLAY) && !s3_getm_q);
  assign grant_getm = (is_getx && !s3_busy_q && hit && !owned && s3_getm_q && dir_empty)
                      || (s3_valid_q && (s3_kind_q == K_REPLAY) && s3_getm_q);
  assign putm_write = is_putm && putm_owner && !s3_busy_q;
  assign fill       = s3_valid_q && (s3_kind_q == K_FILL);
  assign writeback_read = s3_valid_q && (s3_kind_q == K_WRITEBACK);

  assign answer_retry = (is_getx && s3_busy_q) || (need_entry && !entry_ok) || (is_putm && putm_owner && s3_busy_q);
  assign answer_wback = is_putm && !(putm_owner && s3_busy_q);

  assign fill_recall  = fill && in_recall[s3_entry_q];
  assign fill_forward = fill && (entry_kind[s3_entry_q] == KIND_FWD);

  // Queue entry
  assign alloc_valid = need_entry && entry_ok;
  assign alloc_kind  = !hit ? KIND_MISS : (owned ? KIND_FWD : KIND_INV);
  assign alloc_dir   = hit ? select_dir : s3_dir_q[victim_way];
  assign alloc_way   = hit ? select_way : victim_way;

  assign done_valid     = s3_valid_q && s3_entry_op;
  assign done_operation = (s3_kind_q == K_REPLAY) ? DONE_REPLAY
                                                  : ((s3_kind_q == K_WRITEBACK) ? DONE_WRITEBACK : DONE_FILL);

  // New state and directory of the selected way
  logic [1:0]  new_state;
  logic [15:0] new_dir;
  logic        tag_we;
  logic        dir_we;
  logic        plru_we;

  always_comb begin
    new_state = ST_DIRTY;
    if (grant_getm) begin
      new_state = ST_OWNED;
    end else if (fill && !fill_recall && !fill_forward) begin
      new_state = ST_CLEAN;
    end
  end

  llc_directory u_directory (
    .current         (select_dir),
    .requester       (s3_requester_q),
    .add_requester   (grant_gets),
    .set_owner       (grant_getm),
    .set_owner_group (fill_forward && !s3_getm_q),
    .clear           (putm_write || (fill && !(fill_forward && !s3_getm_q))),
    .next            (new_dir),
    .empty           (dir_empty),
    .requester_owns  (requester_owns)
  );

  assign tag_we  = grant_getm || putm_write || fill;
  assign dir_we  = grant_gets || grant_getm || putm_write || fill;
  assign plru_we = grant_gets || grant_getm;

  // Tag word: check bits of the tag come from the array stage, those of
  // the state are added here. The other way of the macro word is written
  // back as read, so a corrected error there stays in the array.
  logic [5:0]  state_check;
  logic [31:0] new_way_word;
  logic [31:0] partner_word;
  logic        tag_inject;

  llc_tag_ecc_encoder u_state_check (
    .data  ({new_state, 24'd0}),
    .check (state_check)
  );

  assign tag_inject   = tag_we && (tag_inject_mask != 32'd0);
  assign new_way_word = {s3_tag_parity_q ^ state_check, new_state, s3_tag} ^ (tag_inject ? tag_inject_mask : 32'd0);

  always_comb begin
    logic [25:0] raw_data;
    partner_word = '0;
    for (int i = 0; i < 16; i++) begin
      raw_data = s3_tag_data_q[i];
      for (int b = 0; b < 26; b++) begin
        if (s3_data_error_q[i] && (s3_position_q[i] == 5'(b))) begin
          raw_data[b] = !raw_data[b];
        end
      end
      if (select[i ^ 1]) begin
        partner_word = partner_word | {s3_tag_check_q[i], raw_data};
      end
    end
  end

  // Directory word: the three other ways of the macro as read
  logic [63:0] new_dir_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (select_way[1:0] == 2'(lane)) begin
        new_dir_word[16 * lane +: 16] = new_dir;
      end else begin
        new_dir_word[16 * lane +: 16] = s3_dir_q[{select_way[3:2], 2'(lane)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid_q   <= 1'b0;
      upd_pending_q <= 1'b0;
    end else if (s3_valid_q) begin
      upd_valid_q   <= 1'b1;
      upd_pending_q <= tag_we || dir_we || plru_we;
    end else if (upd_write) begin
      upd_pending_q <= 1'b0;
    end
  end

  // The data registers load on every operation to keep the write enables
  // off the late decisions. An operation without writes leaves nothing
  // unwritten, so its cleared write flags also stop the bypass.
  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      upd_set_q       <= s3_set;
      upd_tag_we_q    <= tag_we;
      upd_tag_macro_q <= select_way[3:1];
      upd_tag_word_q  <= select_way[0] ? {new_way_word, partner_word} : {partner_word, new_way_word};
      upd_dir_we_q    <= dir_we;
      upd_dir_macro_q <= select_way[3:2];
      upd_dir_word_q  <= new_dir_word;
      upd_plru_we_q   <= plru_we;
      upd_plru_q      <= touched_plru;
    end
  end

  // ==========================================================================
  // Bank command
  // ==========================================================================

  logic       command;
  logic       command_write;
  logic [8:0] memory_node;

  assign command       = grant_gets || grant_getm || putm_write || fill || writeback_read;
  assign command_write = putm_write || fill;
  assign memory_node   = mc_node[9 * int'(s3_line_q[16:14]) +: 9];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_cmd_valid   <= 4'd0;
      data_inject_used <= 1'b0;
      tag_inject_used  <= 1'b0;
    end else begin
      bank_cmd_valid   <= command ? (4'd1 << s3_set[1:0]) : 4'd0;
      data_inject_used <= command_write && (data_inject != 2'd0);
      tag_inject_used  <= s3_valid_q && tag_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      bank_cmd_write  <= command_write;
      bank_cmd_row    <= {s3_set[6:2], select_way[3:1]};
      bank_cmd_half   <= select_way[0];
      bank_cmd_inject <= command_write ? data_inject : 2'd0;
      bank_cmd_to_wb  <= writeback_read;
      bank_cmd_addr   <= {s3_line_q, 6'd0};
      if (writeback_read) begin
        bank_cmd_header <= {1'b0, 8'(s3_entry_q), OP_MEMWR, CLASS_REQ, node_id, memory_node};
      end else begin
        bank_cmd_header <= {1'b0, s3_request_tag_q, grant_getm ? OP_DATAM : OP_DATAS, CLASS_RSP, node_id,
                            s3_requester_q};
      end
    end
  end

  // Line data
  // Both data flits wait here from the port until the compare stage writes
  // them, first at the command and second in the cycle after it. Lookups
  // are two cycles apart, so the next message's flits never overwrite them
  // before they are read.
  logic [255:0] first_data_q;
  logic [255:0] second_data_q;
  logic         second_write_q;

  always_ff @(posedge clk) begin
    if (grant_fill) begin
      first_data_q <= rsp_flit[255:0];
    end else if (putm_first_q) begin
      first_data_q <= req_flit[255:0];
    end
    if (fill_second_q) begin
      second_data_q <= rsp_flit[255:0];
    end else if (putm_second_q) begin
      second_data_q <= req_flit[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_write_q <= 1'b0;
    end else begin
      second_write_q <= s3_valid_q && ((s3_kind_q == K_FILL) || (s3_kind_q == K_PUTM));
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid_q && ((s3_kind_q == K_FILL) || (s3_kind_q == K_PUTM))) begin
      bank_wdata <= first_data_q;
    end else if (second_write_q) begin
      bank_wdata <= second_data_q;
    end
  end

  // ==========================================================================
  // WbAck and Retry
  // ==========================================================================

  logic [RSP_FIFO_DEPTH-1:0][17:0] rsp_fifo_q;
  logic [1:0]                      rsp_fifo_read_q;
  logic [1:0]                      rsp_fifo_write_q;
  logic                            rsp_fifo_push;
  logic                            rsp_fifo_pop;
  logic [17:0]                     rsp_fifo_head;

  assign rsp_fifo_push = answer_retry || answer_wback;
  assign rsp_fifo_pop  = msg_rsp_valid && msg_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_fifo_read_q  <= 2'd0;
      rsp_fifo_write_q <= 2'd0;
      rsp_fifo_count_q <= 3'd0;
    end else begin
      if (rsp_fifo_push) begin
        rsp_fifo_write_q <= rsp_fifo_write_q + 2'd1;
      end
      if (rsp_fifo_pop) begin
        rsp_fifo_read_q <= rsp_fifo_read_q + 2'd1;
      end
      rsp_fifo_count_q <= rsp_fifo_count_q + 3'(rsp_fifo_push) - 3'(rsp_fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_fifo_push) begin
      rsp_fifo_q[rsp_fifo_write_q] <= {s3_requester_q, answer_retry, s3_request_tag_q};
    end
  end

  assign rsp_fifo_head = rsp_fifo_q[rsp_fifo_read_q];
  assign msg_rsp_valid = (rsp_fifo_count_q != 3'd0);
  assign msg_rsp_flit  = {1'b1, rsp_fifo_head[7:0], rsp_fifo_head[8] ? OP_RETRY : OP_WBACK, CLASS_RSP, node_id,
                          rsp_fifo_head[17:9], 256'd0};

  // ==========================================================================
  // Tag error report
  // ==========================================================================

  logic [4:0] single_count;
  logic [4:0] double_count;
  logic [3:0] single_way;
  logic [3:0] double_way;

  always_comb begin
    single_count = '0;
    double_count = '0;
    single_way   = '0;
    double_way   = '0;
    for (int i = 15; i >= 0; i--) begin
      single_count = single_count + 5'(s3_single_q[i]);
      double_count = double_count + 5'(s3_double_q[i]);
      if (s3_single_q[i]) begin
        single_way = 4'(i);
      end
      if (s3_double_q[i]) begin
        double_way = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_err_valid <= 1'b0;
    end else begin
      tag_err_valid <= s3_valid_q && ((single_count != 5'd0) || (double_count != 5'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      tag_err_uncorrectable <= (double_count != 5'd0);
      tag_err_set           <= s3_set;
      tag_err_way           <= (double_count != 5'd0) ? double_way : single_way;
      tag_err_count         <= (double_count != 5'd0) ? double_count : single_count;
      tag_err_corr_count    <= single_count;
    end
  end

endmodule
