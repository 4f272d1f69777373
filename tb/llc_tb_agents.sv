// ============================================================================
// llc_tb_agents.sv
// Core, memory-controller and pass-through traffic models
// ============================================================================

package llc_tb_agents;

  import llc_tb_pkg::*;
  import llc_tb_model::*;

  localparam int C_I = 0;
  localparam int C_S = 1;
  localparam int C_M = 2;

  // ==========================================================================
  // Settings that a run changes
  // ==========================================================================

  int req_delay_min    = 2;
  int req_delay_max    = 8;
  int rsp_delay_min    = 2;
  int rsp_delay_max    = 8;
  int rsp_delay_extra [int];
  int req_delay_extra [int];
  int ack_delay_min    = 0;
  int ack_delay_max    = 0;
  int mc_latency_min   = 20;
  int mc_latency_max   = 60;
  int backoff_min      = 4;
  int backoff_max      = 24;
  int store_percent    = 70;
  bit keep_shared      = 1'b1;
  bit hold_memdata [line_addr_t];

  // ==========================================================================
  // Queues
  // ==========================================================================

  typedef struct {
    msg_t   m;
    longint due;
  } timed_t;

  msg_t   to_slice [2][$];
  msg_t   pass_expected [2][$];
  timed_t deliveries [$];
  timed_t later [$];
  msg_t   held [$];
  longint last_due [int];

  // ==========================================================================
  // Core state per line
  // ==========================================================================

  typedef struct {
    int    st;
    line_t val;
    bit    pend;
    int    pend_op;
    int    pend_tag;
    bit    inv_pend;
    bit    fwd_held;
    int    fwd_op;
    int    fwd_tag;
    line_t putm_val;
  } core_line_t;

  core_line_t core_lines [longint];
  int         next_tag [CORES] = '{default: 0};
  int         pass_sent        = 0;
  int         pass_seen        = 0;
  int         inv_during_gets  = 0;
  int         forwards_held    = 0;

  function automatic void agents_reset();
    for (int c = 0; c < 2; c++) begin
      to_slice[c].delete();
      pass_expected[c].delete();
    end
    deliveries.delete();
    later.delete();
    held.delete();
    last_due.delete();
    core_lines.delete();
    hold_memdata.delete();
  endfunction

  function automatic longint core_key(int core, line_addr_t line);
    return (longint'(core) << 32) | longint'(line);
  endfunction

  function automatic core_line_t core_get(int core, line_addr_t line);
    core_line_t c;
    if (core_lines.exists(core_key(core, line)))
      return core_lines[core_key(core, line)];
    c = '{default: '0};
    c.st = C_I;
    return c;
  endfunction

  function automatic void core_put(int core, line_addr_t line, core_line_t c);
    core_lines[core_key(core, line)] = c;
  endfunction

  function automatic int core_state(int core, line_addr_t line);
    return core_get(core, line).st;
  endfunction

  function automatic bit core_busy(int core, line_addr_t line);
    return core_get(core, line).pend;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // ==========================================================================
  // Requests from cores
  // ==========================================================================

  function automatic msg_t request_msg(req_t q);
    msg_t m;
    m = new_msg(CLS_REQ, q.op, q.core, SLICE_NODE, q.tag);
    m.addr      = addr_of(q.line);
    m.line      = q.line;
    m.data      = q.data;
    m.core      = q.core;
    m.owner_key = request_key(q.core, q.tag);
    fill_payload(m);
    return m;
  endfunction

  // Returns the request key, or -1 when the core may not ask now
  function automatic int core_request(int core, int op, line_addr_t line);
    core_line_t c;
    req_t       q;
    int         tag;
    c = core_get(core, line);
    if (c.pend)
      return -1;
    if (op == OP_GETS && c.st != C_I)
      return -1;
    if (op == OP_GETM && c.st == C_M)
      return -1;
    if (op == OP_PUTM && c.st != C_M)
      return -1;
    tag = -1;
    for (int i = 0; i < 256; i++) begin
      int candidate;
      candidate = (next_tag[core] + i) % 256;
      if (!reqs.exists(request_key(core, candidate))) begin
        tag = candidate;
        break;
      end
    end
    if (tag < 0)
      return -1;
    next_tag[core] = (tag + 1) % 256;
    q = '{default: '0};
    q.core   = core;
    q.tag    = tag;
    q.op     = op;
    q.line   = line;
    q.addr   = '0;
    q.t_sent = -1;
    if (op == OP_PUTM) begin
      q.data     = c.val;
      c.putm_val = c.val;
      c.st       = C_I;
    end
    reqs[request_key(core, tag)] = q;
    c.pend     = 1'b1;
    c.pend_op  = op;
    c.pend_tag = tag;
    c.inv_pend = 1'b0;
    core_put(core, line, c);
    to_slice[CLS_REQ].push_back(request_msg(q));
    return request_key(core, tag);
  endfunction

  // A core sends no GetS or GetM for a line that it owns or whose PutM
  // still awaits WbAck or Retry
  function automatic void check_core_rules(msg_t m);
    if (m.pass || m.unexpected || m.hdr.cls != CLS_REQ || m.core < 0 ||
        (m.hdr.opcode != OP_GETS && m.hdr.opcode != OP_GETM))
      return;
    if (core_state(m.core, m.line) == C_M)
      fail($sformatf("bench: core %0d sent %s for line %h, which it owns", m.core,
                     op_name(CLS_REQ, m.hdr.opcode), m.line));
    foreach (reqs[key])
      if (key != m.owner_key && reqs[key].core == m.core && reqs[key].line == m.line &&
          reqs[key].op == OP_PUTM)
        fail($sformatf("bench: core %0d sent %s for line %h while its PutM awaits an answer",
                       m.core, op_name(CLS_REQ, m.hdr.opcode), m.line));
  endfunction

  function automatic void core_store(int core, line_addr_t line);
    core_line_t c;
    c = core_get(core, line);
    if (c.st != C_M || c.pend)
      return;
    c.val = random_line();
    truth[line] = c.val;
    core_put(core, line, c);
  endfunction

  function automatic void core_drop_shared(int core, line_addr_t line);
    core_line_t c;
    c = core_get(core, line);
    if (c.st == C_S && !c.pend) begin
      c.st = C_I;
      core_put(core, line, c);
    end
  endfunction

  // ==========================================================================
  // Messages to the slice
  // ==========================================================================

  function automatic void send_later(msg_t m, int delay);
    timed_t entry;
    entry.m   = m;
    entry.due = now + delay;
    later.push_back(entry);
  endfunction

  function automatic void answer_forward(int core, line_addr_t line, int op, int tag, line_t value);
    msg_t m;
    m = new_msg(CLS_RSP, OP_FWDDATA, core, SLICE_NODE, tag);
    m.line = line;
    m.data = value;
    fill_payload(m);
    send_later(m, random_range(ack_delay_min, ack_delay_max));
  endfunction

  // ==========================================================================
  // Delivery of the slice's messages
  // ==========================================================================

  function automatic void schedule_delivery(msg_t m);
    timed_t entry;
    int     key;
    int     delay;
    key = int'(m.hdr.dest) * 2 + int'(m.hdr.cls);
    if (m.hdr.cls == CLS_REQ) begin
      delay = random_range(req_delay_min, req_delay_max);
      if (req_delay_extra.exists(m.hdr.dest))
        delay += req_delay_extra[m.hdr.dest];
    end else begin
      delay = random_range(rsp_delay_min, rsp_delay_max);
      if (rsp_delay_extra.exists(m.hdr.dest))
        delay += rsp_delay_extra[m.hdr.dest];
    end
    entry.m   = m;
    entry.due = now + delay;
    if (last_due.exists(key) && last_due[key] > entry.due)
      entry.due = last_due[key];
    last_due[key] = entry.due;
    deliveries.push_back(entry);
  endfunction

  function automatic void core_receive(msg_t m);
    int         core;
    int         key;
    core_line_t c;
    req_t       q;
    msg_t       answer;
    core = int'(m.hdr.dest);

    // Requests from the slice
    if (m.hdr.cls == CLS_REQ) begin
      c = core_get(core, m.line);
      if (m.hdr.opcode == OP_INV) begin
        if (c.st == C_M)
          fail($sformatf("Inv for line %h reached core %0d, which owns it", m.line, core));
        if (c.st == C_S)
          c.st = C_I;
        if (c.pend && c.pend_op == OP_GETS) begin
          c.inv_pend = 1'b1;
          inv_during_gets++;
        end
        core_put(core, m.line, c);
        answer = new_msg(CLS_RSP, OP_INVACK, core, SLICE_NODE, m.hdr.tag);
        answer.line = m.line;
        send_later(answer, random_range(ack_delay_min, ack_delay_max));
      end else begin
        if (c.st == C_M && !c.pend) begin
          answer_forward(core, m.line, m.hdr.opcode, m.hdr.tag, c.val);
          c.st = (m.hdr.opcode == OP_FWDGETS) ? C_S : C_I;
        end else if (c.pend && c.pend_op == OP_PUTM) begin
          answer_forward(core, m.line, m.hdr.opcode, m.hdr.tag, c.putm_val);
        end else if (c.pend && c.pend_op == OP_GETM && !c.fwd_held) begin
          c.fwd_held = 1'b1;
          forwards_held++;
          c.fwd_op   = m.hdr.opcode;
          c.fwd_tag  = m.hdr.tag;
        end else begin
          fail($sformatf("%s for line %h reached core %0d, which neither owns it nor waits for it",
                         op_name(CLS_REQ, m.hdr.opcode), m.line, core));
        end
        core_put(core, m.line, c);
      end
      return;
    end

    // Answers to the core's own requests
    key = request_key(core, int'(m.hdr.tag));
    if (!reqs.exists(key))
      return;
    q = reqs[key];
    c = core_get(core, q.line);
    case (int'(m.hdr.opcode))
      OP_RETRY: begin
        q.answered     = 1'b0;
        q.t_sent       = -1;
        q.expect_retry = 1'b0;
        q.contended    = 1'b0;
        q.retries++;
        reqs[key] = q;
        send_later(request_msg(q), random_range(backoff_min, backoff_max));
        return;
      end
      OP_DATAS: begin
        if (!c.inv_pend && keep_shared) begin
          c.st  = C_S;
          c.val = m.data;
        end
      end
      OP_DATAM: begin
        c.st  = C_M;
        c.val = m.data;
        if (int'($urandom_range(99)) < store_percent) begin
          c.val = random_line();
          truth[q.line] = c.val;
        end
        if (c.fwd_held) begin
          answer_forward(core, q.line, c.fwd_op, c.fwd_tag, c.val);
          c.st       = (c.fwd_op == OP_FWDGETS) ? C_S : C_I;
          c.fwd_held = 1'b0;
        end
      end
      OP_WBACK: begin
        c.st = C_I;
      end
      default: ;
    endcase
    c.pend     = 1'b0;
    c.inv_pend = 1'b0;
    core_put(core, q.line, c);
    reqs.delete(key);
  endfunction

  function automatic void mc_receive(msg_t m);
    msg_t answer;
    if (m.hdr.opcode != OP_MEMRD)
      return;
    answer = new_msg(CLS_RSP, OP_MEMDATA, m.hdr.dest, SLICE_NODE, m.hdr.tag);
    answer.line = m.line;
    answer.data = mem_value(m.line);
    fill_payload(answer);
    if (hold_memdata.exists(m.line))
      held.push_back(answer);
    else
      send_later(answer, random_range(mc_latency_min, mc_latency_max));
  endfunction

  function automatic void release_memdata(line_addr_t line);
    hold_memdata.delete(line);
    for (int i = held.size() - 1; i >= 0; i--)
      if (held[i].line == line) begin
        send_later(held[i], 1);
        held.delete(i);
      end
  endfunction

  // Delivery and timed sends due in this cycle
  function automatic void agents_step();
    for (int i = 0; i < deliveries.size(); i++)
      if (deliveries[i].due <= now) begin
        msg_t m;
        m = deliveries[i].m;
        deliveries.delete(i);
        i--;
        if (m.hdr.dest < CORES)
          core_receive(m);
        else
          mc_receive(m);
      end
    for (int i = 0; i < later.size(); i++)
      if (later[i].due <= now) begin
        to_slice[later[i].m.hdr.cls].push_back(later[i].m);
        later.delete(i);
        i--;
      end
  endfunction

  // ==========================================================================
  // Pass-through and unexpected traffic
  // ==========================================================================

  function automatic msg_t pass_msg(int cls, int flits);
    msg_t m;
    int   src;
    int   dest;
    do src = int'($urandom_range(511)); while (src == SLICE_NODE);
    do dest = int'($urandom_range(511)); while (dest == SLICE_NODE);
    m = new_msg(cls, int'($urandom_range(15)), src, dest, int'($urandom_range(255)));
    m.flits = flits;
    for (int i = 0; i < flits; i++)
      m.payload[i] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    m.pass = 1'b1;
    return m;
  endfunction

  function automatic void queue_pass(int cls, int flits);
    to_slice[cls].push_back(pass_msg(cls, flits));
    pass_sent++;
  endfunction

  function automatic void queue_unexpected(int cls, int opcode, int tag, int flits);
    msg_t m;
    m = new_msg(cls, opcode, 1, SLICE_NODE, tag);
    m.flits = flits;
    for (int i = 0; i < flits; i++)
      m.payload[i] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    m.unexpected = 1'b1;
    to_slice[cls].push_back(m);
  endfunction

  function automatic bit agents_idle();
    return to_slice[0].size() == 0 && to_slice[1].size() == 0 && deliveries.size() == 0 &&
           later.size() == 0 && held.size() == 0 && reqs.size() == 0 &&
           pass_expected[0].size() == 0 && pass_expected[1].size() == 0;
  endfunction

endpackage
