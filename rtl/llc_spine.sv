// ============================================================================
// llc_spine.sv
// Bank command broadcast, read return, response buffers
// ============================================================================

module llc_spine
  import llc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [BANKS-1:0]        bank_cmd_valid,
  input  logic                    bank_cmd_write,
  input  logic [BANK_ROW_W-1:0]   bank_cmd_row,
  input  logic                    bank_cmd_half,
  input  logic [1:0]              bank_cmd_inject,
  input  logic [PAYLOAD_W-1:0]    bank_wdata,
  input  logic                    bank_cmd_to_wb,
  // The last bit of the header is set here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             bank_cmd_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]       bank_cmd_addr,
  output logic [2:0]              rsp_free,
  output logic [1:0]              wb_free,
  output logic                    wb_done,
  output logic [7:0]              wb_done_tag,

  output logic [BANKS-1:0]        cmd_valid,
  output logic                    cmd_write,
  output logic [BANK_ROW_W-1:0]   cmd_row,
  output logic                    cmd_half,
  output logic [1:0]              cmd_inject,
  output logic [PAYLOAD_W-1:0]    cmd_wdata,
  input  logic [BANKS-1:0]        rdata_valid,
  input  logic [BANKS-1:0][PAYLOAD_W-1:0] rdata,
  input  logic [BANKS-1:0][1:0]   rdata_corrected,
  input  logic [BANKS-1:0][1:0]   rdata_uncorrectable,

  output logic                    line_valid,
  output logic [FLIT_W-1:0]       line_flit,
  input  logic                    line_ready,
  output logic                    writeback_valid,
  output logic [FLIT_W-1:0]       writeback_flit,
  input  logic                    writeback_ready,

  output logic                    data_err_valid,
  output logic [1:0]              data_err_corrected,
  output logic [1:0]              data_err_uncorrectable,
  output logic [1:0]              data_err_bank,
  output logic [BANK_ROW_W-1:0]   data_err_row,
  output logic                    data_err_half,
  output logic                    data_err_beat
);

  localparam int RSP_LINES  = 5;
  localparam int WB_LINES   = 2;
  localparam int READ_DELAY = 6;

  typedef struct packed {
    logic                  to_wb;
    logic [2:0]            line;
    logic [1:0]            bank;
    logic [BANK_ROW_W-1:0] row;
    logic                  half;
  } read_t;

  logic                  command;
  logic                  read_command;
  logic                  rsp_allocate;
  logic                  wb_allocate;
  logic [1:0]            command_bank;
  read_t                 read_in;
  logic [READ_DELAY-1:0] read_valid_q;
  read_t                 read_q [READ_DELAY];
  logic                  return_valid_next;
  read_t                 return_next;

  logic                  return_valid_q;
  logic                  return_beat_q;
  read_t                 return_q;
  logic [PAYLOAD_W-1:0]  return_data_q;
  logic [1:0]            return_corrected_q;
  logic [1:0]            return_uncorrectable_q;
  logic [PAYLOAD_W-1:0]  return_data_next;
  logic [1:0]            return_corrected_next;
  logic [1:0]            return_uncorrectable_next;

  logic [PAYLOAD_W-1:0]  rsp_data_q    [RSP_LINES][2];
  logic [1:0]            rsp_present_q [RSP_LINES];
  logic [30:0]           rsp_header_q  [RSP_LINES];
  logic [2:0]            rsp_head_q;
  logic [2:0]            rsp_tail_q;
  logic [2:0]            rsp_used_q;
  logic                  rsp_beat_q;
  logic [2:0]            rsp_head_next;
  logic                  rsp_beat_next;
  logic [2*RSP_LINES-1:0] flit_select_q;
  logic [2*RSP_LINES-1:0] next_select;
  logic [2:0]            next_line;
  logic                  next_beat;
  logic                  next_present;
  logic [PAYLOAD_W-1:0]  next_data;
  logic [30:0]           next_header;
  logic                  arriving_beat;
  logic                  arriving_at_head;
  logic                  arriving_at_next;
  logic                  returned_at_next;
  logic                  line_load;
  logic                  line_valid_next;
  logic [FLIT_W-1:0]     line_flit_next;
  logic                  line_valid_q;
  logic [FLIT_W-1:0]     line_q;
  logic                  rsp_release;
  logic                  rsp_vacate;
  logic [30:0]           rsp_header;

  logic [PAYLOAD_W-1:0]  wb_data_q    [WB_LINES][2];
  logic [1:0]            wb_present_q [WB_LINES];
  logic [30:0]           wb_header_q  [WB_LINES];
  logic [ADDR_W-1:0]     wb_addr_q    [WB_LINES];
  logic                  wb_head_q;
  logic                  wb_tail_q;
  logic [1:0]            wb_used_q;
  logic [1:0]            wb_flit_q;
  logic                  wb_release;
  logic                  wb_vacate;
  logic [30:0]           wb_header;
  logic                  wb_done_q;
  logic [7:0]            wb_done_tag_q;

  // Command broadcast
  // The engine's command register is the centre bus register.
  assign cmd_valid  = bank_cmd_valid;
  assign cmd_write  = bank_cmd_write;
  assign cmd_row    = bank_cmd_row;
  assign cmd_half   = bank_cmd_half;
  assign cmd_inject = bank_cmd_inject;
  assign cmd_wdata  = bank_wdata;

  // Reads in flight
  assign command      = |bank_cmd_valid;
  assign read_command = command & ~bank_cmd_write;
  assign rsp_allocate = read_command & ~bank_cmd_to_wb;
  assign wb_allocate  = read_command & bank_cmd_to_wb;

  always_comb begin
    command_bank = 2'd0;
    for (int b = 1; b < BANKS; b++) begin
      if (bank_cmd_valid[b]) begin
        command_bank = 2'(b);
      end
    end
  end

  assign read_in.to_wb = bank_cmd_to_wb;
  assign read_in.line  = bank_cmd_to_wb ? {2'b00, wb_tail_q} : rsp_tail_q;
  assign read_in.bank  = command_bank;
  assign read_in.row   = bank_cmd_row;
  assign read_in.half  = bank_cmd_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[READ_DELAY-2:0], read_command};
    end
  end

  always_ff @(posedge clk) begin
    read_q[0] <= read_in;
    for (int s = 1; s < READ_DELAY; s++) begin
      read_q[s] <= read_q[s-1];
    end
  end

  // Read return
  // Beat 0 is at the bank ports five cycles after the command, beat 1 six.
  assign return_valid_next = read_valid_q[READ_DELAY-1] | read_valid_q[READ_DELAY-2];
  assign return_next       = read_valid_q[READ_DELAY-1] ? read_q[READ_DELAY-1] : read_q[READ_DELAY-2];

  always_comb begin
    return_data_next          = '0;
    return_corrected_next     = '0;
    return_uncorrectable_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      return_data_next          = return_data_next | ({PAYLOAD_W{rdata_valid[b]}} & rdata[b]);
      return_corrected_next     = return_corrected_next | ({2{rdata_valid[b]}} & rdata_corrected[b]);
      return_uncorrectable_next = return_uncorrectable_next | ({2{rdata_valid[b]}} & rdata_uncorrectable[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= return_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    return_beat_q          <= read_valid_q[READ_DELAY-1];
    return_q               <= return_next;
    return_data_q          <= return_data_next;
    return_corrected_q     <= return_corrected_next;
    return_uncorrectable_q <= return_uncorrectable_next;
  end

  // Data errors
  assign data_err_valid         = return_valid_q & (|return_corrected_q | |return_uncorrectable_q);
  assign data_err_corrected     = return_corrected_q;
  assign data_err_uncorrectable = return_uncorrectable_q;
  assign data_err_bank          = return_q.bank;
  assign data_err_row           = return_q.row;
  assign data_err_half          = return_q.half;
  assign data_err_beat          = return_beat_q;

  // Response buffer
  // Lines leave in the order of their commands, through a line register that
  // holds the flit which leaves next.
  assign rsp_release = line_ready & rsp_beat_q;

  // A line counts as free from the cycle in which its last flit is taken,
  // which is always the cycle after its first, because the output holds the
  // link for the whole message. This saves a cycle of occupancy per line.
  assign rsp_vacate = line_ready & ~rsp_beat_q;

  always_ff @(posedge clk) begin
    if (rsp_allocate) begin
      rsp_header_q[rsp_tail_q] <= bank_cmd_header[30:0];
    end
    if (return_valid_q && !return_q.to_wb) begin
      rsp_data_q[return_q.line][return_beat_q] <= return_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < RSP_LINES; l++) begin
        rsp_present_q[l] <= 2'b00;
      end
      rsp_head_q <= '0;
      rsp_tail_q <= '0;
      rsp_used_q <= '0;
      rsp_beat_q <= 1'b0;
    end else begin
      if (return_valid_q && !return_q.to_wb) begin
        rsp_present_q[return_q.line][return_beat_q] <= 1'b1;
      end
      if (rsp_release) begin
        rsp_present_q[rsp_head_q] <= 2'b00;
      end
      if (rsp_allocate) begin
        rsp_tail_q <= (rsp_tail_q == 3'(RSP_LINES - 1)) ? 3'd0 : rsp_tail_q + 3'd1;
      end
      rsp_head_q <= rsp_head_next;
      rsp_beat_q <= rsp_beat_next;
      rsp_used_q <= rsp_used_q + 3'(rsp_allocate) - 3'(rsp_vacate);
    end
  end

  assign rsp_head_next = !rsp_release ? rsp_head_q
                       : ((rsp_head_q == 3'(RSP_LINES - 1)) ? 3'd0 : rsp_head_q + 3'd1);
  assign rsp_beat_next = rsp_beat_q ^ line_ready;

  // Flit select
  // The position that leaves next is kept one-hot in registers, and the one
  // after it is the same word turned by one.
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_select_q <= (2*RSP_LINES)'(1);
    end else begin
      for (int l = 0; l < RSP_LINES; l++) begin
        for (int b = 0; b < 2; b++) begin
          flit_select_q[2 * l + b] <= (rsp_head_next == 3'(l)) && (rsp_beat_next == 1'(b));
        end
      end
    end
  end

  assign next_select = {flit_select_q[2*RSP_LINES-2:0], flit_select_q[2*RSP_LINES-1]};
  assign next_line   = !rsp_beat_q ? rsp_head_q
                     : ((rsp_head_q == 3'(RSP_LINES - 1)) ? 3'd0 : rsp_head_q + 3'd1);
  assign next_beat   = ~rsp_beat_q;

  always_comb begin
    rsp_header   = '0;
    next_header  = '0;
    next_present = 1'b0;
    next_data    = '0;
    for (int l = 0; l < RSP_LINES; l++) begin
      rsp_header  = rsp_header | ({31{flit_select_q[2 * l] | flit_select_q[2 * l + 1]}} & rsp_header_q[l]);
      next_header = next_header | ({31{next_select[2 * l] | next_select[2 * l + 1]}} & rsp_header_q[l]);
      for (int b = 0; b < 2; b++) begin
        next_present = next_present | (next_select[2 * l + b] & rsp_present_q[l][b]);
        next_data    = next_data | ({PAYLOAD_W{next_select[2 * l + b]}} & rsp_data_q[l][b]);
      end
    end
  end

  assign rsp_free = 3'(RSP_LINES) - rsp_used_q - 3'(rsp_allocate);

  // Line register
  // It loads as the flit that it holds is taken, or while it is empty. The
  // next flit is then stored, in the return register, or arriving from the
  // banks in this cycle, which keeps the read-hit latency of the bypass that
  // it replaces. Only the load enable waits for the output arbiter.
  assign arriving_beat    = read_valid_q[READ_DELAY-1];
  assign arriving_at_head = return_valid_next & ~return_next.to_wb
                            & (return_next.line == rsp_head_q) & (arriving_beat == rsp_beat_q);
  assign arriving_at_next = return_valid_next & ~return_next.to_wb
                            & (return_next.line == next_line) & (arriving_beat == next_beat);
  assign returned_at_next = return_valid_q & ~return_q.to_wb
                            & (return_q.line == next_line) & (return_beat_q == next_beat);

  assign line_load = line_ready | ~line_valid_q;

  always_comb begin
    if (line_ready) begin
      line_valid_next = next_present | returned_at_next | arriving_at_next;
      line_flit_next  = {next_beat, next_header,
                         next_present ? next_data : (returned_at_next ? return_data_q : return_data_next)};
    end else begin
      line_valid_next = arriving_at_head;
      line_flit_next  = {rsp_beat_q, rsp_header, return_data_next};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid_q <= 1'b0;
    end else if (line_load) begin
      line_valid_q <= line_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_q <= line_flit_next;
    end
  end

  assign line_valid = line_valid_q;
  assign line_flit  = line_q;

  // Writeback buffer
  // A MemWr leaves only when both beats are in: address flit, then the line.
  assign wb_release = writeback_ready & (wb_flit_q == 2'd2);
  assign wb_vacate  = writeback_ready & (wb_flit_q == 2'd1);

  always_ff @(posedge clk) begin
    if (wb_allocate) begin
      wb_header_q[wb_tail_q] <= bank_cmd_header[30:0];
      wb_addr_q[wb_tail_q]   <= bank_cmd_addr;
    end
    if (return_valid_q && return_q.to_wb) begin
      wb_data_q[return_q.line[0]][return_beat_q] <= return_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < WB_LINES; l++) begin
        wb_present_q[l] <= 2'b00;
      end
      wb_head_q <= 1'b0;
      wb_tail_q <= 1'b0;
      wb_used_q <= '0;
      wb_flit_q <= '0;
    end else begin
      if (return_valid_q && return_q.to_wb) begin
        wb_present_q[return_q.line[0]][return_beat_q] <= 1'b1;
      end
      if (wb_release) begin
        wb_present_q[wb_head_q] <= 2'b00;
        wb_head_q <= ~wb_head_q;
      end
      if (wb_allocate) begin
        wb_tail_q <= ~wb_tail_q;
      end
      if (writeback_ready) begin
        wb_flit_q <= (wb_flit_q == 2'd2) ? 2'd0 : wb_flit_q + 2'd1;
      end
      wb_used_q <= wb_used_q + 2'(wb_allocate) - 2'(wb_vacate);
    end
  end

  assign wb_free = 2'(WB_LINES) - wb_used_q - 2'(wb_allocate);

  assign wb_header       = wb_header_q[wb_head_q];
  assign writeback_valid = &wb_present_q[wb_head_q];

  always_comb begin
    case (wb_flit_q)
      2'd0:    writeback_flit = {1'b0, wb_header[30:0], {(PAYLOAD_W - ADDR_W){1'b0}}, wb_addr_q[wb_head_q]};
      2'd1:    writeback_flit = {1'b0, wb_header[30:0], wb_data_q[wb_head_q][0]};
      default: writeback_flit = {1'b1, wb_header[30:0], wb_data_q[wb_head_q][1]};
    endcase
  end

  // MemWr sent
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_done_q <= 1'b0;
    end else begin
      wb_done_q <= wb_release;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_release) begin
      wb_done_tag_q <= wb_header[30:23];
    end
  end

  assign wb_done     = wb_done_q;
  assign wb_done_tag = wb_done_tag_q;

endmodule
