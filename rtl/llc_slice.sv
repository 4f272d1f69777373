// ============================================================================
// llc_slice.sv
// Last-level cache slice top
// ============================================================================

module llc_slice
  import llc_pkg::*;
#(
  parameter int MFQ_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  output logic                  axi_phase,

  input  logic                  ring_in_valid,
  input  logic [FLIT_W-1:0]     ring_in_flit,
  output logic [1:0]            ring_in_credit,
  output logic                  ring_out_valid,
  output logic [FLIT_W-1:0]     ring_out_flit,
  input  logic [1:0]            ring_out_credit,
  input  logic [NODE_W-1:0]     ring_node_id,

  input  logic [EXP_W-1:0]      exp_e_in,
  output logic [EXP_W-1:0]      exp_e_out,
  input  logic [EXP_W-1:0]      exp_w_in,
  output logic [EXP_W-1:0]      exp_w_out,

  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN-1:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic             core_rst_sync_n;
  logic             axi_rst_sync_n;
  logic             axi_clk;
  logic             axi_reset_request;

  logic             ring_stop_rst_q;
  logic             tag_pipe_rst_q;
  logic             spine_rst_q;
  logic             regs_rst_q;
  logic [BANKS-1:0] bank_rst_n_q;

  llc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  llc_reset_sync u_axi_reset_sync (
    .clk        (clk),
    .rst_n      (axi_rst_n),
    .rst_sync_n (axi_rst_sync_n)
  );

  // Core reset, one register per unit
  always_ff @(posedge clk) begin
    ring_stop_rst_q <= ~core_rst_sync_n;
    tag_pipe_rst_q  <= ~core_rst_sync_n;
    spine_rst_q     <= ~core_rst_sync_n;
    regs_rst_q      <= ~core_rst_sync_n;
    bank_rst_n_q    <= {BANKS{core_rst_sync_n}};
  end

  llc_clock_divider u_clock_divider (
    .clk               (clk),
    .axi_rst_sync_n    (axi_rst_sync_n),
    .scan_en           (scan_en),
    .axi_clk           (axi_clk),
    .axi_phase         (axi_phase),
    .axi_reset_request (axi_reset_request)
  );

  // ==========================================================================
  // Node number
  // ==========================================================================

  // The node number is static. It is registered once beside its pins, so
  // that the units read it from a register and not from the port.
  logic [NODE_W-1:0] node_id_q;

  always_ff @(posedge clk) begin
    node_id_q <= ring_node_id;
  end

  // ==========================================================================
  // Ring stop
  // ==========================================================================

  logic              init_done;

  logic              req_valid;
  logic [FLIT_W-1:0] req_flit;
  logic              req_ready;
  logic              rsp_valid;
  logic [FLIT_W-1:0] rsp_flit;
  logic              rsp_ready;
  logic              line_valid;
  logic [FLIT_W-1:0] line_flit;
  logic              line_ready;
  logic              msg_rsp_valid;
  logic [FLIT_W-1:0] msg_rsp_flit;
  logic              msg_rsp_ready;
  logic              writeback_valid;
  logic [FLIT_W-1:0] writeback_flit;
  logic              writeback_ready;
  logic              msg_req_valid;
  logic [FLIT_W-1:0] msg_req_flit;
  logic              msg_req_ready;

  llc_ring_stop u_ring_stop (
    .clk             (clk),
    .rst             (ring_stop_rst_q),
    .node_id         (node_id_q),
    .init_done       (init_done),
    .ring_in_valid   (ring_in_valid),
    .ring_in_flit    (ring_in_flit),
    .ring_in_credit  (ring_in_credit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_flit   (ring_out_flit),
    .ring_out_credit (ring_out_credit),
    .req_valid       (req_valid),
    .req_flit        (req_flit),
    .req_ready       (req_ready),
    .rsp_valid       (rsp_valid),
    .rsp_flit        (rsp_flit),
    .rsp_ready       (rsp_ready),
    .line_valid      (line_valid),
    .line_flit       (line_flit),
    .line_ready      (line_ready),
    .msg_rsp_valid   (msg_rsp_valid),
    .msg_rsp_flit    (msg_rsp_flit),
    .msg_rsp_ready   (msg_rsp_ready),
    .writeback_valid (writeback_valid),
    .writeback_flit  (writeback_flit),
    .writeback_ready (writeback_ready),
    .msg_req_valid   (msg_req_valid),
    .msg_req_flit    (msg_req_flit),
    .msg_req_ready   (msg_req_ready)
  );

  // ==========================================================================
  // Tag pipeline
  // ==========================================================================

  logic [BANKS-1:0]      bank_cmd_valid;
  logic                  bank_cmd_write;
  logic [BANK_ROW_W-1:0] bank_cmd_row;
  logic                  bank_cmd_half;
  logic [1:0]            bank_cmd_inject;
  logic [PAYLOAD_W-1:0]  bank_wdata;
  logic                  bank_cmd_to_wb;
  logic [31:0]           bank_cmd_header;
  logic [ADDR_W-1:0]     bank_cmd_addr;
  logic [2:0]            rsp_free;
  logic [1:0]            wb_free;
  logic                  wb_done;
  logic [7:0]            wb_done_tag;

  logic [15:0]           way_mask;
  logic [71:0]           mc_node;
  logic [31:0]           tag_inject_mask;
  logic                  tag_inject_used;
  logic [1:0]            data_inject;
  logic                  data_inject_used;
  logic                  tag_err_valid;
  logic                  tag_err_uncorrectable;
  logic [6:0]            tag_err_set;
  logic [3:0]            tag_err_way;
  logic [4:0]            tag_err_count;
  logic [4:0]            tag_err_corr_count;
  logic                  proto_err;

  llc_tag_pipe #(
    .MFQ_DEPTH (MFQ_DEPTH)
  ) u_tag_pipe (
    .clk                   (clk),
    .rst                   (tag_pipe_rst_q),
    .node_id               (node_id_q),
    .init_done             (init_done),
    .req_valid             (req_valid),
    .req_flit              (req_flit),
    .req_ready             (req_ready),
    .rsp_valid             (rsp_valid),
    .rsp_flit              (rsp_flit),
    .rsp_ready             (rsp_ready),
    .bank_cmd_valid        (bank_cmd_valid),
    .bank_cmd_write        (bank_cmd_write),
    .bank_cmd_row          (bank_cmd_row),
    .bank_cmd_half         (bank_cmd_half),
    .bank_cmd_inject       (bank_cmd_inject),
    .bank_wdata            (bank_wdata),
    .bank_cmd_to_wb        (bank_cmd_to_wb),
    .bank_cmd_header       (bank_cmd_header),
    .bank_cmd_addr         (bank_cmd_addr),
    .rsp_free              (rsp_free),
    .wb_free               (wb_free),
    .wb_done               (wb_done),
    .wb_done_tag           (wb_done_tag),
    .msg_req_valid         (msg_req_valid),
    .msg_req_flit          (msg_req_flit),
    .msg_req_ready         (msg_req_ready),
    .msg_rsp_valid         (msg_rsp_valid),
    .msg_rsp_flit          (msg_rsp_flit),
    .msg_rsp_ready         (msg_rsp_ready),
    .way_mask              (way_mask),
    .mc_node               (mc_node),
    .tag_inject_mask       (tag_inject_mask),
    .tag_inject_used       (tag_inject_used),
    .data_inject           (data_inject),
    .data_inject_used      (data_inject_used),
    .tag_err_valid         (tag_err_valid),
    .tag_err_uncorrectable (tag_err_uncorrectable),
    .tag_err_set           (tag_err_set),
    .tag_err_way           (tag_err_way),
    .tag_err_count         (tag_err_count),
    .tag_err_corr_count    (tag_err_corr_count),
    .proto_err             (proto_err)
  );

  // ==========================================================================
  // Spine and banks
  // ==========================================================================

  logic [BANKS-1:0]                cmd_valid;
  logic                            cmd_write;
  logic [BANK_ROW_W-1:0]           cmd_row;
  logic                            cmd_half;
  logic [1:0]                      cmd_inject;
  logic [PAYLOAD_W-1:0]            cmd_wdata;
  logic [BANKS-1:0]                rdata_valid;
  logic [BANKS-1:0][PAYLOAD_W-1:0] rdata;
  logic [BANKS-1:0][1:0]           rdata_corrected;
  logic [BANKS-1:0][1:0]           rdata_uncorrectable;

  logic                            data_err_valid;
  logic [1:0]                      data_err_corrected;
  logic [1:0]                      data_err_uncorrectable;
  logic [1:0]                      data_err_bank;
  logic [BANK_ROW_W-1:0]           data_err_row;
  logic                            data_err_half;
  logic                            data_err_beat;

  llc_spine u_spine (
    .clk                    (clk),
    .rst                    (spine_rst_q),
    .bank_cmd_valid         (bank_cmd_valid),
    .bank_cmd_write         (bank_cmd_write),
    .bank_cmd_row           (bank_cmd_row),
    .bank_cmd_half          (bank_cmd_half),
    .bank_cmd_inject        (bank_cmd_inject),
    .bank_wdata             (bank_wdata),
    .bank_cmd_to_wb         (bank_cmd_to_wb),
    .bank_cmd_header        (bank_cmd_header),
    .bank_cmd_addr          (bank_cmd_addr),
    .rsp_free               (rsp_free),
    .wb_free                (wb_free),
    .wb_done                (wb_done),
    .wb_done_tag            (wb_done_tag),
    .cmd_valid              (cmd_valid),
    .cmd_write              (cmd_write),
    .cmd_row                (cmd_row),
    .cmd_half               (cmd_half),
    .cmd_inject             (cmd_inject),
    .cmd_wdata              (cmd_wdata),
    .rdata_valid            (rdata_valid),
    .rdata                  (rdata),
    .rdata_corrected        (rdata_corrected),
    .rdata_uncorrectable    (rdata_uncorrectable),
    .line_valid             (line_valid),
    .line_flit              (line_flit),
    .line_ready             (line_ready),
    .writeback_valid        (writeback_valid),
    .writeback_flit         (writeback_flit),
    .writeback_ready        (writeback_ready),
    .data_err_valid         (data_err_valid),
    .data_err_corrected     (data_err_corrected),
    .data_err_uncorrectable (data_err_uncorrectable),
    .data_err_bank          (data_err_bank),
    .data_err_row           (data_err_row),
    .data_err_half          (data_err_half),
    .data_err_beat          (data_err_beat)
  );

  // Express channel, west to east through the banks and back
  logic [EXP_W-1:0] exp_east [BANKS+1];
  logic [EXP_W-1:0] exp_west [BANKS+1];

  assign exp_east[0]     = exp_e_in;
  assign exp_e_out       = exp_east[BANKS];
  assign exp_west[BANKS] = exp_w_in;
  assign exp_w_out       = exp_west[0];

  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANK_SCAN-1:0] bank_scan_out [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  llc_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (bank_rst_n_q[0]),
    .cmd_valid           (cmd_valid[0]),
    .cmd_write           (cmd_write),
    .cmd_row             (cmd_row),
    .cmd_half            (cmd_half),
    .cmd_inject          (cmd_inject),
    .wdata               (cmd_wdata),
    .rdata_valid         (rdata_valid[0]),
    .rdata               (rdata[0]),
    .rdata_corrected     (rdata_corrected[0]),
    .rdata_uncorrectable (rdata_uncorrectable[0]),
    .exp_e_in            (exp_east[0]),
    .exp_e_out           (exp_east[1]),
    .exp_w_in            (exp_west[1]),
    .exp_w_out           (exp_west[0]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (bank_scan_out[0])
  );

  llc_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (bank_rst_n_q[1]),
    .cmd_valid           (cmd_valid[1]),
    .cmd_write           (cmd_write),
    .cmd_row             (cmd_row),
    .cmd_half            (cmd_half),
    .cmd_inject          (cmd_inject),
    .wdata               (cmd_wdata),
    .rdata_valid         (rdata_valid[1]),
    .rdata               (rdata[1]),
    .rdata_corrected     (rdata_corrected[1]),
    .rdata_uncorrectable (rdata_uncorrectable[1]),
    .exp_e_in            (exp_east[1]),
    .exp_e_out           (exp_east[2]),
    .exp_w_in            (exp_west[2]),
    .exp_w_out           (exp_west[1]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (bank_scan_out[1])
  );

  llc_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (bank_rst_n_q[2]),
    .cmd_valid           (cmd_valid[2]),
    .cmd_write           (cmd_write),
    .cmd_row             (cmd_row),
    .cmd_half            (cmd_half),
    .cmd_inject          (cmd_inject),
    .wdata               (cmd_wdata),
    .rdata_valid         (rdata_valid[2]),
    .rdata               (rdata[2]),
    .rdata_corrected     (rdata_corrected[2]),
    .rdata_uncorrectable (rdata_uncorrectable[2]),
    .exp_e_in            (exp_east[2]),
    .exp_e_out           (exp_east[3]),
    .exp_w_in            (exp_west[3]),
    .exp_w_out           (exp_west[2]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (bank_scan_out[2])
  );

  llc_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (bank_rst_n_q[3]),
    .cmd_valid           (cmd_valid[3]),
    .cmd_write           (cmd_write),
    .cmd_row             (cmd_row),
    .cmd_half            (cmd_half),
    .cmd_inject          (cmd_inject),
    .wdata               (cmd_wdata),
    .rdata_valid         (rdata_valid[3]),
    .rdata               (rdata[3]),
    .rdata_corrected     (rdata_corrected[3]),
    .rdata_uncorrectable (rdata_uncorrectable[3]),
    .exp_e_in            (exp_east[3]),
    .exp_e_out           (exp_east[4]),
    .exp_w_in            (exp_west[4]),
    .exp_w_out           (exp_west[3]),
    .scan_en             (scan_en),
    .scan_in             ('0),
    .scan_out            (bank_scan_out[3])
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  llc_regs u_regs (
    .clk                    (clk),
    .rst                    (regs_rst_q),
    .axi_clk                (axi_clk),
    .axi_reset_request      (axi_reset_request),
    .axi_phase              (axi_phase),
    .init_done              (init_done),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .way_mask               (way_mask),
    .mc_node                (mc_node),
    .tag_inject_mask        (tag_inject_mask),
    .tag_inject_used        (tag_inject_used),
    .data_inject            (data_inject),
    .data_inject_used       (data_inject_used),
    .tag_err_valid          (tag_err_valid),
    .tag_err_uncorrectable  (tag_err_uncorrectable),
    .tag_err_set            (tag_err_set),
    .tag_err_way            (tag_err_way),
    .tag_err_count          (tag_err_count),
    .tag_err_corr_count     (tag_err_corr_count),
    .data_err_valid         (data_err_valid),
    .data_err_corrected     (data_err_corrected),
    .data_err_uncorrectable (data_err_uncorrectable),
    .data_err_bank          (data_err_bank),
    .data_err_row           (data_err_row),
    .data_err_half          (data_err_half),
    .data_err_beat          (data_err_beat),
    .proto_err              (proto_err)
  );

  assign scan_out = '0;

endmodule
