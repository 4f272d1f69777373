// ============================================================================
// llc_tb.sv
// Self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns / 1ps

module llc_tb;

  import llc_tb_pkg::*;
  import llc_tb_model::*;
  import llc_tb_agents::*;

  // ==========================================================================
  // Clock, resets and ports
  // ==========================================================================

  real  period_ns = 0.937;
  real  half_high;
  real  half_low;
  int   seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic         axi_phase;
  logic         ring_in_valid;
  flit_t        ring_in_flit;
  logic [1:0]   ring_in_credit;
  logic         ring_out_valid;
  flit_t        ring_out_flit;
  logic [1:0]   ring_out_credit;
  logic [8:0]   ring_node_id;
  logic [143:0] exp_e_in;
  logic [143:0] exp_e_out;
  logic [143:0] exp_w_in;
  logic [143:0] exp_w_out;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  llc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .axi_phase       (axi_phase),
    .ring_in_valid   (ring_in_valid),
    .ring_in_flit    (ring_in_flit),
    .ring_in_credit  (ring_in_credit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_flit   (ring_out_flit),
    .ring_out_credit (ring_out_credit),
    .ring_node_id    (ring_node_id),
    .exp_e_in        (exp_e_in),
    .exp_e_out       (exp_e_out),
    .exp_w_in        (exp_w_in),
    .exp_w_out       (exp_w_out),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    half_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    half_low  = period_ns - half_high;
    forever begin
      #(half_low) clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Samples taken in the middle of each cycle
  // ==========================================================================

  logic         s_out_valid;
  flit_t        s_out_flit;
  logic [1:0]   s_in_credit;
  logic         s_phase;
  logic [143:0] s_exp_e;
  logic [143:0] s_exp_w;
  logic         s_awready;
  logic         s_wready;
  logic         s_bvalid;
  logic [1:0]   s_bresp;
  logic         s_arready;
  logic         s_rvalid;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;
  logic [39:0]  s_axi_outputs;
  logic [39:0]  s_axi_outputs_prev;
  logic         s_phase_prev;

  always @(negedge clk) begin
    s_axi_outputs_prev = s_axi_outputs;
    s_phase_prev       = s_phase;
    s_out_valid        = ring_out_valid;
    s_out_flit         = ring_out_flit;
    s_in_credit        = ring_in_credit;
    s_phase            = axi_phase;
    s_exp_e            = exp_e_out;
    s_exp_w            = exp_w_out;
    s_awready          = s_axi_awready;
    s_wready           = s_axi_wready;
    s_bvalid           = s_axi_bvalid;
    s_bresp            = s_axi_bresp;
    s_arready          = s_axi_arready;
    s_rvalid           = s_axi_rvalid;
    s_rdata            = s_axi_rdata;
    s_rresp            = s_axi_rresp;
    s_axi_outputs      = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                          s_axi_rvalid, s_axi_rdata, s_axi_rresp};
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  event   tick;
  longint cycle_limit = 20000;
  bit     core_in_reset = 1'b1;
  bit     axi_in_reset = 1'b1;
  longint core_release_cycle = 0;
  longint ring_live_from = 0;
  longint core_assert_cycle = 0;
  longint quiet_until = 0;
  longint axi_assert_cycle = 0;
  longint axi_release_cycle = -1;
  longint phase_check_from = 1 << 30;

  // Upstream stop: slots free in the slice's input buffers
  int     in_free [2] = '{default: 0};
  bit     in_hold [2] = '{default: 0};
  bit     pass_one_slot = 0;
  int     in_idle_percent = 0;
  bit     tx_active = 0;
  longint in_sent_times [2][$];
  int     in_credit_delay_min = 1000;
  int     in_credit_delay_max = 0;
  msg_t   tx_msg;
  int     tx_index = 0;

  // Downstream stop: slots of the bench's buffer as the slice may count them
  localparam int SLOT_FREE_CYCLES = 4;
  int     out_free [2] = '{default: 0};
  int     pass_latency_min = 1000;
  int     pass_latency_max = 0;
  longint credit_due [2][$];
  bit     withhold [2] = '{default: 0};
  bit     credit_pulse [2] = '{default: 0};
  bit     rx_active = 0;
  msg_t   rx_msg;
  int     rx_count = 0;
  int     out_messages = 0;

  // Log of the slice's messages for directed cases
  msg_t   slice_log [$];
  bit     slice_log_on = 0;

  // Express channel
  logic [143:0] exp_e_hist [16] = '{default: '0};
  logic [143:0] exp_w_hist [16] = '{default: '0};
  longint       exp_check_from = 16;
  int           exp_latency_min = 1000;
  int           exp_latency_max = 0;
  longint       exp_words = 0;

  // AXI4-Lite master
  logic         m_awvalid = '0;
  logic         m_wvalid = '0;
  logic         m_arvalid = '0;
  logic [11:0]  m_awaddr = '0;
  logic [31:0]  m_wdata = '0;
  logic [3:0]   m_wstrb = '0;
  logic [11:0]  m_araddr = '0;
  bit           wr_start = 0;
  bit           wr_busy = 0;
  bit           wr_finished = 0;
  bit           wr_abandoned = 0;
  bit           aw_done = 0;
  bit           w_done = 0;
  int           wr_mode = 0;
  int           wr_delay = 0;
  logic [11:0]  wr_addr = '0;
  logic [31:0]  wr_data = '0;
  logic [3:0]   wr_strb = '0;
  logic [1:0]   wr_resp = '0;
  bit           rd_start = 0;
  bit           rd_busy = 0;
  bit           rd_finished = 0;
  bit           rd_abandoned = 0;
  bit           ar_done = 0;
  logic [11:0]  rd_addr = '0;
  logic [31:0]  rd_data = '0;
  logic [1:0]   rd_resp = '0;
  longint       ar_cycle = 0;
  longint       aw_cycle = 0;
  longint       w_cycle = 0;
  longint       b_cycle = 0;
  bit           wr_keep = 0;
  bit           rd_keep = 0;
  bit           ready_watch = 0;
  longint       first_arready = -1;
  longint       first_awready = -1;

  // ==========================================================================
  // Ring output: downstream stop
  // ==========================================================================

  function automatic bit slice_opcode_ok(int cls, int opcode);
    if (cls == CLS_REQ)
      return opcode >= OP_INV && opcode <= OP_MEMWR;
    return opcode <= OP_RETRY;
  endfunction

  function automatic void check_slice_format(ref msg_t m);
    int cls;
    int opcode;
    int data_first;
    cls    = m.hdr.cls;
    opcode = m.hdr.opcode;
    if (!slice_opcode_ok(cls, opcode)) begin
      fail($sformatf("slice sent %s, which it never starts", op_name(cls, opcode)));
      return;
    end
    if (m.flits != flits_of(cls, opcode))
      fail($sformatf("%s of %0d flits, expected %0d", op_name(cls, opcode), m.flits,
                     flits_of(cls, opcode)));
    data_first = 0;
    if (has_address(cls, opcode)) begin
      m.addr = m.payload[0][43:0];
      m.line = line_of(m.addr);
      if (m.payload[0][255:44] != '0)
        fail($sformatf("%s carries non-zero payload above the address", op_name(cls, opcode)));
      if (m.addr[12:6] != SLICE_FIELD)
        fail($sformatf("%s of line %h carries slice field %h, requests carry %h", op_name(cls, opcode),
                       m.line, m.addr[12:6], SLICE_FIELD));
      data_first = 1;
    end
    if (has_line(cls, opcode))
      m.data = {m.payload[data_first + 1], m.payload[data_first]};
    else if (!has_address(cls, opcode) && m.payload[0] != '0)
      fail($sformatf("%s carries a non-zero payload", op_name(cls, opcode)));
    if (cls == CLS_REQ && (opcode == OP_MEMRD || opcode == OP_MEMWR)) begin
      if (m.hdr.dest < CORES)
        fail($sformatf("%s addressed to core %0d", op_name(cls, opcode), m.hdr.dest));
    end else if (m.hdr.dest >= CORES) begin
      fail($sformatf("%s addressed to node %0d, which is no core", op_name(cls, opcode), m.hdr.dest));
    end
  endfunction

  function automatic void complete_out_message(msg_t m);
    out_messages++;
    if (m.hdr.src != SLICE_NODE) begin
      msg_t expected;
      if (pass_expected[m.hdr.cls].size() == 0) begin
        fail($sformatf("message from node %0d on ring_out that was never passed in", m.hdr.src));
        return;
      end
      // A message further back in the queue means the ones before it were
      // lost or overtaken; report them once and go on from it
      for (int i = 1; i < pass_expected[m.hdr.cls].size(); i++)
        if (pass_expected[m.hdr.cls][0].hdr != m.hdr && pass_expected[m.hdr.cls][i].hdr == m.hdr &&
            pass_expected[m.hdr.cls][i].flits == m.flits && pass_expected[m.hdr.cls][i].payload[0] == m.payload[0]) begin
          fail($sformatf("%0d pass-through %s messages lost or overtaken, the first one sent in cycle %0d",
                         i, class_name(m.hdr.cls), pass_expected[m.hdr.cls][0].t_first));
          repeat (i)
            void'(pass_expected[m.hdr.cls].pop_front());
          break;
        end
      expected = pass_expected[m.hdr.cls].pop_front();
      pass_seen++;
      if (m.t_first - expected.t_first < pass_latency_min)
        pass_latency_min = int'(m.t_first - expected.t_first);
      if (m.t_first - expected.t_first > pass_latency_max)
        pass_latency_max = int'(m.t_first - expected.t_first);
      if (expected.flits != m.flits || expected.hdr != m.hdr)
        fail($sformatf("pass-through %s message out of order or altered: header %h flits %0d, expected %h flits %0d",
                       class_name(m.hdr.cls), m.hdr, m.flits, expected.hdr, expected.flits));
      else
        for (int i = 0; i < m.flits; i++)
          if (expected.payload[i] != m.payload[i])
            fail($sformatf("pass-through payload changed in flit %0d", i));
      return;
    end
    check_slice_format(m);
    if (!slice_opcode_ok(m.hdr.cls, m.hdr.opcode))
      return;
    note($sformatf("out %s", msg_text(m)));
    if (slice_log_on)
      slice_log.push_back(m);
    slice_message(m);
    if (m.hdr.dest < CORES || !(m.hdr.cls == CLS_REQ && m.hdr.opcode == OP_MEMWR))
      schedule_delivery(m);
  endfunction

  function automatic void monitor_out();
    header_t h;
    int      cls;
    h   = s_out_flit[287:256];
    cls = h.cls;
    if (s_out_valid) begin
      if (!rx_active) begin
        int need;
        rx_msg         = new_msg(cls, h.opcode, h.src, h.dest, h.tag);
        rx_msg.t_first = now;
        rx_count       = 0;
        rx_active      = 1'b1;
        need = (h.src != SLICE_NODE) ? 1 : 2;
        if (out_free[cls] < need)
          fail($sformatf("%s message sent with %0d free downstream slots (needs %0d)",
                         class_name(cls), out_free[cls], need));
        out_free[cls]--;
        credit_due[cls].push_back(now + SLOT_FREE_CYCLES + 1);
      end else begin
        header_t first;
        first      = rx_msg.hdr;
        first.last = h.last;
        if (first != h)
          fail($sformatf("flit header changed within a message: %h then %h", rx_msg.hdr, h));
      end
      if (rx_count < 3)
        rx_msg.payload[rx_count] = s_out_flit[255:0];
      rx_count++;
      if (rx_count > 3)
        fail("message longer than three flits on ring_out");
      if (h.last) begin
        rx_msg.flits = rx_count;
        rx_active    = 1'b0;
        complete_out_message(rx_msg);
      end
    end else if (rx_active) begin
      fail("flits of one message not in consecutive cycles on ring_out");
      rx_active = 1'b0;
    end
    for (int c = 0; c < 2; c++)
      if (credit_pulse[c])
        out_free[c]++;
  endfunction

  // ==========================================================================
  // Ring input: upstream stop
  // ==========================================================================

  function automatic int slots_needed(msg_t m);
    return (m.pass && pass_one_slot) ? 1 : 2;
  endfunction

  // The slice's ring stop leaves the core reset three cycles after rst_n
  // rises at the port, and a flit before that is lost
  function automatic bit ring_live(longint cycle);
    return !core_in_reset && cycle >= ring_live_from;
  endfunction

  task automatic drive_ring_in();
    if (!ring_live(now)) begin
      ring_in_valid <= 1'b0;
      tx_active     = 1'b0;
      return;
    end
    if (!tx_active) begin
      int chosen;
      chosen = -1;
      if (in_idle_percent == 0 || int'($urandom_range(99)) >= in_idle_percent)
        for (int c = 1; c >= 0; c--)
          if (chosen < 0 && !in_hold[c] && to_slice[c].size() > 0 &&
              in_free[c] >= slots_needed(to_slice[c][0]))
            chosen = c;
      if (chosen >= 0) begin
        tx_msg = to_slice[chosen].pop_front();
        in_free[chosen]--;
        in_sent_times[chosen].push_back(now);
        tx_index  = 0;
        tx_active = 1'b1;
        check_core_rules(tx_msg);
        arrived(tx_msg, now);
        tx_msg.t_first = now;
        if (tx_msg.pass)
          pass_expected[chosen].push_back(tx_msg);
        note($sformatf("in  %s", msg_text(tx_msg)));
      end
    end
    if (tx_active) begin
      ring_in_valid <= 1'b1;
      ring_in_flit  <= flit_of(tx_msg, tx_index);
      tx_index++;
      if (tx_index == tx_msg.flits)
        tx_active = 1'b0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_flit  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  function automatic void take_in_credits();
    int slots [2];
    slots[CLS_REQ] = REQ_SLOTS;
    slots[CLS_RSP] = RSP_SLOTS;
    for (int c = 0; c < 2; c++)
      if (s_in_credit[c] && ring_live(now)) begin
        if (in_sent_times[c].size() > 0) begin
          int delay;
          delay = int'(now - in_sent_times[c].pop_front());
          if (delay < in_credit_delay_min)
            in_credit_delay_min = delay;
          if (delay > in_credit_delay_max)
            in_credit_delay_max = delay;
          note($sformatf("ring_in_credit %s after %0d cycles", class_name(c), delay));
        end
        in_free[c]++;
        if (in_free[c] > slots[c])
          fail($sformatf("ring_in_credit returned a %s slot that was never taken",
                         class_name(c)));
      end
  endfunction

  task automatic drive_out_credits();
    for (int c = 0; c < 2; c++) begin
      credit_pulse[c] = 1'b0;
      if (ring_live(now) && !withhold[c] && credit_due[c].size() > 0 && credit_due[c][0] <= now) begin
        void'(credit_due[c].pop_front());
        credit_pulse[c] = 1'b1;
      end
    end
    ring_out_credit <= {credit_pulse[1], credit_pulse[0]};
  endtask

  // ==========================================================================
  // Express channel
  // ==========================================================================

  function automatic int express_latency(logic [143:0] word, ref logic [143:0] hist [16]);
    for (int k = 1; k < 16; k++)
      if (hist[(now - k) & 15] == word)
        return k;
    return -1;
  endfunction

  function automatic void check_express();
    int latency_e;
    int latency_w;
    if (now < exp_check_from)
      return;
    latency_e = express_latency(s_exp_e, exp_e_hist);
    latency_w = express_latency(s_exp_w, exp_w_hist);
    if (s_exp_e != exp_e_hist[(now - 4) & 15])
      fail($sformatf("exp_e_out word came %0d cycles after exp_e_in, not 4", latency_e));
    if (s_exp_w != exp_w_hist[(now - 4) & 15])
      fail($sformatf("exp_w_out word came %0d cycles after exp_w_in, not 4", latency_w));
    for (int i = 0; i < 2; i++) begin
      int latency;
      latency = i ? latency_w : latency_e;
      if (latency < 0)
        latency = 99;
      if (latency < exp_latency_min)
        exp_latency_min = latency;
      if (latency > exp_latency_max)
        exp_latency_max = latency;
    end
    exp_words += 2;
  endfunction

  task automatic drive_express();
    logic [143:0] word_e;
    logic [143:0] word_w;
    word_e = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    word_w = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    exp_e_hist[now & 15] = word_e;
    exp_w_hist[now & 15] = word_w;
    exp_e_in <= word_e;
    exp_w_in <= word_w;
  endtask

  // ==========================================================================
  // AXI4-Lite master, registered on the edges that axi_phase marks
  // ==========================================================================

  task automatic axi_master_step();
    if (axi_in_reset) begin
      if (wr_busy || (wr_start && !wr_keep)) begin
        wr_abandoned = 1'b1;
        wr_busy      = 1'b0;
        wr_start     = 1'b0;
      end
      if (rd_busy || (rd_start && !rd_keep)) begin
        rd_abandoned = 1'b1;
        rd_busy      = 1'b0;
        rd_start     = 1'b0;
      end
      m_awvalid = 1'b0;
      m_wvalid  = 1'b0;
      m_arvalid = 1'b0;
    end else if (s_phase) begin

      // First ready edges after a reset
      if (ready_watch) begin
        if (first_arready < 0 && s_arready)
          first_arready = now;
        if (first_awready < 0 && s_awready)
          first_awready = now;
      end

      // Handshakes at this edge
      if (m_awvalid && s_awready) begin
        aw_done   = 1'b1;
        m_awvalid = 1'b0;
        aw_cycle  = now;
      end
      if (m_wvalid && s_wready) begin
        w_done   = 1'b1;
        m_wvalid = 1'b0;
        w_cycle  = now;
      end
      if (s_bvalid) begin
        if (!wr_busy)
          fail("B response with no write in progress");
        else if (!(aw_done && w_done))
          fail("B response before both address and data were taken");
        else begin
          wr_resp     = s_bresp;
          wr_busy     = 1'b0;
          wr_finished = 1'b1;
          b_cycle     = now;
        end
      end
      if (m_arvalid && s_arready) begin
        ar_done   = 1'b1;
        m_arvalid = 1'b0;
        ar_cycle  = now;
      end
      if (s_rvalid) begin
        if (!rd_busy)
          fail("R response with no read in progress");
        else if (!ar_done)
          fail("R response before the read address was taken");
        else begin
          rd_data     = s_rdata;
          rd_resp     = s_rresp;
          rd_busy     = 1'b0;
          rd_finished = 1'b1;
        end
      end

      // New transfers
      if (wr_busy && wr_delay > 0) begin
        wr_delay--;
        if (wr_delay == 0) begin
          if (wr_mode == 1)
            m_wvalid = !w_done;
          else
            m_awvalid = !aw_done;
        end
      end
      if (wr_start && !wr_busy) begin
        wr_start = 1'b0;
        wr_keep  = 1'b0;
        wr_busy  = 1'b1;
        aw_done  = 1'b0;
        w_done   = 1'b0;
        m_awaddr = wr_addr;
        m_wdata  = wr_data;
        m_wstrb  = wr_strb;
        wr_delay = (wr_mode == 0) ? 0 : 2;
        m_awvalid = (wr_mode != 2);
        m_wvalid  = (wr_mode != 1);
      end
      if (rd_start && !rd_busy) begin
        rd_start  = 1'b0;
        rd_keep   = 1'b0;
        rd_busy   = 1'b1;
        ar_done   = 1'b0;
        m_araddr  = rd_addr;
        m_arvalid = 1'b1;
      end
    end
    s_axi_awvalid <= m_awvalid;
    s_axi_awaddr  <= m_awaddr;
    s_axi_wvalid  <= m_wvalid;
    s_axi_wdata   <= m_wdata;
    s_axi_wstrb   <= m_wstrb;
    s_axi_arvalid <= m_arvalid;
    s_axi_araddr  <= m_araddr;
    s_axi_bready  <= 1'b1;
    s_axi_rready  <= 1'b1;
  endtask

  function automatic void watch_ready();
    ready_watch   = 1'b1;
    first_arready = -1;
    first_awready = -1;
  endfunction

  function automatic void check_axi_timing();
    if (now < 24)
      return;
    if (!s_phase_prev && s_axi_outputs != s_axi_outputs_prev)
      fail("AXI4-Lite output changed on a clk edge that is not an axi_clk edge");
    if (!axi_in_reset && now >= phase_check_from && s_phase == s_phase_prev)
      fail($sformatf("axi_phase did not alternate (stayed %0d)", s_phase));
    if (axi_in_reset && now >= axi_assert_cycle + 8 && !s_phase)
      fail("axi_phase low while the AXI4-Lite reset is held");
    if (axi_in_reset && now > axi_assert_cycle && now <= axi_assert_cycle + 3 && s_phase == s_phase_prev)
      fail("axi_phase stopped alternating within four cycles of the AXI4-Lite reset");
    if (axi_in_reset && now >= axi_assert_cycle + 8 && (s_bvalid || s_rvalid))
      fail($sformatf("AXI4-Lite %s response valid in cycle %0d of the AXI4-Lite reset",
                     s_bvalid ? "B" : "R", now - axi_assert_cycle));
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  always @(posedge clk) begin

    // Cycle that ends here
    if ((core_in_reset && now >= core_assert_cycle + 6) || (!core_in_reset && now < quiet_until)) begin
      if (s_out_valid && now > 2)
        fail("ring_out_valid high during the core reset or initialisation");
      if (s_in_credit != 0 && now > 2)
        fail("ring_in_credit pulsed during the core reset or initialisation");
    end
    if (ring_live(now))
      monitor_out();
    take_in_credits();
    check_express();
    check_axi_timing();

    // Cycle that starts here
    now = now + 1;
    if (ring_live(now) && now == ring_live_from)
      ring_wake();
    if (ring_live(now - 1)) begin
      agents_step();
      background_step();
    end
    drive_out_credits();
    drive_ring_in();
    drive_express();
    axi_master_step();
    update_contention();

    if (now > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (fail_count >= fail_limit)
      finish_run();
    -> tick;
  end

  bit run_done = 1'b0;

  function automatic void finish_run();
    run_done = 1'b1;
    $display("RUN %s: %0d cycles, %0d data answers (%0d hits), %0d retries, %0d pass-through, %0d express words",
             test_name, now, data_answers, hits_seen, retries_seen, pass_seen, exp_words);
    $finish(0);
  endfunction

  // The verdict comes last, after the simulator's own line for $finish
  final begin
    if (fail_count == 0 && run_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(tick);
  endtask

  function automatic void bench_core_reset();
    model_reset();
    agents_reset();
    tx_active  = 1'b0;
    rx_active  = 1'b0;
    for (int c = 0; c < 2; c++) begin
      credit_due[c].delete();
      in_sent_times[c].delete();
      withhold[c] = 1'b0;
      in_hold[c]  = 1'b0;
    end
    regs_reset();
  endfunction

  // Cores and memory controllers send from the cycle after the ring wakes
  function automatic void bench_core_release();
    core_release_cycle = now;
    ring_live_from     = now + 3;
    quiet_until        = now + INIT_CYCLES;
    watch_ready();
  endfunction

  // Both neighbours' credit counters start at the slot count
  function automatic void ring_wake();
    in_free[CLS_REQ]  = REQ_SLOTS;
    in_free[CLS_RSP]  = RSP_SLOTS;
    out_free[CLS_REQ] = REQ_SLOTS;
    out_free[CLS_RSP] = RSP_SLOTS;
  endfunction

  // A reset is asserted a fraction of a cycle after an edge and released
  // exactly length cycles after it was asserted
  realtime reset_assert_time;

  task automatic core_reset_assert(real offset = 0.25, bit with_axi = 1'b0);
    #(period_ns * offset);
    rst_n             = 1'b0;
    core_in_reset     = 1'b1;
    core_assert_cycle = now;
    reset_assert_time = $realtime;
    bench_core_reset();
    if (with_axi) begin
      axi_rst_n        = 1'b0;
      axi_in_reset     = 1'b1;
      axi_assert_cycle = now;
    end
    wait_cycles(2);
  endtask

  task automatic core_reset_release(int length, bit with_axi = 1'b0);
    #(reset_assert_time + period_ns * length - $realtime);
    rst_n = 1'b1;
    if (with_axi) begin
      axi_rst_n         = 1'b1;
      axi_in_reset      = 1'b0;
      axi_release_cycle = now;
      phase_check_from  = now + 8;
    end
    core_in_reset = 1'b0;
    bench_core_release();
  endtask

  task automatic axi_reset_assert();
    #(period_ns * 0.25);
    axi_rst_n         = 1'b0;
    axi_in_reset      = 1'b1;
    axi_assert_cycle  = now;
    reset_assert_time = $realtime;
    wait_cycles(2);
  endtask

  task automatic axi_reset_release(int length);
    #(reset_assert_time + period_ns * length - $realtime);
    axi_rst_n         = 1'b1;
    axi_in_reset      = 1'b0;
    axi_release_cycle = now;
    phase_check_from  = now + 8;
    watch_ready();
  endtask

  task automatic power_up();
    logic [31:0] value;
    logic [1:0]  resp;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    bench_core_reset();
    core_in_reset = 1'b1;
    axi_in_reset  = 1'b1;
    wait_cycles(20);
    axi_post_read(REG_STATUS, 1'b1);
    #(period_ns * 0.25);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    core_in_reset     = 1'b0;
    axi_in_reset      = 1'b0;
    axi_release_cycle = now;
    phase_check_from  = now + 8;
    bench_core_release();
    @(tick);
    wait_cycles(4);
    if (s_bvalid || s_rvalid)
      fail("AXI4-Lite response valid after reset");
    axi_wait_read(REG_STATUS, value, resp);
    check_first_transfer(1'b1, "power-up");
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS.ready is %0d when the first transfer is accepted", value[0]));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  // A transfer posted with keep set survives a reset held at the time and
  // starts at the first divided edge after it
  function automatic void axi_post_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                         int mode = 0, bit keep = 1'b0);
    wr_addr      = addr;
    wr_data      = data;
    wr_strb      = strb;
    wr_mode      = mode;
    wr_finished  = 1'b0;
    wr_abandoned = 1'b0;
    wr_keep      = keep;
    wr_start     = 1'b1;
  endfunction

  function automatic void axi_post_read(logic [11:0] addr, bit keep = 1'b0);
    rd_addr      = addr;
    rd_finished  = 1'b0;
    rd_abandoned = 1'b0;
    rd_keep      = keep;
    rd_start     = 1'b1;
  endfunction

  task automatic axi_wait_write(logic [11:0] addr, output logic [1:0] resp);
    longint start;
    start = now;
    while (!wr_finished && !wr_abandoned) begin
      @(tick);
      if (now - start > 2000) begin
        fail($sformatf("AXI write to %h never answered", addr));
        resp = 2'bxx;
        return;
      end
    end
    resp = wr_finished ? wr_resp : 2'bxx;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                           output logic [1:0] resp, input int mode = 0);
    axi_post_write(addr, data, strb, mode);
    axi_wait_write(addr, resp);
  endtask

  task automatic axi_wait_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    longint start;
    start = now;
    while (!rd_finished && !rd_abandoned) begin
      @(tick);
      if (now - start > 2000) begin
        fail($sformatf("AXI read of %h never answered", addr));
        data = 'x;
        resp = 2'bxx;
        return;
      end
    end
    data = rd_data;
    resp = rd_finished ? rd_resp : 2'bxx;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_post_read(addr);
    axi_wait_read(addr, data, resp);
  endtask

  // The first transfer after a reset must be taken at the first divided edge
  // at which its ready is high
  function automatic void check_first_transfer(bit is_read, string what);
    longint taken;
    longint first;
    string  kind;
    taken = is_read ? ar_cycle : aw_cycle;
    first = is_read ? first_arready : first_awready;
    kind  = "write";
    if (is_read)
      kind = "read";
    if (first < 0)
      fail($sformatf("%s: no ready for the first %s after the reset", what, kind));
    else if (taken != first)
      fail($sformatf("%s: first %s taken in cycle %0d, first divided edge with ready in cycle %0d",
                     what, kind, taken, first));
    ready_watch = 1'b0;
  endfunction

  function automatic logic [31:0] reg_expected(logic [11:0] addr);
    case (addr & 12'hFFC)
      REG_ID:          return 32'h4C4C4331;
      REG_WAY_MASK:    return {16'h0, way_mask};
      REG_STATUS:      return 32'h1;
      REG_TAG_INJECT:  return tag_inject;
      REG_DATA_INJECT: return {30'h0, data_inject};
      default:
        if ((addr & 12'hFFC) >= REG_MC_NODE0 && (addr & 12'hFFC) <= REG_MC_NODE0 + 12'h1C)
          return {23'h0, mc_node[((addr & 12'hFFC) - REG_MC_NODE0) >> 2]};
    endcase
    return 32'h0;
  endfunction

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, string what = "");
    logic [31:0] value;
    logic [1:0]  resp;
    axi_read(addr, value, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %h answered %0d", addr, resp));
    else if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h %s", addr, value, expected, what));
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [1:0] expected_resp = RESP_OKAY,
                           logic [3:0] strb = 4'hF, int mode = 0);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp, mode);
    if (resp !== expected_resp)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, addr, resp, expected_resp));
  endtask

  task automatic set_way_mask(logic [15:0] mask);
    write_reg(REG_WAY_MASK, {16'h0, mask});
    way_mask = mask;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  function automatic int request(int core, int op, line_addr_t line);
    int key;
    key = core_request(core, op, line);
    if (key < 0)
      fail($sformatf("bench: core %0d cannot send %s for line %h now", core, op_name(CLS_REQ, op), line));
    return key;
  endfunction

  task automatic wait_request(int key, int limit = 3000);
    longint start;
    start = now;
    while (reqs.exists(key)) begin
      @(tick);
      if (now - start > limit) begin
        fail($sformatf("request of core %0d tag %0d not completed in %0d cycles", key / 256, key % 256, limit));
        return;
      end
    end
  endtask

  function automatic bit bench_idle();
    return agents_idle() && !tx_active && !rx_active && credit_due[0].size() == 0 &&
           credit_due[1].size() == 0;
  endfunction

  task automatic wait_idle(int limit = 5000);
    longint start;
    start = now;
    while (!bench_idle()) begin
      @(tick);
      if (now - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d requests open, %0d/%0d queued, %0d/%0d pass-through missing",
                       limit, reqs.size(), to_slice[0].size(), to_slice[1].size(),
                       pass_expected[0].size(), pass_expected[1].size()));
        foreach (reqs[key])
          $display("  open: core %0d tag %0d %s line %h sent %0d answered %0d",
                   reqs[key].core, reqs[key].tag, op_name(CLS_REQ, reqs[key].op), reqs[key].line,
                   reqs[key].t_sent, reqs[key].answered);
        return;
      end
    end
    wait_cycles(8);
    if (in_free[CLS_REQ] != REQ_SLOTS || in_free[CLS_RSP] != RSP_SLOTS)
      fail($sformatf("slice holds input slots when idle: %0d of %0d request, %0d of %0d response free",
                     in_free[CLS_REQ], REQ_SLOTS, in_free[CLS_RSP], RSP_SLOTS));
  endtask

  task automatic wait_for_log(int cls, int opcode, line_addr_t line, int limit = 2000);
    longint start;
    bit     found;
    start = now;
    found = 1'b0;
    while (!found) begin
      foreach (slice_log[i])
        if (slice_log[i].hdr.cls == cls && slice_log[i].hdr.opcode == opcode && slice_log[i].line == line)
          found = 1'b1;
      if (!found) begin
        @(tick);
        if (now - start > limit) begin
          fail($sformatf("no %s for line %h in %0d cycles", op_name(cls, opcode), line, limit));
          return;
        end
      end
    end
  endtask

  function automatic int count_log(int cls, int opcode, line_addr_t line, int dest = -1);
    int n;
    n = 0;
    foreach (slice_log[i])
      if (slice_log[i].hdr.cls == cls && slice_log[i].hdr.opcode == opcode &&
          (slice_log[i].line == line || cls == CLS_RSP) && (dest < 0 || slice_log[i].hdr.dest == dest))
        n++;
    return n;
  endfunction

  // ==========================================================================
  // Background traffic, stepped once a cycle
  // ==========================================================================

  line_addr_t bg_lines [$];
  int         bg_cores [$];
  int         bg_percent          = 0;
  int         bg_pass_percent     = 0;
  int         bg_max_open         = 24;
  int         bg_withhold_percent = 0;

  function automatic void background_step();
    if (bg_pass_percent > 0 && int'($urandom_range(99)) < bg_pass_percent) begin
      int cls;
      cls = int'($urandom_range(1));
      if (to_slice[cls].size() < 6)
        queue_pass(cls, 1 + int'($urandom_range(cls ? 1 : 2)));
    end
    if (bg_withhold_percent > 0) begin
      for (int c = 0; c < 2; c++)
        if (withhold[c] ? int'($urandom_range(99)) < 4
                        : int'($urandom_range(999)) < bg_withhold_percent)
          withhold[c] = !withhold[c];
    end
    if (bg_percent > 0 && int'($urandom_range(99)) < bg_percent && reqs.size() < bg_max_open &&
        bg_lines.size() > 0 && bg_cores.size() > 0) begin
      int         core;
      line_addr_t line;
      int         choice;
      longint     owned [$];
      core   = bg_cores[$urandom_range(bg_cores.size() - 1)];
      line   = bg_lines[$urandom_range(bg_lines.size() - 1)];
      choice = int'($urandom_range(99));

      // Owners are few among the pairs, so a third of the steps act on one
      if (int'($urandom_range(99)) < 33) begin
        foreach (core_lines[key])
          if (core_lines[key].st == C_M && !core_lines[key].pend)
            owned.push_back(key);
        if (owned.size() > 0) begin
          longint key;
          key  = owned[$urandom_range(owned.size() - 1)];
          core = int'(key >> 32);
          line = line_addr_t'(key);
        end
      end
      if (!core_busy(core, line))
        case (core_state(core, line))
          C_I:
            void'(core_request(core, (choice < 65) ? OP_GETS : OP_GETM, line));
          C_S:
            if (choice < 40)
              void'(core_request(core, OP_GETM, line));
            else if (choice < 60)
              core_drop_shared(core, line);
          default:
            if (choice < 45)
              void'(core_request(core, OP_PUTM, line));
            else if (choice < 75)
              core_store(core, line);
        endcase
    end
  endfunction

  task automatic random_traffic(int cycles, line_addr_t lines [$], int cores [$], int percent,
                                int pass_percent = 0, int withhold_percent = 0);
    bg_lines            = lines;
    bg_cores            = cores;
    bg_percent          = percent;
    bg_pass_percent     = pass_percent;
    bg_withhold_percent = withhold_percent;
    wait_cycles(cycles);
    bg_percent          = 0;
    bg_pass_percent     = 0;
    bg_withhold_percent = 0;
    withhold[0]         = 1'b0;
    withhold[1]         = 1'b0;
  endtask

  function automatic line_addr_t random_line_in(int set, int mc = -1);
    logic [23:0] tag;
    tag = 24'($urandom);
    if (mc >= 0)
      tag[2:0] = 3'(mc);
    return make_line(int'(tag), set);
  endfunction

  function automatic int log_index(int cls, int opcode, line_addr_t line);
    foreach (slice_log[i])
      if (slice_log[i].hdr.cls == cls && slice_log[i].hdr.opcode == opcode && slice_log[i].line == line)
        return i;
    return -1;
  endfunction

  task automatic serve(int core, int op, line_addr_t line);
    wait_request(request(core, op, line));
  endtask

  // ==========================================================================
  // workload: sustained read hits
  // ==========================================================================

  task automatic run_workload();
    line_addr_t lines [$];
    int         hits;
    longint     first_answer;
    longint     last_answer;
    int         latency_max;
    real        gbps;
    keep_shared = 1'b0;
    cycle_limit = 8000;

    // Warm-up misses, one line in each of 64 sets
    for (int i = 0; i < 64; i++) begin
      lines.push_back(random_line_in(i));
      void'(request(i, OP_GETS, lines[i]));
      if (i % 4 == 3)
        wait_cycles(6);
    end
    wait_idle();

    // Measured window: one hit every two cycles
    answers.delete();
    retries_seen = 0;
    for (int n = 0; n < 480; n++) begin
      int         core;
      line_addr_t line;
      core = (n * 37) % CORES;
      line = lines[$urandom_range(lines.size() - 1)];
      while (core_busy(core, line))
        core = (core + 1) % CORES;
      void'(request(core, OP_GETS, line));
      wait_cycles(2);
    end
    wait_idle();

    hits         = 0;
    latency_max  = 0;
    first_answer = 1 << 40;
    last_answer  = 0;
    foreach (answers[i]) begin
      if (!answers[i].hit)
        continue;
      hits++;
      if (answers[i].t_answer < first_answer)
        first_answer = answers[i].t_answer;
      if (answers[i].t_answer > last_answer)
        last_answer = answers[i].t_answer;
      if (answers[i].latency > latency_max)
        latency_max = answers[i].latency;
    end
    if (hits != 480)
      fail($sformatf("%0d of 480 reads were answered as hits", hits));
    if (retries_seen != 0)
      fail($sformatf("%0d retries in the read-hit workload", retries_seen));
    gbps = (hits > 1 && last_answer > first_answer)
         ? real'((hits - 1) * 64) / (real'(last_answer - first_answer) * period_ns) : 0.0;
    $display("FIGURE read_hit_gbps %0.2f", gbps);
    $display("FIGURE read_hit_latency_max %0d", latency_max);
    $display("FIGURE express_latency_min %0d", exp_latency_min);
    $display("FIGURE express_latency_max %0d", exp_latency_max);
    $display("FIGURE cycles %0d", now);
    $display("workload: ring_in credits returned %0d to %0d cycles after the first flit",
             in_credit_delay_min, in_credit_delay_max);
    if (gbps < 34.0)
      fail($sformatf("read-hit bandwidth %0.2f GB/s, below 34", gbps));
    if (latency_max > 12)
      fail($sformatf("read-hit latency reached %0d cycles, above 12", latency_max));
  endtask

  // ==========================================================================
  // phases: hits in both cycle phases, each at 11 cycles
  // ==========================================================================

  task automatic run_phases();
    line_addr_t lines [$];
    int         gaps [8] = '{2, 2, 3, 3, 4, 5, 7, 16};
    int         even;
    int         odd;
    keep_shared = 1'b0;
    cycle_limit = 6000;
    for (int i = 0; i < 32; i++) begin
      lines.push_back(random_line_in(i * 4 + (i % 4)));
      void'(request(i, OP_GETS, lines[i]));
      if (i % 4 == 3)
        wait_cycles(6);
    end
    wait_idle();

    // Every hit takes the latency of the first, in either phase, and at most 12
    answers.delete();
    hit_latency_exact = -1;
    hit_latency_limit = 12;
    for (int n = 0; n < 300; n++) begin
      int core;
      core = (n * 11) % CORES;
      void'(request(core, OP_GETS, lines[$urandom_range(lines.size() - 1)]));
      wait_cycles(gaps[$urandom_range(7)]);
    end
    wait_idle();
    $display("phases: every hit took %0d cycles", hit_latency_exact);
    hit_latency_exact = 0;
    hit_latency_limit = 0;

    even = 0;
    odd  = 0;
    foreach (answers[i])
      if (answers[i].hit) begin
        if (answers[i].t_sent % 2 == 0)
          even++;
        else
          odd++;
      end
    $display("phases: %0d hits arrived in even cycles, %0d in odd cycles", even, odd);
    if (even + odd != 300)
      fail($sformatf("%0d of 300 reads were answered as hits", even + odd));
    if (even < 50 || odd < 50)
      fail("hits did not arrive in both phases");

    hits_behind(lines);
  endtask

  // Latencies of a hit alone and one cycle behind another request
  localparam int HIT_CYCLES        = 12;
  localparam int HIT_BEHIND_CYCLES = 13;

  function automatic int answer_latency(int key, longint t_sent);
    foreach (answers[i])
      if (answers[i].core == key / 256 && answers[i].t_sent == t_sent)
        return answers[i].latency;
    return -1;
  endfunction

  task automatic wait_sent(int key);
    longint start;
    start = now;
    while (reqs.exists(key) && reqs[key].t_sent < 0 && now - start < 100)
      @(tick);
    if (!reqs.exists(key) || reqs[key].t_sent < 0)
      fail($sformatf("bench: request of core %0d not sent in 100 cycles", key / 256));
  endtask

  function automatic void check_latency(int key, longint t_sent, int expected, string what);
    int latency;
    latency = answer_latency(key, t_sent);
    if (latency != expected)
      fail($sformatf("%s on ring_in in cycle %0d took %0d cycles, expected %0d", what, t_sent,
                     latency, expected));
  endfunction

  // Two requests queued in one cycle go on ring_in in consecutive cycles.
  // The first is a hit, or a read of a line whose miss waits for MemData,
  // which takes a lookup and gets Retry.
  task automatic hit_behind(int lead_core, line_addr_t lead_line, bit lead_hit, int core,
                            line_addr_t line);
    int     lead_key;
    int     key;
    longint lead_sent;
    longint sent;
    string  lead;
    lead_key = request(lead_core, OP_GETS, lead_line);
    key      = request(core, OP_GETS, line);
    if (!lead_hit)
      reqs[lead_key].expect_retry = 1'b1;
    wait_sent(lead_key);
    wait_sent(key);
    lead_sent = reqs[lead_key].t_sent;
    sent      = reqs[key].t_sent;
    if (sent != lead_sent + 1)
      fail($sformatf("bench: requests on ring_in in cycles %0d and %0d, not consecutive", lead_sent, sent));
    lead = lead_hit ? "a hit" : "a request that gets Retry";
    wait_request(key);
    check_latency(key, sent, HIT_BEHIND_CYCLES, {"hit one cycle behind ", lead});
    if (lead_hit) begin
      wait_request(lead_key);
      check_latency(lead_key, lead_sent, HIT_CYCLES, "hit one cycle ahead of another");
    end
  endtask

  task automatic hits_behind(line_addr_t lines [$]);
    line_addr_t busy;
    int         miss;
    int         key;
    int         tried [2][3];
    tried        = '{'{0, 0, 0}, '{0, 0, 0}};
    slice_log_on = 1'b1;
    answers.delete();
    for (int round = 0; round < 8; round++) begin
      int phase;
      wait_idle();
      if (round % 2 == 1)
        wait_cycles(1);

      // Alone
      key = request(round, OP_GETS, lines[round]);
      wait_sent(key);
      phase = int'(reqs[key].t_sent % 2);
      tried[phase][0]++;
      begin
        longint sent;
        sent = reqs[key].t_sent;
        wait_request(key);
        check_latency(key, sent, HIT_CYCLES, "hit with the pipeline free");
      end
      wait_idle();

      // Behind a hit
      wait_cycles(round % 2);
      hit_behind(8 + round, lines[8 + round], 1'b1, 16 + round, lines[16 + round]);
      tried[int'(answers[answers.size() - 1].t_sent % 2)][1]++;
      wait_idle();

      // Behind a request that gets Retry
      busy = random_line_in(2 + 4 * round);
      hold_memdata[busy] = 1'b1;
      miss = request(24 + round, OP_GETS, busy);
      wait_for_log(CLS_REQ, OP_MEMRD, busy);
      wait_cycles(8 + round % 2);
      hit_behind(32 + round, busy, 1'b0, 40 + round, lines[24 + round % 8]);
      tried[int'(answers[answers.size() - 1].t_sent % 2)][2]++;
      release_memdata(busy);
      wait_request(miss);
    end
    wait_idle();
    slice_log_on = 1'b0;
    $display("phases: hits alone at %0d cycles, one cycle behind a hit or a retried request at %0d, tried in even and odd cycles %0d/%0d, %0d/%0d, %0d/%0d",
             HIT_CYCLES, HIT_BEHIND_CYCLES, tried[0][0], tried[1][0], tried[0][1], tried[1][1],
             tried[0][2], tried[1][2]);
    for (int kind = 0; kind < 3; kind++)
      if (tried[0][kind] == 0 || tried[1][kind] == 0)
        fail($sformatf("bench: latency case %0d not tried in both phases", kind));
  endtask

  // ==========================================================================
  // misses: victims of every kind, write-back before read, fills
  // ==========================================================================

  task automatic check_order(line_addr_t victim, line_addr_t fill, bit with_memwr);
    int memwr_at;
    int memrd_at;
    memwr_at = log_index(CLS_REQ, OP_MEMWR, victim);
    memrd_at = log_index(CLS_REQ, OP_MEMRD, fill);
    if (memrd_at < 0)
      fail($sformatf("no MemRd for line %h", fill));
    if (with_memwr && memwr_at < 0)
      fail($sformatf("no MemWr for victim %h", victim));
    if (!with_memwr && memwr_at >= 0)
      fail($sformatf("MemWr for clean victim %h", victim));
    if (with_memwr && memwr_at > memrd_at)
      fail($sformatf("MemRd of %h before the MemWr of its victim %h", fill, victim));
  endtask

  int next_core = 0;

  // Reads of each line from cores that hold none of them, then a wait for
  // every answer
  task automatic read_all(line_addr_t lines [2]);
    int keys [2];
    for (int k = 0; k < 2; k++) begin
      while (core_state(next_core, lines[k]) != C_I || core_busy(next_core, lines[k]))
        next_core = (next_core + 9) % CORES;
      keys[k] = request(next_core, OP_GETS, lines[k]);
      next_core = (next_core + 9) % CORES;
    end
    for (int k = 0; k < 2; k++)
      wait_request(keys[k]);
  endtask

  function automatic void check_victim(line_addr_t victim [2], line_addr_t kept [2], string what);
    for (int k = 0; k < 2; k++)
      if (count_log(CLS_REQ, OP_INV, victim[k]) == 0 || count_log(CLS_REQ, OP_INV, kept[k]) != 0)
        fail($sformatf("%s in set %0d: %0d Inv for the line used less recently, %0d for the other",
                       what, set_of(victim[k]), count_log(CLS_REQ, OP_INV, victim[k]),
                       count_log(CLS_REQ, OP_INV, kept[k])));
  endfunction

  // Of two allowed ways, a miss evicts the one used less recently. Each
  // node of the tree is tried with a pair of ways on either side of it, in
  // an even and an odd set, with each way of the pair used last once. The
  // victims have sharers, so their Inv name them.
  task automatic plru_pairs();
    for (int node = 0; node < 15; node++) begin
      int         level;
      int         span;
      int         lower;
      int         upper;
      line_addr_t first [2];
      line_addr_t second [2];
      line_addr_t third [2];
      line_addr_t fourth [2];
      level = (node >= 7) ? 3 : (node >= 3) ? 2 : (node >= 1) ? 1 : 0;
      span  = 16 >> level;
      lower = (node + 1 - (1 << level)) * span;
      upper = lower + span / 2;
      for (int k = 0; k < 2; k++) begin
        first[k]  = random_line_in(16 + 2 * node + k);
        second[k] = random_line_in(16 + 2 * node + k);
        third[k]  = random_line_in(16 + 2 * node + k);
        fourth[k] = random_line_in(16 + 2 * node + k);
      end
      set_way_mask(16'(1 << lower));
      read_all(first);
      set_way_mask(16'(1 << upper));
      read_all(second);
      set_way_mask(16'((1 << lower) | (1 << upper)));
      read_all(second);
      read_all(first);
      slice_log.delete();
      read_all(third);
      check_victim(second, first, $sformatf("ways %0d and %0d, way %0d used last", lower, upper, lower));
      read_all(first);
      read_all(third);
      slice_log.delete();
      read_all(fourth);
      check_victim(first, third, $sformatf("ways %0d and %0d, way %0d used last", lower, upper, upper));
    end
    set_way_mask(16'hFFFF);
  endtask

  task automatic run_misses();
    line_addr_t lines [$];
    line_addr_t victims [$];
    line_addr_t pool [$];
    int         cores [$];
    store_percent = 100;
    cycle_limit   = 24000;
    set_way_mask(16'h0010);
    slice_log_on = 1'b1;

    // Clean victim with sharers
    for (int i = 0; i < 8; i++)
      lines.push_back(random_line_in(10 + i / 2, i % 8));
    serve(8, OP_GETS, lines[0]);
    serve(9, OP_GETS, lines[0]);
    slice_log.delete();
    serve(16, OP_GETS, lines[1]);
    if (count_log(CLS_REQ, OP_INV, lines[0]) != 8)
      fail($sformatf("clean victim: %0d Inv, expected 8", count_log(CLS_REQ, OP_INV, lines[0])));
    check_order(lines[0], lines[1], 1'b0);

    // Dirty victim
    serve(0, OP_GETM, lines[2]);
    serve(0, OP_PUTM, lines[2]);
    slice_log.delete();
    serve(24, OP_GETS, lines[3]);
    check_order(lines[2], lines[3], 1'b1);

    // Owned victim
    serve(1, OP_GETM, lines[4]);
    slice_log.delete();
    serve(32, OP_GETS, lines[5]);
    if (count_log(CLS_REQ, OP_FWDGETM, lines[4], 1) != 1)
      fail("owned victim was not recalled with one FwdGetM");
    check_order(lines[4], lines[5], 1'b1);

    // Dirty victim with sharers
    serve(2, OP_GETM, lines[6]);
    serve(40, OP_GETS, lines[6]);
    slice_log.delete();
    serve(48, OP_GETS, lines[7]);
    if (count_log(CLS_REQ, OP_INV, lines[6]) != 16)
      fail($sformatf("dirty shared victim: %0d Inv, expected 16", count_log(CLS_REQ, OP_INV, lines[6])));
    check_order(lines[6], lines[7], 1'b1);

    // Victims read back from memory
    for (int i = 0; i < 8; i += 2)
      serve(56, OP_GETS, lines[i]);
    set_way_mask(16'hFFFF);
    wait_idle();

    plru_pairs();

    // Whole sets with the way mask open
    for (int set = 0; set < 3; set++)
      for (int i = 0; i < 22; i++)
        pool.push_back(random_line_in(90 + set, i % 8));
    for (int c = 0; c < 12; c++)
      cores.push_back(c * 5);
    store_percent = 70;
    bg_max_open   = 12;
    random_traffic(5000, pool, cores, 45);
    wait_idle();
    slice_log_on = 1'b0;
  endtask

  // ==========================================================================
  // coherence: directed cases from the design review and the core rules
  // ==========================================================================

  task automatic run_coherence();
    line_addr_t x;
    line_addr_t v;
    line_addr_t y;
    int         first;
    int         second;
    line_t      forwarded;
    store_percent = 100;
    cycle_limit   = 12000;
    slice_log_on  = 1'b1;

    // Two sharers in one group, one upgrades: Inv to the other
    x = random_line_in(20);
    serve(0, OP_GETS, x);
    serve(1, OP_GETS, x);
    slice_log.delete();
    serve(0, OP_GETM, x);
    if (count_log(CLS_REQ, OP_INV, x, 1) != 1)
      fail("GetM of core 0: core 1 of the same group got no Inv");
    if (count_log(CLS_REQ, OP_INV, x, 0) != 0)
      fail("GetM of core 0: the requester got an Inv");
    if (count_log(CLS_REQ, OP_INV, x) != 7)
      fail($sformatf("GetM of core 0: %0d Inv, expected 7", count_log(CLS_REQ, OP_INV, x)));
    if (core_state(1, x) != C_I)
      fail("core 1 still holds the line after the upgrade of core 0");

    // Request to a victim during its eviction gets Retry
    set_way_mask(16'h0001);
    v = random_line_in(21);
    y = random_line_in(21);
    serve(8, OP_GETS, v);
    ack_delay_min = 60;
    ack_delay_max = 60;
    slice_log.delete();
    first = request(16, OP_GETS, y);
    wait_for_log(CLS_REQ, OP_INV, v);
    second = request(24, OP_GETS, v);
    reqs[second].expect_retry = 1'b1;
    wait_request(first);
    ack_delay_min = 0;
    ack_delay_max = 0;
    wait_request(second);
    set_way_mask(16'hFFFF);

    // Inv overtakes DataS: the reader answers InvAck and uses the data once
    x = random_line_in(22);
    serve(2, OP_GETS, x);
    rsp_delay_extra[40] = 80;
    first = request(40, OP_GETS, x);
    while (reqs.exists(first) && !reqs[first].answered)
      @(tick);
    second = request(48, OP_GETM, x);
    wait_request(second);
    wait_request(first);
    rsp_delay_extra.delete();
    if (core_state(40, x) != C_I)
      fail("reader kept a copy of DataS that an Inv overtook");
    if (inv_during_gets == 0)
      fail("the Inv did not overtake the DataS");
    serve(40, OP_GETS, x);

    // PutM crossing FwdGetM
    x = random_line_in(23);
    serve(56, OP_GETM, x);
    first  = request(64, OP_GETM, x);
    second = request(56, OP_PUTM, x);
    reqs[second].expect_retry = 1'b1;
    wait_request(first);
    wait_request(second);
    serve(72, OP_GETS, x);

    // PutM crossing FwdGetS
    x = random_line_in(24);
    serve(72, OP_GETM, x);
    first  = request(80, OP_GETS, x);
    second = request(72, OP_PUTM, x);
    reqs[second].expect_retry = 1'b1;
    wait_request(first);
    wait_request(second);
    serve(88, OP_GETM, x);

    // PutM retried behind a FwdGetS. The old owner answers the forward from
    // the data of its PutM, and the PutM sent again after Retry must get
    // WbAck and be discarded. It is sent again with other data, so that a
    // write of it shows in the reads that follow.
    x = random_line_in(26);
    serve(112, OP_GETM, x);
    forwarded = truth_value(x);
    slice_log.delete();
    rsp_delay_extra[112] = 60;
    first  = request(120, OP_GETS, x);
    second = request(112, OP_PUTM, x);
    reqs[second].expect_retry = 1'b1;
    while (reqs.exists(second) && reqs[second].t_sent < 0)
      @(tick);
    reqs[second].data = ~forwarded;
    wait_request(first);
    wait_request(second);
    rsp_delay_extra.delete();
    if (count_log(CLS_REQ, OP_FWDGETS, x, 112) != 1)
      fail("PutM behind a FwdGetS: no FwdGetS to the old owner");
    if (count_log(CLS_RSP, OP_RETRY, x, 112) != 1 || count_log(CLS_RSP, OP_WBACK, x, 112) != 1)
      fail($sformatf("PutM behind a FwdGetS: %0d Retry and %0d WbAck to the old owner, expected one each",
                     count_log(CLS_RSP, OP_RETRY, x, 112), count_log(CLS_RSP, OP_WBACK, x, 112)));
    serve(96, OP_GETS, x);
    foreach (slice_log[i])
      if (slice_log[i].hdr.cls == CLS_RSP && slice_log[i].hdr.opcode == OP_DATAS &&
          (slice_log[i].hdr.dest == 120 || slice_log[i].hdr.dest == 96) && slice_log[i].data != forwarded)
        fail($sformatf("PutM behind a FwdGetS: DataS to core %0d is not the forwarded line (word 0 %h, forwarded %h, PutM sent again %h)",
                       slice_log[i].hdr.dest, slice_log[i].data[31:0], forwarded[31:0], ~forwarded[31:0]));
    slice_log.delete();
    serve(88, OP_GETM, x);
    if (count_log(CLS_REQ, OP_INV, x) != 24)
      fail($sformatf("GetM after the discarded PutM: %0d Inv, expected 24 to groups 12, 14 and 15",
                     count_log(CLS_REQ, OP_INV, x)));

    // Forward overtakes DataM: the new owner holds it until its data arrives
    x = random_line_in(25);
    rsp_delay_extra[96] = 80;
    first = request(96, OP_GETM, x);
    while (reqs.exists(first) && !reqs[first].answered)
      @(tick);
    second = request(104, OP_GETM, x);
    wait_request(first);
    wait_request(second);
    rsp_delay_extra.delete();
    if (count_log(CLS_REQ, OP_FWDGETM, x, 96) != 1)
      fail("second GetM did not forward to the first owner");
    if (forwards_held == 0)
      fail("the forward did not overtake the DataM");

    run_case_files();
    wait_idle();
    slice_log_on = 1'b0;
  endtask

  // ==========================================================================
  // Directed case files: one step a line
  // ==========================================================================

  task automatic run_case_file(string path);
    int         fd;
    int         count;
    string      word;
    string      op;
    int         core;
    int         index;
    int         value;
    int         keys [int];
    line_addr_t names [int];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    $display("case file %s", path);
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word.substr(0, 0) == "#") begin
        void'($fgets(word, fd));
        continue;
      end
      case (word)
        "send": begin
          count = $fscanf(fd, "%d %s %d", core, op, index);
          if (!names.exists(index))
            names[index] = random_line_in(60 + index / 8);
          if (op != "GetS" && op != "GetM" && op != "PutM")
            fail($sformatf("%s: unknown request %s", path, op));
          else
            keys[core * 64 + index] = request(core, (op == "GetS") ? OP_GETS :
                                                    (op == "GetM") ? OP_GETM : OP_PUTM, names[index]);
        end
        "store": begin
          count = $fscanf(fd, "%d %d", core, index);
          if (names.exists(index))
            core_store(core, names[index]);
        end
        "retry": begin
          count = $fscanf(fd, "%d %d", core, index);
          if (keys.exists(core * 64 + index) && reqs.exists(keys[core * 64 + index]))
            reqs[keys[core * 64 + index]].expect_retry = 1'b1;
          else
            fail($sformatf("%s: no request of core %0d for line %0d to expect Retry for", path, core, index));
        end
        "hold": begin
          count = $fscanf(fd, "%d %d", core, value);
          rsp_delay_extra[core] = value;
        end
        "ackdelay": begin
          count = $fscanf(fd, "%d", value);
          ack_delay_min = value;
          ack_delay_max = value;
        end
        "mask": begin
          count = $fscanf(fd, "%h", value);
          set_way_mask(16'(value));
        end
        "wait": begin
          count = $fscanf(fd, "%d", value);
          wait_cycles(value);
        end
        "drain": begin
          wait_idle();
          rsp_delay_extra.delete();
        end
        default:
          fail($sformatf("%s: unknown step %s", path, word));
      endcase
    end
    $fclose(fd);
    wait_idle();
    rsp_delay_extra.delete();
    ack_delay_min = 0;
    ack_delay_max = 0;
    if (way_mask != 16'hFFFF)
      set_way_mask(16'hFFFF);
  endtask

  task automatic run_case_files();
    int    fd;
    string name;
    fd = $fopen("tests/cases/coherence.lst", "r");
    if (fd == 0) begin
      fail("tests/cases/coherence.lst cannot be read");
      return;
    end
    while ($fscanf(fd, "%s", name) == 1)
      run_case_file({"tests/cases/", name});
    $fclose(fd);
  endtask

  // ==========================================================================
  // ring: saturation with long messages and pass-through
  // ==========================================================================

  task automatic run_ring();
    line_addr_t pool [$];
    int         cores [$];
    int         long_pass;
    cycle_limit   = 12000;
    store_percent = 100;
    pass_one_slot = 1'b1;
    for (int set = 0; set < 2; set++)
      for (int i = 0; i < 20; i++)
        pool.push_back(random_line_in(100 + set * 4, i % 8));
    for (int c = 0; c < 16; c++)
      cores.push_back(c * 8 + c % 8);

    // Long pass-through messages of both classes, back to back
    for (int i = 0; i < 40; i++) begin
      queue_pass(CLS_REQ, 3);
      queue_pass(CLS_RSP, 2);
    end
    random_traffic(3500, pool, cores, 70, 70, 12);
    wait_idle(8000);
    long_pass = pass_seen;
    $display("ring: %0d pass-through messages in order, %0d to %0d cycles from ring_in to ring_out",
             long_pass, pass_latency_min, pass_latency_max);
    if (pass_latency_min != 3)
      fail($sformatf("pass-through took at least %0d cycles with the output free, not 3", pass_latency_min));
    if (long_pass < 800)
      fail($sformatf("only %0d pass-through messages went through", long_pass));
    pass_one_slot = 1'b0;
  endtask

  // ==========================================================================
  // writeback: dirty victims stalled on request credits, hits go on
  // ==========================================================================

  task automatic run_writeback();
    line_addr_t hit_lines [$];
    line_addr_t miss_lines [$];
    int         miss_keys [$];
    int         hit_keys [$];
    int         stalled;
    store_percent = 100;
    keep_shared   = 1'b0;
    cycle_limit   = 10000;
    set_way_mask(16'h0003);

    // Two dirty lines in each of six sets
    for (int set = 40; set < 46; set++)
      for (int way = 0; way < 2; way++) begin
        line_addr_t line;
        line = random_line_in(set);
        serve(set - 40, OP_GETM, line);
        serve(set - 40, OP_PUTM, line);
      end
    for (int i = 0; i < 24; i++) begin
      hit_lines.push_back(random_line_in(64 + i));
      void'(request(i, OP_GETS, hit_lines[i]));
    end
    wait_idle();

    // Request credits withheld: victims wait, hits must not. The fills that
    // got out before the credits ran out land before the hits start.
    mc_latency_min    = 20;
    mc_latency_max    = 24;
    withhold[CLS_REQ] = 1'b1;
    for (int set = 40; set < 46; set++) begin
      miss_lines.push_back(random_line_in(set));
      miss_keys.push_back(request(100 + set - 40, OP_GETS, miss_lines[set - 40]));
    end
    wait_cycles(150);
    hit_latency_limit = 12;
    for (int n = 0; n < 200; n++) begin
      hit_keys.push_back(request(8 + (n * 13) % 90, OP_GETS, hit_lines[$urandom_range(23)]));
      wait_cycles(3);
    end
    foreach (hit_keys[i])
      wait_request(hit_keys[i], 400);
    stalled = 0;
    foreach (miss_keys[i])
      if (reqs.exists(miss_keys[i]))
        stalled++;
    $display("writeback: 200 hits served while %0d misses waited for request credits", stalled);
    if (stalled < 3)
      fail($sformatf("only %0d misses were held by the withheld credits", stalled));
    hit_latency_limit = 0;
    withhold[CLS_REQ] = 1'b0;
    wait_idle();

    // MemWr and one-flit requests take turns. Three MemRd use up the slots
    // that the withheld credits leave, so two MemWr and two MemRd wait
    // together for the credits to return.
    set_way_mask(16'h0001);
    for (int i = 0; i < 2; i++) begin
      line_addr_t line;
      line = random_line_in(50 + i);
      serve(i, OP_GETM, line);
      serve(i, OP_PUTM, line);
    end
    slice_log_on      = 1'b1;
    withhold[CLS_REQ] = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(request(10 + i, OP_GETS, random_line_in(53 + i)));
    wait_cycles(150);
    slice_log.delete();
    for (int i = 0; i < 4; i++)
      void'(request(20 + i, OP_GETS, random_line_in((i < 2) ? 50 + i : 56 + i)));
    wait_cycles(200);
    foreach (slice_log[i])
      if (slice_log[i].hdr.cls == CLS_REQ)
        fail($sformatf("%s sent with one downstream slot free", op_name(CLS_REQ, slice_log[i].hdr.opcode)));
    withhold[CLS_REQ] = 1'b0;
    wait_idle();
    begin
      int kinds [$];
      foreach (slice_log[i])
        if (slice_log[i].hdr.cls == CLS_REQ)
          kinds.push_back(slice_log[i].hdr.opcode == OP_MEMWR);
      if (kinds.size() != 6)
        fail($sformatf("%0d requests after the credits returned, expected 6", kinds.size()));
      else
        for (int i = 0; i < 3; i++)
          if (kinds[i] == kinds[i + 1]) begin
            string kind;
            kind = "one-flit";
            if (kinds[i])
              kind = "MemWr";
            fail($sformatf("requests %0d and %0d after the credits returned are both %s", i, i + 1, kind));
          end
    end
    slice_log_on = 1'b0;
    set_way_mask(16'hFFFF);
  endtask

  // ==========================================================================
  // reset_core: core reset in mid-traffic
  // ==========================================================================

  int first_access_delay = 0;

  // The first request is on ring_in in the cycle in which the ring stop
  // leaves the reset, and a STATUS read waits through it
  task automatic first_access_after_core_reset(real offset, bit with_axi = 1'b0);
    int          key;
    int          saved_percent;
    int          saved_pass;
    logic [31:0] value;
    logic [1:0]  resp;
    line_addr_t  line;
    saved_percent   = bg_percent;
    saved_pass      = bg_pass_percent;
    bg_percent      = 0;
    bg_pass_percent = 0;
    core_reset_assert(offset, with_axi);
    axi_post_read(REG_STATUS, 1'b1);
    core_reset_release(RESET_MIN, with_axi);
    line = random_line_in(3);
    if (first_access_delay > 0)
      wait_cycles(first_access_delay + 2);
    key = request(5, OP_GETS, line);
    while (reqs.exists(key) && reqs[key].t_sent < 0)
      @(tick);
    bg_percent      = saved_percent;
    bg_pass_percent = saved_pass;
    $display("reset_core: core reset from cycle %0d to %0d, request sent in cycle %0d",
             core_assert_cycle, core_release_cycle, reqs[key].t_sent);
    if (reqs[key].t_sent != core_release_cycle + 3 + first_access_delay)
      fail($sformatf("first request after the core reset sent in cycle %0d, expected %0d",
                     reqs[key].t_sent, core_release_cycle + 3 + first_access_delay));

    axi_wait_read(REG_STATUS, value, resp);
    check_first_transfer(1'b1, "core reset");
    if (ar_cycle - core_release_cycle < INIT_CYCLES)
      fail($sformatf("AXI4-Lite read accepted %0d cycles after the core reset, during initialisation",
                     ar_cycle - core_release_cycle));
    if (value !== 32'h1 || resp !== RESP_OKAY)
      fail($sformatf("STATUS reads %h (response %0d) after initialisation", value, resp));
    wait_request(key);
    check_reg(REG_WAY_MASK, 32'hFFFF, "after the core reset");
    check_reg(REG_MC_NODE0 + 12'h8, 32'h102, "after the core reset");
  endtask

  // A write cut by a core reset. One taken before or during the reset leaves
  // the register at its reset value, with or without its B. One not yet
  // taken waits for the initialisation, is taken at the first divided edge
  // with ready and takes effect.
  task automatic core_reset_in_write();
    int counts [3];
    counts = '{default: 0};
    for (int k = 0; k < 14; k++) begin
      logic [15:0] mask;
      longint      taken;
      bit          waiting;
      bit          aw_before;
      string       what;
      mask = 16'h0F0F ^ 16'(16'h0110 << (k % 8));
      what = $sformatf("core reset %0d cycles into a write", k);
      axi_post_write(REG_WAY_MASK, {16'h0, mask}, 4'hF, k % 3);
      wait_cycles(k);
      core_reset_assert(0.25);
      core_reset_release(RESET_MIN);
      aw_before = aw_done;
      while (!(wr_finished && aw_done && w_done) &&
             now < core_release_cycle + INIT_CYCLES + 60)
        @(tick);
      if (!(aw_done && w_done)) begin
        fail($sformatf("%s: write not taken after the initialisation", what));
        wr_busy      = 1'b0;
        wr_abandoned = 1'b1;
        continue;
      end
      taken = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
      if (taken < core_release_cycle) begin
        counts[0]++;
        if (!wr_finished) begin
          counts[1]++;
          wr_busy      = 1'b0;
          wr_abandoned = 1'b1;
        end
        way_mask = 16'hFFFF;
      end else begin
        counts[2]++;
        if (taken - core_release_cycle < INIT_CYCLES)
          fail($sformatf("%s: write taken %0d cycles after the reset, during the initialisation",
                         what, taken - core_release_cycle));
        if (!aw_before && wr_mode == 0)
          check_first_transfer(1'b0, what);
        if (!wr_finished || wr_resp !== RESP_OKAY)
          fail($sformatf("%s: write taken after the initialisation answered %0s", what,
                         wr_finished ? $sformatf("%0d", wr_resp) : "nothing"));
        way_mask = mask;
      end
      ready_watch = 1'b0;
      check_reg(REG_WAY_MASK, {16'h0, way_mask}, what);
    end
    $display("reset_core: writes cut by a core reset, %0d taken before it (%0d of them without B), %0d taken after the initialisation",
             counts[0], counts[1], counts[2]);
    if (counts[0] == 0 || counts[2] == 0)
      fail("bench: the core reset did not fall both before and after a write was taken");
    set_way_mask(16'hFFFF);
  endtask

  task automatic run_reset_core();
    line_addr_t pool [$];
    int         cores [$];
    cycle_limit = 8000;
    for (int set = 0; set < 3; set++)
      for (int i = 0; i < 14; i++)
        pool.push_back(random_line_in(set * 33, i % 8));
    for (int c = 0; c < 16; c++)
      cores.push_back(c * 3);
    set_way_mask(16'h0F0F);
    write_reg(REG_MC_NODE0 + 12'h8, 32'h102);

    bg_lines        = pool;
    bg_cores        = cores;
    bg_percent      = 60;
    bg_pass_percent = 20;
    wait_cycles(700);
    first_access_after_core_reset(0.25);
    wait_cycles(500);
    first_access_after_core_reset(0.75);
    bg_percent      = 0;
    bg_pass_percent = 0;
    wait_idle();
    core_reset_in_write();
  endtask

  // ==========================================================================
  // reset_axi: AXI4-Lite reset alone and with the core reset
  // ==========================================================================

  task automatic run_reset_axi();
    line_addr_t  pool [$];
    int          cores [$];
    logic [31:0] value;
    logic [1:0]  resp;
    logic [8:0]  old_node;
    logic [8:0]  new_node;
    int          answers_before;
    int          answers_in_reset;
    int          outcomes [4][2];
    cycle_limit = 12000;
    for (int set = 0; set < 2; set++)
      for (int i = 0; i < 12; i++)
        pool.push_back(random_line_in(set * 50 + 7, (i % 4 == 1) ? 0 : i % 4));
    for (int c = 0; c < 12; c++)
      cores.push_back(c * 10);
    bg_lines        = pool;
    bg_cores        = cores;
    bg_percent      = 50;
    bg_pass_percent = 10;

    set_way_mask(16'h0FF0);
    write_reg(REG_MC_NODE0 + 12'h4, 32'h141);
    mc_node[1] = 9'h141;
    answers_in_reset = 0;

    // Reset in each cycle of a write. A write answered before the reset has
    // reached its register, and one never presented cannot have.
    outcomes = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
    for (int k = 0; k < 12; k++) begin
      bit answered;
      bit presented;
      old_node     = mc_node[5];
      new_node     = 9'(old_node ^ (9'h011 << (k % 4)));
      axi_post_write(REG_MC_NODE0 + 12'h14, {23'h0, new_node}, 4'hF, k % 3);
      wait_cycles(k);
      answers_before = data_answers;
      answered  = wr_finished;
      presented = wr_busy || wr_finished;
      axi_reset_assert();
      axi_post_read(REG_MC_NODE0 + 12'h14, 1'b1);
      axi_reset_release(RESET_MIN);
      axi_wait_read(REG_MC_NODE0 + 12'h14, value, resp);
      check_first_transfer(1'b1, "AXI4-Lite reset in a write");
      answers_in_reset += data_answers - answers_before;
      if (resp !== RESP_OKAY || (value !== {23'h0, old_node} && value !== {23'h0, new_node}))
        fail($sformatf("MC_NODE5 reads %h after a write cut by the AXI4-Lite reset (old %h, new %h)",
                       value, old_node, new_node));
      else if (answered && value !== {23'h0, new_node})
        fail($sformatf("MC_NODE5 lost a write answered before the AXI4-Lite reset (reads %h, written %h)",
                       value, new_node));
      else if (!presented && value !== {23'h0, old_node})
        fail($sformatf("MC_NODE5 took a write that the AXI4-Lite reset stopped before it was presented (reads %h)",
                       value));
      outcomes[{answered, presented}][value === {23'h0, new_node}]++;
      mc_node[5] = value[8:0];
      check_reg(REG_WAY_MASK, 32'h0FF0, "after the AXI4-Lite reset");
      check_reg(REG_MC_NODE0 + 12'h4, 32'h141, "after the AXI4-Lite reset");
    end

    $display("reset_axi: writes cut by the AXI4-Lite reset, taken and lost: %0d and %0d before they were presented, %0d and %0d in progress, %0d and %0d after their B",
             outcomes[0][1], outcomes[0][0], outcomes[1][1], outcomes[1][0], outcomes[3][1], outcomes[3][0]);
    if (outcomes[0][0] == 0 || outcomes[1][0] + outcomes[1][1] == 0 || outcomes[3][1] == 0)
      fail("bench: the AXI4-Lite reset did not fall before, during and after a write");

    // Reset in each cycle of a read
    for (int k = 0; k < 10; k++) begin
      logic [31:0] node;
      node = 32'h106 ^ (32'h040 << (k % 3));
      axi_post_read(REG_ID);
      wait_cycles(k);
      answers_before = data_answers;
      axi_reset_assert();
      if (rd_finished && rd_data !== 32'h4C4C4331)
        fail($sformatf("ID read %h", rd_data));
      axi_post_write(REG_MC_NODE0 + 12'h18, node, 4'hF, k % 3, 1'b1);
      axi_reset_release(RESET_MIN);
      axi_wait_write(REG_MC_NODE0 + 12'h18, resp);
      if (k % 3 != 2)
        check_first_transfer(1'b0, "AXI4-Lite reset in a read");
      answers_in_reset += data_answers - answers_before;
      if (resp !== RESP_OKAY)
        fail($sformatf("first write after the AXI4-Lite reset answered %0d", resp));
      mc_node[6] = node[8:0];
      check_reg(REG_MC_NODE0 + 12'h18, node, "after the first write after the AXI4-Lite reset");
      check_reg(REG_ID, 32'h4C4C4331, "after the AXI4-Lite reset");
    end
    $display("reset_axi: %0d cache answers while the AXI4-Lite reset was held", answers_in_reset);
    if (answers_in_reset == 0)
      fail("cache traffic stopped during the AXI4-Lite reset");

    // Both resets together at the minimum length
    first_access_after_core_reset(0.25, 1'b1);
    check_reg(REG_WAY_MASK, 32'hFFFF, "after both resets");
    check_reg(REG_MC_NODE0 + 12'h4, 32'h101, "after both resets");
    check_reg(REG_STATUS, 32'h1, "after both resets");
    wait_cycles(400);
    bg_percent      = 0;
    bg_pass_percent = 0;
    wait_idle();
  endtask

  // ==========================================================================
  // errors: injection, counts, logs and clears
  // ==========================================================================

  task automatic run_errors();
    line_addr_t  x;
    logic [31:0] log_value;
    logic [1:0]  resp;
    store_percent = 0;
    cycle_limit   = 110000;
    set_way_mask(16'h0020);

    // Single tag error, corrected on each lookup
    x = random_line_in(30);
    serve(0, OP_GETM, x);
    write_reg(REG_TAG_INJECT, 32'h0000_0001);
    tag_inject = 32'h1;
    check_reg(REG_TAG_INJECT, 32'h1);
    serve(0, OP_PUTM, x);
    tag_inject = 32'h0;
    check_reg(REG_TAG_INJECT, 32'h0, "after the tag write");
    serve(8, OP_GETS, x);
    serve(16, OP_GETS, x);
    serve(24, OP_GETS, x);
    check_reg(REG_TAG_ERR_CNT, 32'h0000_0003, "after three lookups of a single error");
    check_reg(REG_TAG_ERR_LOG, 32'h8000_0000 | (5 << 7) | 30);
    check_reg(REG_DATA_ERR_CNT, 32'h0);
    write_reg(REG_ERR_CLEAR, 32'h1);
    check_reg(REG_TAG_ERR_CNT, 32'h0, "after ERR_CLEAR");
    check_reg(REG_TAG_ERR_LOG, 32'h0, "after ERR_CLEAR");

    // Single errors in two ways of one set: one lookup counts both and logs the lower way
    x = random_line_in(34);
    serve(0, OP_GETM, x);
    write_reg(REG_TAG_INJECT, 32'h0000_0004);
    serve(0, OP_PUTM, x);
    set_way_mask(16'h0200);
    begin
      line_addr_t other;
      other = random_line_in(34);
      serve(0, OP_GETM, other);
      write_reg(REG_TAG_INJECT, 32'h0010_0000);
      serve(0, OP_PUTM, other);
      write_reg(REG_ERR_CLEAR, 32'h1);
      serve(8, OP_GETS, x);
      check_reg(REG_TAG_ERR_CNT, 32'h0000_0002, "after one lookup of a set with two single errors");
      check_reg(REG_TAG_ERR_LOG, 32'h8000_0000 | (5 << 7) | 34, "after errors in ways 5 and 9");
      serve(16, OP_GETS, other);
      check_reg(REG_TAG_ERR_CNT, 32'h0000_0004, "after two lookups of a set with two single errors");
    end
    set_way_mask(16'h0020);
    write_reg(REG_ERR_CLEAR, 32'h1);

    // Double tag error: the way reads as invalid, the line is fetched again
    x = random_line_in(31);
    serve(0, OP_GETM, x);
    write_reg(REG_TAG_INJECT, 32'h0000_0003);
    serve(0, OP_PUTM, x);
    home[x].st = 0;
    slice_log_on = 1'b1;
    slice_log.delete();
    serve(8, OP_GETS, x);
    if (count_log(CLS_REQ, OP_MEMRD, x) != 1)
      fail("line with an uncorrectable tag was not read again from memory");
    slice_log_on = 1'b0;
    // The miss and the fill both read the set before the fill rewrites the way
    axi_read(REG_TAG_ERR_CNT, log_value, resp);
    if (log_value !== 32'h0001_0000 && log_value !== 32'h0002_0000)
      fail($sformatf("TAG_ERR_CNT reads %h after a miss on a double error, expected one or two uncorrectable",
                     log_value));
    check_reg(REG_TAG_ERR_LOG, 32'h8000_0000 | (1 << 11) | (5 << 7) | 31);
    write_reg(REG_ERR_CLEAR, 32'h1);

    // Data errors of one, two and three bits in word 0 of beat 0
    x = random_line_in(32);
    log_value = 32'h8000_0000 | (1 << 10) | (((8 << 3) | 2) << 2) | 0;
    for (int bits = 1; bits <= 3; bits++) begin
      serve(0, OP_GETM, x);
      write_reg(REG_DATA_INJECT, bits);
      check_reg(REG_DATA_INJECT, bits);
      serve(0, OP_PUTM, x);
      check_reg(REG_DATA_INJECT, 32'h0, "after the line write");
      write_reg(REG_ERR_CLEAR, 32'h2);
      check_reg(REG_DATA_ERR_CNT, 32'h0, "after ERR_CLEAR");
      check_reg(REG_DATA_ERR_LOG, 32'h0, "after ERR_CLEAR");
      if (bits == 3)
        truth[x] = truth_value(x) ^ 512'hB;
      serve(8, OP_GETS, x);
      serve(16, OP_GETS, x);
      if (bits < 3) begin
        check_reg(REG_DATA_ERR_CNT, 32'h0000_0002, $sformatf("after two reads of a %0d-bit error", bits));
        check_reg(REG_DATA_ERR_LOG, log_value, $sformatf("after a %0d-bit error", bits));
        write_reg(REG_ERR_CLEAR, 32'h1);
        check_reg(REG_DATA_ERR_CNT, 32'h0000_0002, "after a clear of the tag counts only");
        check_reg(REG_DATA_ERR_LOG, log_value, "after a clear of the tag log only");
      end else begin
        check_reg(REG_DATA_ERR_CNT, 32'h0002_0000, "after two reads of a 3-bit error");
        check_reg(REG_DATA_ERR_LOG, log_value | (1 << 13), "after a 3-bit error");
      end
      check_reg(REG_TAG_ERR_CNT, 32'h0);
    end
    write_reg(REG_ERR_CLEAR, 32'h3);
    check_reg(REG_DATA_ERR_CNT, 32'h0, "after ERR_CLEAR");
    set_way_mask(16'hFFFF);

    // Single errors planted from way 15 down to way 1: each lookup counts
    // every way with an error and logs the lowest. Then the corrected count
    // saturates, fifteen a lookup of the clean line in way 0.
    begin
      line_addr_t  line;
      int          lookups;
      for (int way = 15; way >= 1; way--) begin
        line = random_line_in(36);
        set_way_mask(16'h1 << way);
        serve(way, OP_GETM, line);
        write_reg(REG_TAG_INJECT, 32'h1 << ((way * 5) % 32));
        serve(way, OP_PUTM, line);
        write_reg(REG_ERR_CLEAR, 32'h1);
        serve(way + 16, OP_GETS, line);
        check_reg(REG_TAG_ERR_CNT, 32'(16 - way), $sformatf("after a lookup with errors in ways %0d to 15", way));
        check_reg(REG_TAG_ERR_LOG, 32'h8000_0000 | (way << 7) | 36,
                  $sformatf("after a lookup with errors in ways %0d to 15", way));
      end
      x = random_line_in(36);
      keep_shared = 1'b0;
      set_way_mask(16'h0001);
      serve(0, OP_GETS, x);
      set_way_mask(16'hFFFF);
      write_reg(REG_ERR_CLEAR, 32'h1);
      serve(1, OP_GETS, x);
      serve(2, OP_GETS, x);
      check_reg(REG_TAG_ERR_CNT, 32'd30, "after two lookups of a set with fifteen single errors");
      check_reg(REG_TAG_ERR_LOG, 32'h8000_0000 | (1 << 7) | 36, "after errors in ways 1 to 15");
      lookups = 2;
      while (lookups < 4368) begin
        int core;
        core = (lookups * 37) % CORES;
        while (core_busy(core, x))
          core = (core + 1) % CORES;
        void'(request(core, OP_GETS, x));
        lookups++;
        wait_cycles(2);
      end
      wait_idle();
      check_reg(REG_TAG_ERR_CNT, 32'h0000_FFF0, "after 4368 lookups with fifteen single errors");
      serve(3, OP_GETS, x);
      check_reg(REG_TAG_ERR_CNT, 32'h0000_FFFF, "at the saturation value");
      serve(4, OP_GETS, x);
      check_reg(REG_TAG_ERR_CNT, 32'h0000_FFFF, "after a lookup at saturation");
      write_reg(REG_ERR_CLEAR, 32'h3, RESP_OKAY, 4'b1110);
      check_reg(REG_TAG_ERR_CNT, 32'h0000_FFFF, "after ERR_CLEAR without a strobe on byte 0");
      write_reg(REG_ERR_CLEAR, 32'h1, RESP_OKAY, 4'b0001);
      check_reg(REG_TAG_ERR_CNT, 32'h0, "after ERR_CLEAR");
      keep_shared = 1'b1;
    end

    // Unexpected messages are dropped and counted
    queue_unexpected(CLS_REQ, 9, 1, 1);
    queue_unexpected(CLS_REQ, 15, 2, 1);
    queue_unexpected(CLS_RSP, 7, 3, 1);
    queue_unexpected(CLS_RSP, OP_INVACK, 250, 1);
    queue_unexpected(CLS_RSP, OP_MEMDATA, 251, 2);
    queue_unexpected(CLS_RSP, OP_FWDDATA, 252, 2);
    queue_unexpected(CLS_RSP, OP_RETRY, 0, 1);
    queue_unexpected(CLS_REQ, OP_INV, 0, 1);
    queue_unexpected(CLS_REQ, OP_MEMWR, 4, 3);
    queue_unexpected(CLS_REQ, 11, 5, 2);
    queue_unexpected(CLS_REQ, OP_MEMRD, 6, 1);
    queue_unexpected(CLS_REQ, 13, 7, 3);
    wait_idle();
    check_reg(REG_PROTO_ERR_CNT, proto_expected, "after unexpected messages");

    // Answers with the tag of an entry that awaits another kind of answer
    begin
      line_addr_t line;
      int         key;
      int         tag;
      slice_log_on = 1'b1;
      slice_log.delete();
      line = random_line_in(38);
      hold_memdata[line] = 1'b1;
      key = request(9, OP_GETS, line);
      wait_for_log(CLS_REQ, OP_MEMRD, line);
      tag = slice_log[log_index(CLS_REQ, OP_MEMRD, line)].hdr.tag;
      queue_unexpected(CLS_RSP, OP_INVACK, tag, 1);
      queue_unexpected(CLS_RSP, OP_FWDDATA, tag, 2);
      wait_cycles(40);
      release_memdata(line);
      wait_request(key);

      line = random_line_in(39);
      serve(16, OP_GETS, line);
      ack_delay_min = 60;
      ack_delay_max = 60;
      key = request(24, OP_GETM, line);
      wait_for_log(CLS_REQ, OP_INV, line);
      tag = slice_log[log_index(CLS_REQ, OP_INV, line)].hdr.tag;
      queue_unexpected(CLS_RSP, OP_MEMDATA, tag, 2);
      queue_unexpected(CLS_RSP, OP_FWDDATA, tag, 2);
      wait_request(key);

      line = random_line_in(40);
      serve(32, OP_GETM, line);
      key = request(40, OP_GETS, line);
      wait_for_log(CLS_REQ, OP_FWDGETS, line);
      tag = slice_log[log_index(CLS_REQ, OP_FWDGETS, line)].hdr.tag;
      queue_unexpected(CLS_RSP, OP_INVACK, tag, 1);
      queue_unexpected(CLS_RSP, OP_MEMDATA, tag, 2);
      wait_request(key);
      ack_delay_min = 0;
      ack_delay_max = 0;
      slice_log_on  = 1'b0;
    end
    wait_idle();
    check_reg(REG_PROTO_ERR_CNT, proto_expected, "after answers that their entries do not await");
    serve(9, OP_GETS, x);
    check_reg(REG_PROTO_ERR_CNT, proto_expected, "after normal traffic");

    // PROTO_ERR_CNT up to its saturation value and past it
    unexpected_flood(65534 - proto_expected);
    wait_idle();
    check_reg(REG_PROTO_ERR_CNT, 32'h0000_FFFE, "after 65,534 unexpected messages");
    unexpected_flood(1);
    wait_idle();
    check_reg(REG_PROTO_ERR_CNT, 32'h0000_FFFF, "after 65,535 unexpected messages");
    unexpected_flood(100);
    wait_idle();
    check_reg(REG_PROTO_ERR_CNT, 32'h0000_FFFF, "after 100 unexpected messages at saturation");
    write_reg(REG_ERR_CLEAR, 32'h3);
    check_reg(REG_PROTO_ERR_CNT, 32'h0000_FFFF, "after ERR_CLEAR, which leaves it");
  endtask

  // One-flit messages with opcodes that no message uses, in both classes,
  // so that the link carries one in nearly every cycle
  task automatic unexpected_flood(int count);
    while (count > 0) begin
      for (int c = 0; c < 2; c++)
        if (count > 0 && to_slice[c].size() < 2) begin
          queue_unexpected(c, (c == CLS_REQ) ? 9 : 12, 0, 1);
          count--;
        end
      @(tick);
    end
  endtask

  // ==========================================================================
  // faults: SRAM read faults in every bank and word
  // ==========================================================================

  int unsigned fault_seed;
  int unsigned fault_bits = 1;
  bit          faults_on  = 1'b0;

  // The pattern of the macro models under +sram_fault_seed. Bit i of a data
  // macro is data bit i of its word, and bits 15:0 and 31:16 of a check
  // macro are the check bits of words 0 and 1.
  function automatic logic [127:0] data_fault(int row);
    logic [7:0]   key;
    logic [127:0] mask;
    mask = '0;
    key  = 8'(row) * 8'h9D + 8'(fault_seed) * 8'h3B;
    if (!key[7])
      for (int i = 0; i < int'(fault_bits); i++)
        mask[7'(key[6:0] + 7'(i))] = 1'b1;
    return mask;
  endfunction

  function automatic logic [31:0] check_fault(int row);
    logic [7:0]  key;
    logic [31:0] mask;
    mask = '0;
    key  = 8'(row) * 8'h35 + 8'(fault_seed) * 8'h71 + 8'h5A;
    if (key[7:6] == 2'b00)
      for (int i = 0; i < int'(fault_bits); i++)
        mask[5'(key[4:0] + 5'(i))] = 1'b1;
    return mask;
  endfunction

  typedef struct {
    int       bank;
    int       row;
    int       half;
    int       corrected;
    int       uncorrectable;
    bit [1:0] error [2];
    bit [1:0] bad [2];
  } placed_t;

  placed_t placed [line_addr_t];
  int      data_corrected_expected     = 0;
  int      data_uncorrectable_expected = 0;
  bit      fault_data_reached  [4][2][128];
  bit      fault_check_reached [4][2][16];
  int      words_corrected     [4][2];
  int      words_uncorrectable [4][2];

  // A line read from the bank leaves as decoded from its faulted words, so
  // its answer differs from the latest value where a word is uncorrectable
  // or wrongly corrected
  function automatic void place_line(line_addr_t line, int bank, int row, int half);
    placed_t      p;
    line_t        value;
    line_t        sent;
    logic [127:0] data_mask;
    logic [31:0]  check_mask;
    p.bank          = bank;
    p.row           = row;
    p.half          = half;
    p.corrected     = 0;
    p.uncorrectable = 0;
    value      = truth_value(line);
    data_mask  = data_fault(row);
    check_mask = check_fault(row);
    for (int beat = 0; beat < 2; beat++) begin
      p.error[beat] = '0;
      p.bad[beat]   = '0;
      for (int word = 0; word < 2; word++) begin
        logic [127:0] data;
        decoded_t     out;
        data = value[256 * beat + 128 * word +: 128];
        out  = bch_decode(data ^ data_mask, bch_check(data) ^ check_mask[16 * word +: 16]);
        sent[256 * beat + 128 * word +: 128] = out.data;
        p.error[beat][word] = out.corrected || out.uncorrectable;
        p.bad[beat][word]   = out.uncorrectable;
        p.corrected     += int'(out.corrected);
        p.uncorrectable += int'(out.uncorrectable);
        words_corrected[bank][word]     += int'(out.corrected);
        words_uncorrectable[bank][word] += int'(out.uncorrectable);
        for (int i = 0; i < 128; i++)
          if (data_mask[i])
            fault_data_reached[bank][word][i] = 1'b1;
        for (int i = 0; i < 16; i++)
          if (check_mask[16 * word + i])
            fault_check_reached[bank][word][i] = 1'b1;
      end
    end
    if (sent != value)
      slice_flip[line] = sent ^ value;
    placed[line] = p;
  endfunction

  function automatic void count_read(line_addr_t line);
    data_corrected_expected     += placed[line].corrected;
    data_uncorrectable_expected += placed[line].uncorrectable;
  endfunction

  function automatic logic [31:0] data_log_entry(placed_t p, int beat, int word);
    return 32'h8000_0000 | (32'(p.bad[beat][word]) << 13) | (32'(word) << 12) | (32'(beat) << 11) |
           (32'(p.half) << 10) | (32'(p.row) << 2) | 32'(p.bank);
  endfunction

  function automatic logic [31:0] data_count_expected();
    return {16'(data_uncorrectable_expected), 16'(data_corrected_expected)};
  endfunction

  // The log holds an error of the last beat that had one. The specification
  // does not order the two words of one beat, so either word that has an
  // error is accepted there.
  task automatic check_data_log(line_addr_t line, inout logic [31:0] last_log);
    placed_t     p;
    logic [31:0] value;
    logic [1:0]  resp;
    int          beat;
    bit          found;
    p    = placed[line];
    beat = (p.error[1] != 0) ? 1 : 0;
    axi_read(REG_DATA_ERR_LOG, value, resp);
    if (p.error[beat] == 0) begin
      if (value !== last_log)
        fail($sformatf("DATA_ERR_LOG reads %h after a read of line %h without errors, expected %h",
                       value, line, last_log));
      return;
    end
    found = 1'b0;
    for (int word = 0; word < 2; word++)
      if (p.error[beat][word] && value === data_log_entry(p, beat, word))
        found = 1'b1;
    if (!found)
      fail($sformatf("DATA_ERR_LOG reads %h after a read of line %h (bank %0d row %0d half %0d), expected %h or %h",
                     value, line, p.bank, p.row, p.half,
                     p.error[beat][0] ? data_log_entry(p, beat, 0) : 32'h0,
                     p.error[beat][1] ? data_log_entry(p, beat, 1) : 32'h0));
    last_log = value;
  endtask

  task automatic run_faults();
    line_addr_t  line;
    line_addr_t  chosen [$];
    logic [31:0] last_log;
    logic [1:0]  resp;
    int          core;
    cycle_limit    = 30000;
    mc_latency_min = 4;
    mc_latency_max = 12;
    if (!faults_on) begin
      fail("the faults run needs +sram_fault_seed");
      return;
    end
    foreach (fault_data_reached[bank, word, i])
      fault_data_reached[bank][word][i] = 1'b0;
    foreach (fault_check_reached[bank, word, i])
      fault_check_reached[bank][word][i] = 1'b0;
    foreach (words_corrected[bank, word]) begin
      words_corrected[bank][word]     = 0;
      words_uncorrectable[bank][word] = 0;
    end

    // Every row of every bank holds one line, read once as a miss. A
    // one-way mask places the line at row {set[6:2], k} and half set[2].
    core = 0;
    for (int k = 0; k < 8; k++)
      for (int half = 0; half < 2; half++) begin
        set_way_mask(16'h1 << (2 * k + half));
        for (int set = 0; set < 128; set++) begin
          if (((set >> 2) & 1) != half)
            continue;
          do line = random_line_in(set); while (placed.exists(line));
          place_line(line, set % 4, ((set >> 2) << 3) | k, half);
          while (reqs.size() >= 6)
            @(tick);
          void'(request(core, OP_GETS, line));
          count_read(line);
          core = (core + 1) % CORES;
        end
        while (reqs.size() > 0)
          @(tick);
      end
    wait_idle();
    check_reg(REG_DATA_ERR_CNT, data_count_expected(), "after one read of every row");
    check_reg(REG_TAG_ERR_CNT, 32'h0, "after reads with data faults only");

    // Faults reached
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 2; word++) begin
        int missed;
        missed = 0;
        for (int i = 0; i < 128; i++)
          missed += int'(!fault_data_reached[bank][word][i]);
        for (int i = 0; i < 16; i++)
          missed += int'(!fault_check_reached[bank][word][i]);
        if (missed > 0)
          fail($sformatf("SRAM faults never reached %0d of the 144 bits of bank %0d word %0d", missed, bank, word));
        if (words_corrected[bank][word] == 0)
          fail($sformatf("no corrected word in bank %0d word %0d", bank, word));
        if (fault_bits >= 3 && words_uncorrectable[bank][word] == 0)
          fail($sformatf("no uncorrectable word in bank %0d word %0d", bank, word));
      end

    // Single reads with each outcome in every bank: an error in word 0
    // alone, in word 1 alone, in both, an uncorrectable word and none
    for (int bank = 0; bank < 4; bank++) begin
      bit taken [5];
      taken = '{default: 1'b0};
      foreach (placed[key]) begin
        placed_t p;
        int      kind;
        p = placed[key];
        if (p.bank != bank)
          continue;
        if (p.uncorrectable > 0)
          kind = 3;
        else if (p.error[1] == 2'b00)
          kind = 4;
        else
          kind = int'(p.error[1]) - 1;
        if (!taken[kind]) begin
          taken[kind] = 1'b1;
          chosen.push_back(key);
        end
      end
    end
    last_log = 32'h0;
    axi_read(REG_DATA_ERR_LOG, last_log, resp);
    foreach (chosen[i]) begin
      line = chosen[i];
      core = (i * 5 + 64) % CORES;
      while (core_state(core, line) != C_I)
        core = (core + 1) % CORES;
      serve(core, OP_GETS, line);
      count_read(line);
      check_reg(REG_DATA_ERR_CNT, data_count_expected(),
                $sformatf("after a read of line %h (bank %0d row %0d)", line, placed[line].bank,
                          placed[line].row));
      check_data_log(line, last_log);
    end
    $display("faults: %0d lines, %0d corrected and %0d uncorrectable words read, %0d single reads",
             placed.size(), data_corrected_expected, data_uncorrectable_expected, chosen.size());

    write_reg(REG_ERR_CLEAR, 32'h2);
  endtask

  // ==========================================================================
  // regs: every register, responses, strobes and routing
  // ==========================================================================

  // WAY_MASK written during misses to one set, between the one-way masks of
  // ways 2 and 3. Each fill leaves a sharer, so the victim is named by its
  // Inv. A victim whose Inv leaves before the write is taken follows the old
  // mask, a miss that arrives after the B the new one, and a victim chosen
  // in between either.
  task automatic mask_during_misses();
    line_addr_t held [2];
    int         old_way;
    int         counts [3][2];
    int         core;
    logic [1:0] resp;
    counts = '{'{0, 0}, '{0, 0}, '{0, 0}};
    core   = 0;
    slice_log_on = 1'b1;
    for (int w = 0; w < 2; w++) begin
      set_way_mask(16'h4 << w);
      held[w] = random_line_in(84);
      serve(8 * w, OP_GETS, held[w]);
    end
    old_way = 1;
    for (int round = 0; round < 16; round++) begin
      for (int n = 0; n < 4; n++) begin
        line_addr_t line;
        int         key;
        longint     sent;
        longint     taken;
        longint     inv_time [2];
        int         evicted;
        int         rule;
        line = random_line_in(84);
        core = (core + 9) % CORES;
        slice_log.delete();
        if (n == 1 && round < 6) begin
          axi_post_write(REG_WAY_MASK, {16'h0, 16'h4 << (1 - old_way)}, 4'hF, round % 3);
          wait_cycles(6 - round);
        end
        key = request(core, OP_GETS, line);
        if (n == 1 && round >= 6) begin
          wait_cycles(round - 6);
          axi_post_write(REG_WAY_MASK, {16'h0, 16'h4 << (1 - old_way)}, 4'hF, round % 3);
        end
        wait_sent(key);
        sent = reqs[key].t_sent;
        wait_request(key);
        if (n == 1) begin
          axi_wait_write(REG_WAY_MASK, resp);
          if (resp !== RESP_OKAY)
            fail($sformatf("WAY_MASK write during a miss answered %0d", resp));
          way_mask = 16'h4 << (1 - old_way);
        end
        for (int w = 0; w < 2; w++) begin
          int at;
          at = log_index(CLS_REQ, OP_INV, held[w]);
          inv_time[w] = (at < 0) ? -1 : slice_log[at].t_first;
        end
        if ((inv_time[0] < 0) == (inv_time[1] < 0)) begin
          fail($sformatf("miss %0d of mask round %0d: %s of the lines in ways 2 and 3 evicted", n, round,
                         (inv_time[0] < 0) ? "neither" : "both"));
          continue;
        end
        evicted = (inv_time[0] < 0) ? 1 : 0;

        // Old mask, new mask or either
        taken = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
        if (n == 0 || !(aw_done && w_done && taken < inv_time[evicted]))
          rule = 0;
        else if (sent > b_cycle)
          rule = 1;
        else
          rule = 2;
        if (rule == 2)
          counts[2][evicted != old_way]++;
        else begin
          counts[rule][evicted != old_way]++;
          if ((evicted != old_way) != rule)
            fail($sformatf("miss %0d of mask round %0d on ring_in in cycle %0d evicted way %0d, the %s mask allows way %0d (write taken in cycle %0d, B in cycle %0d)",
                           n, round, sent, 2 + evicted, rule ? "new" : "old", 2 + (rule ? 1 - old_way : old_way),
                           taken, b_cycle));
        end
        held[evicted] = line;
      end
      old_way = 1 - old_way;
    end
    $display("regs: WAY_MASK written during misses, victims under the old and new masks: %0d and %0d before the write, %0d and %0d after it, %0d and %0d in between",
             counts[0][0], counts[0][1], counts[1][0], counts[1][1], counts[2][0], counts[2][1]);
    if (counts[0][0] + counts[0][1] == 0 || counts[1][0] + counts[1][1] == 0)
      fail("bench: no miss before or after the WAY_MASK write");
    slice_log_on = 1'b0;
  endtask

  task automatic run_regs();
    logic [11:0] ro [7] = '{REG_ID, REG_STATUS, REG_TAG_ERR_CNT, REG_TAG_ERR_LOG, REG_DATA_ERR_CNT,
                            REG_DATA_ERR_LOG, REG_PROTO_ERR_CNT};
    logic [11:0] unused [8] = '{12'h02C, 12'h030, 12'h034, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] value;
    logic [1:0]  resp;
    line_addr_t  v;
    line_addr_t  x;
    line_addr_t  y;
    line_addr_t  z;
    int          first;
    int          second;
    int          third;
    int          fourth;
    cycle_limit = 20000;

    // Reset values
    for (int a = 0; a < 12'h60; a += 4)
      if (a <= 12'h028 || a >= 12'h040)
        check_reg(12'(a), reg_expected(12'(a)), "at reset");
    check_reg(12'h001, 32'h4C4C4331, "with address bits 1:0 set");
    check_reg(12'h006, 32'h0000FFFF, "with address bits 1:0 set");

    // Unused addresses and read-only registers
    foreach (unused[i]) begin
      axi_read(unused[i], value, resp);
      if (resp !== RESP_DECERR)
        fail($sformatf("read of unused %h answered %0d", unused[i], resp));
      write_reg(unused[i], 32'hFFFF_FFFF, RESP_DECERR);
    end
    foreach (ro[i]) begin
      write_reg(ro[i], 32'h0000_0000, RESP_SLVERR, 4'hF, i % 3);
      write_reg(ro[i], 32'hFFFF_FFFF, RESP_SLVERR);
      check_reg(ro[i], reg_expected(ro[i]), "after a refused write");
    end

    // WAY_MASK: fields, strobes, zero refused
    set_way_mask(16'h5678);
    write_reg(REG_WAY_MASK, 32'h1234_5678);
    check_reg(REG_WAY_MASK, 32'h5678);
    write_reg(REG_WAY_MASK, 32'hAAAA_BBCC, RESP_OKAY, 4'b0001, 1);
    check_reg(REG_WAY_MASK, 32'h56CC, "after a strobe on byte 0");
    write_reg(REG_WAY_MASK, 32'hAAAA_BBCC, RESP_OKAY, 4'b0010, 2);
    check_reg(REG_WAY_MASK, 32'hBBCC, "after a strobe on byte 1");
    write_reg(REG_WAY_MASK, 32'h0000_0000, RESP_OKAY, 4'b1100);
    check_reg(REG_WAY_MASK, 32'hBBCC, "after strobes on unused bytes");
    write_reg(REG_WAY_MASK, 32'h0000_0000, RESP_SLVERR);
    check_reg(REG_WAY_MASK, 32'hBBCC, "after a refused zero");
    set_way_mask(16'h00FF);
    write_reg(REG_WAY_MASK, 32'h0000_FF00, RESP_SLVERR, 4'b0001);
    check_reg(REG_WAY_MASK, 32'h00FF, "after a strobe that would clear it");
    write_reg(REG_WAY_MASK, 32'h0000_0000, RESP_SLVERR, 4'b0011, 1);
    check_reg(REG_WAY_MASK, 32'h00FF, "after a refused zero");

    // Injection registers and the write-only clear
    write_reg(REG_TAG_INJECT, 32'hDEAD_BEEF);
    check_reg(REG_TAG_INJECT, 32'hDEAD_BEEF);
    write_reg(REG_TAG_INJECT, 32'h0000_0000, RESP_OKAY, 4'b0110);
    check_reg(REG_TAG_INJECT, 32'hDE00_00EF, "after strobes on bytes 1 and 2");
    write_reg(REG_TAG_INJECT, 32'h0);
    check_reg(REG_TAG_INJECT, 32'h0);
    write_reg(REG_DATA_INJECT, 32'hFFFF_FFFF);
    check_reg(REG_DATA_INJECT, 32'h3);
    write_reg(REG_DATA_INJECT, 32'h0);
    write_reg(REG_ERR_CLEAR, 32'h3);
    check_reg(REG_ERR_CLEAR, 32'h0, "write-only register");

    // Node table, strobes per byte
    for (int n = 0; n < 8; n++) begin
      write_reg(REG_MC_NODE0 + 12'(4 * n), 32'hFFFF_FE00 | (32'h1C0 + n), RESP_OKAY, 4'hF, n % 3);
      mc_node[n] = 9'(32'h1C0 + n);
    end
    for (int n = 0; n < 8; n++)
      check_reg(REG_MC_NODE0 + 12'(4 * n), 32'h1C0 + n);
    write_reg(REG_MC_NODE0, 32'h0000_0000, RESP_OKAY, 4'b0010);
    mc_node[0] = 9'h0C0;
    check_reg(REG_MC_NODE0, 32'h0C0, "after a strobe on byte 1");
    write_reg(REG_MC_NODE0, 32'h0000_0155, RESP_OKAY, 4'b0001);
    mc_node[0] = 9'h055;
    check_reg(REG_MC_NODE0, 32'h055, "after a strobe on byte 0");
    write_reg(REG_MC_NODE0, 32'h0000_01C0, RESP_OKAY, 4'b0011);
    mc_node[0] = 9'h1C0;

    // Write and read in one transfer cycle
    wr_addr = REG_MC_NODE0 + 12'h4;
    wr_data = 32'h1E1;
    wr_strb = 4'hF;
    wr_mode = 0;
    wr_finished  = 1'b0;
    wr_abandoned = 1'b0;
    wr_start = 1'b1;
    axi_read(REG_ID, value, resp);
    while (!wr_finished)
      @(tick);
    mc_node[1] = 9'h1E1;
    if (value !== 32'h4C4C4331 || wr_resp !== RESP_OKAY)
      fail("write and read in the same cycle");
    check_reg(REG_MC_NODE0 + 12'h4, 32'h1E1);

    // Misses routed by the node table: MemRd and MemWr of every controller
    slice_log_on = 1'b1;
    slice_log.delete();
    set_way_mask(16'h0001);
    for (int n = 0; n < 8; n++) begin
      x = random_line_in(70 + n, n);
      y = random_line_in(70 + n, 7 - n);
      serve(8 * n, OP_GETM, x);
      serve(8 * n, OP_PUTM, x);
      serve(8 * n + 1, OP_GETS, y);
      if (count_log(CLS_REQ, OP_MEMWR, x, mc_node[n]) != 1)
        fail($sformatf("MemWr of a line of controller %0d not sent to MC_NODE%0d", n, n));
      if (count_log(CLS_REQ, OP_MEMRD, y, mc_node[7 - n]) != 1)
        fail($sformatf("MemRd of a line of controller %0d not sent to MC_NODE%0d", 7 - n, 7 - n));
    end

    // Way mask of one way: a second miss to the set is retried and so is
    // the victim, while a hit on another way of the set is served
    v = random_line_in(80);
    z = random_line_in(80);
    x = random_line_in(80);
    y = random_line_in(80);
    serve(16, OP_GETS, v);
    set_way_mask(16'h0002);
    serve(24, OP_GETS, z);
    set_way_mask(16'h0001);
    hold_memdata[x] = 1'b1;
    first = request(0, OP_GETS, x);
    wait_for_log(CLS_REQ, OP_MEMRD, x);
    second = request(8, OP_GETS, y);
    reqs[second].expect_retry = 1'b1;
    third = request(32, OP_GETS, z);
    reqs[third].forbid_retry = 1'b1;
    fourth = request(40, OP_GETS, v);
    reqs[fourth].expect_retry = 1'b1;
    begin
      longint start;
      start = now;
      while (((reqs.exists(second) && reqs[second].retries == 0) ||
              (reqs.exists(fourth) && reqs[fourth].retries == 0) || reqs.exists(third)) && now - start < 400)
        @(tick);
      if (reqs.exists(second) && reqs[second].retries == 0)
        fail("second miss to a set whose only way is held got no Retry");
      if (reqs.exists(fourth) && reqs[fourth].retries == 0)
        fail("request for the victim of an open miss got no Retry");
      if (reqs.exists(third))
        fail("hit on another way of a set with an open miss not served while the miss waits");
    end
    release_memdata(x);
    wait_request(first);
    wait_request(second);
    wait_request(fourth);
    slice_log_on = 1'b0;

    mask_during_misses();

    // Defaults back
    set_way_mask(16'hFFFF);
    for (int n = 0; n < 8; n++) begin
      write_reg(REG_MC_NODE0 + 12'(4 * n), 32'h100 + n);
      mc_node[n] = 9'(32'h100 + n);
    end

    // Unexpected message counted
    queue_unexpected(CLS_REQ, 12, 0, 1);
    wait_idle();
    check_reg(REG_PROTO_ERR_CNT, 32'h1, "after one unexpected message");
    check_reg(REG_STATUS, 32'h1);
  endtask

  // ==========================================================================
  // random: mixed traffic on colliding sets
  // ==========================================================================

  task automatic run_random();
    line_addr_t pool [$];
    int         cores [$];
    int         sets [3];
    cycle_limit   = 14000;
    ack_delay_max = 12;
    req_delay_max = 16;
    rsp_delay_max = 16;
    sets[0] = int'($urandom_range(127));
    sets[1] = (sets[0] + 4) % 128;
    sets[2] = (sets[0] + 1) % 128;
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 20; i++)
        pool.push_back(random_line_in(sets[s]));
    for (int c = 0; c < 8; c++)
      cores.push_back(c);
    for (int c = 0; c < 4; c++) begin
      cores.push_back(8 + c);
      cores.push_back(16 + c * 2);
      cores.push_back(120 + c * 2);
    end
    random_traffic(2000, pool, cores, 45, 15, 6);
    set_way_mask(16'h00F0);
    random_traffic(1200, pool, cores, 45, 15, 6);
    set_way_mask(16'hFFFF);
    random_traffic(1500, pool, cores, 45, 15, 6);
    wait_idle(8000);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // No run but errors plants an error, so its counts and logs stay clear.
  // The faults run clears its data counts and log at its end.
  task automatic check_error_registers();
    if (test_name != "errors") begin
      check_reg(REG_TAG_ERR_CNT, 32'h0, "at the end of a run without injected errors");
      check_reg(REG_TAG_ERR_LOG, 32'h0, "at the end of a run without injected errors");
      check_reg(REG_DATA_ERR_CNT, 32'h0, "at the end of a run without injected errors");
      check_reg(REG_DATA_ERR_LOG, 32'h0, "at the end of a run without injected errors");
    end
    check_reg(REG_PROTO_ERR_CNT, 32'((proto_expected > 32'hFFFF) ? 32'hFFFF : proto_expected),
              "at the end of the run");
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_access_delay=%d", first_access_delay));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    faults_on = $value$plusargs("sram_fault_seed=%d", fault_seed) != 0;
    void'($value$plusargs("sram_fault_bits=%d", fault_bits));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    regs_reset();
    ring_node_id    = 9'(SLICE_NODE);
    ring_in_valid   = 1'b0;
    ring_in_flit    = '0;
    ring_out_credit = '0;
    exp_e_in        = '0;
    exp_w_in        = '0;
    scan_en         = 1'b0;
    scan_in         = '0;
    s_axi_awvalid   = 1'b0;
    s_axi_wvalid    = 1'b0;
    s_axi_arvalid   = 1'b0;
    s_axi_bready    = 1'b1;
    s_axi_rready    = 1'b1;
    s_axi_awaddr    = '0;
    s_axi_araddr    = '0;
    s_axi_wdata     = '0;
    s_axi_wstrb     = '0;
    power_up();
    if (faults_on && test_name != "faults")
      fail($sformatf("+sram_fault_seed given to the %s run, which does not predict the faults", test_name));
    case (test_name)
      "workload":   run_workload();
      "phases":     run_phases();
      "misses":     run_misses();
      "coherence":  run_coherence();
      "ring":       run_ring();
      "writeback":  run_writeback();
      "reset_core": run_reset_core();
      "reset_axi":  run_reset_axi();
      "errors":     run_errors();
      "regs":       run_regs();
      "faults":     run_faults();
      "random":     run_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    check_error_registers();
    finish_run();
  end

endmodule
