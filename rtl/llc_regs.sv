// ============================================================================
// llc_regs.sv
// Configuration, status and error registers
// ============================================================================

module llc_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        axi_clk,
  input  logic        axi_reset_request,
  input  logic        axi_phase,
  input  logic        init_done,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [15:0] way_mask,
  output logic [71:0] mc_node,
  output logic [31:0] tag_inject_mask,
  input  logic        tag_inject_used,
  output logic [1:0]  data_inject,
  input  logic        data_inject_used,

  input  logic        tag_err_valid,
  input  logic        tag_err_uncorrectable,
  input  logic [6:0]  tag_err_set,
  input  logic [3:0]  tag_err_way,
  input  logic [4:0]  tag_err_count,
  input  logic [4:0]  tag_err_corr_count,

  input  logic        data_err_valid,
  input  logic [1:0]  data_err_corrected,
  input  logic [1:0]  data_err_uncorrectable,
  input  logic [1:0]  data_err_bank,
  input  logic [7:0]  data_err_row,
  input  logic        data_err_half,
  input  logic        data_err_beat,

  input  logic        proto_err
);

  // Register map, word offsets
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_WAY_MASK      = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_ERR_CLEAR     = 10'h003;
  localparam logic [9:0] WORD_TAG_ERR_CNT   = 10'h004;
  localparam logic [9:0] WORD_TAG_ERR_LOG   = 10'h005;
  localparam logic [9:0] WORD_DATA_ERR_CNT  = 10'h006;
  localparam logic [9:0] WORD_DATA_ERR_LOG  = 10'h007;
  localparam logic [9:0] WORD_TAG_INJECT    = 10'h008;
  localparam logic [9:0] WORD_DATA_INJECT   = 10'h009;
  localparam logic [9:0] WORD_PROTO_ERR_CNT = 10'h00A;
  localparam logic [9:0] WORD_MC_NODE0      = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h4C4C_4331;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [15:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic        accept;

  logic        write_request;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  logic [31:0] byte_mask;
  logic [15:0] way_mask_merged;
  logic        write_fire;

  logic [15:0] way_mask_q;
  logic [8:0]  mc_node_q [8];
  logic [31:0] tag_inject_q;
  logic [1:0]  data_inject_q;
  logic [15:0] tag_corrected_q;
  logic [15:0] tag_uncorrectable_q;
  logic [12:0] tag_log_q;
  logic [15:0] data_corrected_q;
  logic [15:0] data_uncorrectable_q;
  logic [14:0] data_log_q;
  logic [15:0] proto_count_q;

  logic        clear_tag;
  logic        clear_data;
  logic [4:0]  tag_corrected_add;
  logic [4:0]  tag_uncorrectable_add;
  logic [1:0]  data_corrected_add;
  logic [1:0]  data_uncorrectable_add;
  logic        data_log_word;
  logic        data_log_uncorrectable;

  // Transfers only while the core runs
  assign accept = ~rst & init_done;

  // AXI4-Lite slave
  llc_regs_axi u_axi (
    .axi_clk           (axi_clk),
    .axi_reset_request (axi_reset_request),
    .accept            (accept),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .write_request     (write_request),
    .write_word        (write_word),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_response    (write_response),
    .read_word         (read_word),
    .read_data         (read_data),
    .read_response     (read_response)
  );

  // Write decode
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign way_mask_merged = (way_mask_q & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);

  always_comb begin
    write_response = RESP_OKAY;
    case (write_word)
      WORD_ID,
      WORD_STATUS,
      WORD_TAG_ERR_CNT,
      WORD_TAG_ERR_LOG,
      WORD_DATA_ERR_CNT,
      WORD_DATA_ERR_LOG,
      WORD_PROTO_ERR_CNT: write_response = RESP_SLVERR;
      WORD_WAY_MASK: begin
        if (way_mask_merged == 16'h0000) begin
          write_response = RESP_SLVERR;
        end
      end
      WORD_ERR_CLEAR,
      WORD_TAG_INJECT,
      WORD_DATA_INJECT: write_response = RESP_OKAY;
      default: begin
        if (write_word[9:3] != WORD_MC_NODE0[9:3]) begin
          write_response = RESP_DECERR;
        end
      end
    endcase
  end

  // The slave holds a write for one divided period; take it once, in the
  // cycle that ends with the divided edge.
  assign write_fire = write_request & axi_phase & ~rst;

  assign clear_tag  = write_fire & (write_word == WORD_ERR_CLEAR) & write_strobe[0] & write_data[0];
  assign clear_data = write_fire & (write_word == WORD_ERR_CLEAR) & write_strobe[0] & write_data[1];

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      way_mask_q    <= 16'hFFFF;
      tag_inject_q  <= '0;
      data_inject_q <= '0;
    end else begin
      if (write_fire && (write_word == WORD_WAY_MASK)) begin
        way_mask_q <= way_mask_merged;
      end
      if (write_fire && (write_word == WORD_TAG_INJECT)) begin
        tag_inject_q <= (tag_inject_q & ~byte_mask) | (write_data & byte_mask);
      end else if (tag_inject_used) begin
        tag_inject_q <= '0;
      end
      if (write_fire && (write_word == WORD_DATA_INJECT) && write_strobe[0]) begin
        data_inject_q <= write_data[1:0];
      end else if (data_inject_used) begin
        data_inject_q <= '0;
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_mc_node
    always_ff @(posedge clk) begin
      if (rst) begin
        mc_node_q[n] <= 9'h100 + 9'(n);
      end else if (write_fire && (write_word == WORD_MC_NODE0 + 10'(n))) begin
        if (write_strobe[0]) begin
          mc_node_q[n][7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          mc_node_q[n][8] <= write_data[8];
        end
      end
    end
    assign mc_node[9*n +: 9] = mc_node_q[n];
  end

  // Tag error counts and log
  always_comb begin
    if (tag_err_uncorrectable) begin
      tag_corrected_add     = tag_err_corr_count;
      tag_uncorrectable_add = tag_err_count;
    end else begin
      tag_corrected_add     = tag_err_count;
      tag_uncorrectable_add = '0;
    end
    if (!tag_err_valid) begin
      tag_corrected_add     = '0;
      tag_uncorrectable_add = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_tag) begin
      tag_corrected_q     <= '0;
      tag_uncorrectable_q <= '0;
      tag_log_q           <= '0;
    end else begin
      tag_corrected_q     <= saturate_add(tag_corrected_q, 16'(tag_corrected_add));
      tag_uncorrectable_q <= saturate_add(tag_uncorrectable_q, 16'(tag_uncorrectable_add));
      if (tag_err_valid) begin
        tag_log_q <= {1'b1, tag_err_uncorrectable, tag_err_way, tag_err_set};
      end
    end
  end

  // Data error counts and log
  // An uncorrectable word is logged ahead of a corrected one in the same
  // beat, and word 0 ahead of word 1.
  assign data_corrected_add     = {1'b0, data_err_corrected[0]} + {1'b0, data_err_corrected[1]};
  assign data_uncorrectable_add = {1'b0, data_err_uncorrectable[0]} + {1'b0, data_err_uncorrectable[1]};
  assign data_log_uncorrectable = |data_err_uncorrectable;
  assign data_log_word          = data_log_uncorrectable ? ~data_err_uncorrectable[0] : ~data_err_corrected[0];

  always_ff @(posedge clk) begin
    if (rst || clear_data) begin
      data_corrected_q     <= '0;
      data_uncorrectable_q <= '0;
      data_log_q           <= '0;
    end else if (data_err_valid) begin
      data_corrected_q     <= saturate_add(data_corrected_q, 16'(data_corrected_add));
      data_uncorrectable_q <= saturate_add(data_uncorrectable_q, 16'(data_uncorrectable_add));
      data_log_q           <= {1'b1, data_log_uncorrectable, data_log_word, data_err_beat, data_err_half,
                               data_err_row, data_err_bank};
    end
  end

  // Unexpected messages
  always_ff @(posedge clk) begin
    if (rst) begin
      proto_count_q <= '0;
    end else if (proto_err && (proto_count_q != 16'hFFFF)) begin
      proto_count_q <= proto_count_q + 16'd1;
    end
  end

  // Read decode
  always_comb begin
    read_data     = '0;
    read_response = RESP_OKAY;
    case (read_word)
      WORD_ID:            read_data = ID_VALUE;
      WORD_WAY_MASK:      read_data = {16'h0000, way_mask_q};
      WORD_STATUS:        read_data = {31'h0000_0000, init_done};
      WORD_ERR_CLEAR:     read_data = '0;
      WORD_TAG_ERR_CNT:   read_data = {tag_uncorrectable_q, tag_corrected_q};
      WORD_TAG_ERR_LOG:   read_data = {tag_log_q[12], 19'h00000, tag_log_q[11:0]};
      WORD_DATA_ERR_CNT:  read_data = {data_uncorrectable_q, data_corrected_q};
      WORD_DATA_ERR_LOG:  read_data = {data_log_q[14], 17'h00000, data_log_q[13:0]};
      WORD_TAG_INJECT:    read_data = tag_inject_q;
      WORD_DATA_INJECT:   read_data = {30'h0000_0000, data_inject_q};
      WORD_PROTO_ERR_CNT: read_data = {16'h0000, proto_count_q};
      default: begin
        if (read_word[9:3] == WORD_MC_NODE0[9:3]) begin
          read_data = {23'h00_0000, mc_node_q[read_word[2:0]]};
        end else begin
          read_response = RESP_DECERR;
        end
      end
    endcase
  end

  // Outputs
  assign way_mask        = way_mask_q;
  assign tag_inject_mask = tag_inject_q;
  assign data_inject     = data_inject_q;

endmodule
