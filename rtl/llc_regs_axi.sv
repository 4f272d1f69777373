// ============================================================================
// llc_regs_axi.sv
// AXI4-Lite slave handshake, axi_clk domain
// ============================================================================

module llc_regs_axi (
  input  logic        axi_clk,
  input  logic        axi_reset_request,
  input  logic        accept,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_request,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [1:0]  write_response,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_response
);

  localparam logic [1:0] RESP_OKAY = 2'b00;

  logic        axi_reset_q;

  logic        awready_q;
  logic        wready_q;
  logic        have_address_q;
  logic        have_data_q;
  logic [9:0]  write_word_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        write_request_q;

  logic        arready_q;
  logic        have_read_q;
  logic [9:0]  read_word_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic        address_take;
  logic        data_take;
  logic        write_start;
  logic        have_address_next;
  logic        have_data_next;
  logic        bvalid_next;
  logic        read_take;
  logic        read_start;
  logic        have_read_next;
  logic        rvalid_next;

  // Reset register
  always_ff @(posedge axi_clk) begin
    axi_reset_q <= axi_reset_request;
  end

  // Write channel
  assign address_take = s_axi_awvalid & awready_q;
  assign data_take    = s_axi_wvalid & wready_q;
  assign write_start  = have_address_q & have_data_q;

  always_comb begin
    have_address_next = have_address_q;
    have_data_next    = have_data_q;
    bvalid_next       = bvalid_q;
    if (write_start) begin
      have_address_next = 1'b0;
      have_data_next    = 1'b0;
      bvalid_next       = 1'b1;
    end
    if (address_take) begin
      have_address_next = 1'b1;
    end
    if (data_take) begin
      have_data_next = 1'b1;
    end
    if (bvalid_q && s_axi_bready) begin
      bvalid_next = 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset_q) begin
      awready_q       <= 1'b0;
      wready_q        <= 1'b0;
      have_address_q  <= 1'b0;
      have_data_q     <= 1'b0;
      bvalid_q        <= 1'b0;
      bresp_q         <= RESP_OKAY;
      write_request_q <= 1'b0;
    end else begin
      awready_q       <= accept & ~have_address_next & ~bvalid_next;
      wready_q        <= accept & ~have_data_next & ~bvalid_next;
      have_address_q  <= have_address_next;
      have_data_q     <= have_data_next;
      bvalid_q        <= bvalid_next;
      write_request_q <= write_start & (write_response == RESP_OKAY);
      if (write_start) begin
        bresp_q <= write_response;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      write_word_q <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      write_data_q   <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end
  end

  // Read channel
  assign read_take  = s_axi_arvalid & arready_q;
  assign read_start = have_read_q;

  always_comb begin
    have_read_next = have_read_q;
    rvalid_next    = rvalid_q;
    if (read_start) begin
      have_read_next = 1'b0;
      rvalid_next    = 1'b1;
    end
    if (read_take) begin
      have_read_next = 1'b1;
    end
    if (rvalid_q && s_axi_rready) begin
      rvalid_next = 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset_q) begin
      arready_q   <= 1'b0;
      have_read_q <= 1'b0;
      rvalid_q    <= 1'b0;
      rresp_q     <= RESP_OKAY;
      rdata_q     <= '0;
    end else begin
      arready_q   <= accept & ~have_read_next & ~rvalid_next;
      have_read_q <= have_read_next;
      rvalid_q    <= rvalid_next;
      if (read_start) begin
        rdata_q <= read_data;
        rresp_q <= read_response;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      read_word_q <= s_axi_araddr[11:2];
    end
  end

  // Outputs
  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = rresp_q;

  assign write_request = write_request_q;
  assign write_word    = write_word_q;
  assign write_data    = write_data_q;
  assign write_strobe  = write_strobe_q;
  assign read_word     = read_word_q;

endmodule
