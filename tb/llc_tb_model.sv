// ============================================================================
// llc_tb_model.sv
// Reference model of the slice's directory and data
// ============================================================================

package llc_tb_model;

  import llc_tb_pkg::*;

  localparam int ST_I = 0;
  localparam int ST_C = 1;
  localparam int ST_D = 2;
  localparam int ST_O = 3;

  // ==========================================================================
  // Register mirror
  // ==========================================================================

  logic [15:0] way_mask;
  logic [8:0]  mc_node [8];
  logic [31:0] tag_inject;
  logic [1:0]  data_inject;
  int          proto_expected = 0;

  function automatic void regs_reset();
    way_mask    = 16'hFFFF;
    tag_inject  = '0;
    data_inject = '0;
    for (int n = 0; n < 8; n++)
      mc_node[n] = 9'(256 + n);
    proto_expected = 0;
  endfunction

  // ==========================================================================
  // Memory, latest values and the directory as the slice must keep it
  // ==========================================================================

  typedef struct {
    int          st;
    logic [15:0] groups;
    int          owner;
    line_t       sval;
  } home_t;

  // One open transaction on a line; every message of it carries one tag
  typedef struct {
    bit         open;
    int         tag;
    bit [127:0] inv_set;
    bit [127:0] ack_set;
    longint     last_ack;
    bit         fwd;
    int         fwd_op;
    int         fwd_core;
    bit         fwd_done;
    longint     fwd_time;
    line_t      fwd_val;
    bit         memwr;
    bit         memrd;
    bit         memdata;
    longint     memdata_time;
    longint     opened;
    line_t      memdata_val;
  } txn_t;

  typedef struct {
    int          core;
    int          tag;
    int          op;
    line_addr_t  line;
    logic [43:0] addr;
    line_t       data;
    longint      t_sent;
    bit          answered;
    bit          contended;
    bit          expect_retry;
    bit          forbid_retry;
    int          retries;
    longint      t_answer;
    int          answer_op;
    bit          settled;
    line_t       settled_value;
  } req_t;

  typedef struct {
    int         core;
    int         op;
    line_addr_t line;
    longint     t_sent;
    longint     t_answer;
    int         latency;
    bit         hit;
  } answer_t;

  line_t      mem     [line_addr_t];
  line_t      truth   [line_addr_t];
  home_t      home    [line_addr_t];
  txn_t       txn     [line_addr_t];
  req_t       reqs    [int];
  line_addr_t tag_lines [int][$];
  answer_t    answers [$];

  // Directed cases may flip bits of a line in the slice's copy
  line_t      slice_flip [line_addr_t];

  int hit_latency_exact = 0;
  int hit_latency_limit = 0;
  int retries_seen      = 0;
  int data_answers      = 0;
  int hits_seen         = 0;

  function automatic void model_reset();
    home.delete();
    txn.delete();
    reqs.delete();
    tag_lines.delete();
    answers.delete();
    slice_flip.delete();
    truth.delete();
  endfunction

  function automatic line_t mem_value(line_addr_t line);
    // Wide reads of an associative array stay out of ?: because the simulator
    // evaluates both arms there and creates the missing entry
    if (mem.exists(line))
      return mem[line];
    return initial_line(line);
  endfunction

  function automatic line_t truth_value(line_addr_t line);
    if (truth.exists(line))
      return truth[line];
    return mem_value(line);
  endfunction

  function automatic home_t home_get(line_addr_t line);
    home_t h;
    if (home.exists(line))
      return home[line];
    h.st     = ST_I;
    h.groups = '0;
    h.owner  = -1;
    h.sval   = '0;
    return h;
  endfunction

  function automatic txn_t txn_get(line_addr_t line);
    txn_t t;
    if (txn.exists(line))
      return txn[line];
    t.open = 1'b0;
    return t;
  endfunction

  function automatic bit [127:0] cores_of(logic [15:0] groups);
    bit [127:0] cores;
    cores = '0;
    for (int g = 0; g < 16; g++)
      if (groups[g])
        cores[8*g +: 8] = 8'hFF;
    return cores;
  endfunction

  function automatic int request_key(int core, int tag);
    return core * 256 + tag;
  endfunction

  function automatic logic [8:0] mc_for(line_addr_t line);
    return mc_node[mc_index_of(line)];
  endfunction

  // ==========================================================================
  // Transactions by tag
  // ==========================================================================

  function automatic bit txn_complete(txn_t t);
    if (t.memrd)
      return t.memdata;
    if (t.fwd)
      return t.fwd_done;
    if (t.inv_set != 0)
      return t.ack_set == t.inv_set;
    return 1'b0;
  endfunction

  function automatic void txn_detach(line_addr_t line);
    int tag;
    tag = txn[line].tag;
    if (tag_lines.exists(tag)) begin
      for (int i = tag_lines[tag].size() - 1; i >= 0; i--)
        if (tag_lines[tag][i] == line)
          tag_lines[tag].delete(i);
      if (tag_lines[tag].size() == 0)
        tag_lines.delete(tag);
    end
    txn[line].tag = -1;
  endfunction

  // A finished transaction whose next message can only start another one
  function automatic bit starts_next(txn_t t, int opcode);
    if (!txn_complete(t))
      return 1'b0;
    if (t.memrd)
      return 1'b1;
    if (t.fwd)
      return !(opcode == OP_MEMWR && t.fwd_op == OP_FWDGETM);
    return opcode == OP_FWDGETS || opcode == OP_FWDGETM || opcode == OP_MEMRD;
  endfunction

  function automatic void txn_join(line_addr_t line, int tag, string what, int opcode = -1);
    txn_t t;
    t = txn_get(line);
    if (t.open && t.tag == tag && opcode >= 0 && starts_next(t, opcode)) begin
      settle(line, now);
      t = txn_get(line);
    end
    if (t.open && t.tag != tag) begin
      if (txn_complete(t)) begin
        settle(line, now);
        t = txn_get(line);
      end else begin
        fail($sformatf("%s: line %h has an unfinished transaction with tag %0d, message carries %0d",
                       what, line, t.tag, tag));
      end
    end
    if (!t.open) begin
      // An entry's use starts with its victim's messages and ends with the
      // MemRd, so lines that an earlier use left are let go here
      if (opcode != OP_MEMRD && tag_lines.exists(tag)) begin
        line_addr_t earlier [$];
        earlier = tag_lines[tag];
        foreach (earlier[i])
          txn_detach(earlier[i]);
      end
      t = '{default: '0};
      t.open   = 1'b1;
      t.tag    = tag;
      t.opened = now;
      note($sformatf("transaction on line %h opened by %s, tag %0d", line, what, tag));
      tag_lines[tag].push_back(line);
    end
    txn[line] = t;
  endfunction

  function automatic void txn_close(line_addr_t line);
    txn_t t;
    t = txn_get(line);
    if (!t.open)
      return;
    note($sformatf("transaction on line %h closed", line));
    txn_detach(line);
    txn.delete(line);
  endfunction

  // Every core of every marked group must have had Inv and answered before t
  function automatic bit invalidation_done(line_addr_t line, bit [127:0] expected, longint t,
                                           string what);
    txn_t t_rec;
    t_rec = txn_get(line);
    if (t_rec.inv_set != expected) begin
      fail($sformatf("%s: line %h Inv sent to %h, expected %h", what, line, t_rec.inv_set, expected));
      return 1'b0;
    end
    if (t_rec.ack_set != expected) begin
      fail($sformatf("%s: line %h sent before every InvAck arrived", what, line));
      return 1'b0;
    end
    if (expected != '0 && t_rec.last_ack >= t) begin
      fail($sformatf("%s: line %h sent in the cycle of the last InvAck or earlier", what, line));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Messages that the slice starts
  // ==========================================================================

  function automatic void slice_inv(msg_t m);
    home_t h;
    txn_t  t;
    int    k;
    k = int'(m.hdr.dest);
    if (k >= CORES) begin
      fail($sformatf("Inv to node %0d, which is no core", k));
      return;
    end
    txn_join(m.line, m.hdr.tag, "Inv", OP_INV);
    h = home_get(m.line);
    // The group of a hit answered after this Inv may not be marked yet, so
    // the set of Inv is compared when the transaction ends
    if (h.st == ST_O)
      fail($sformatf("Inv for line %h, which core %0d owns", m.line, h.owner));
    t = txn[m.line];
    if (t.inv_set[k])
      fail($sformatf("second Inv to core %0d for line %h", k, m.line));
    t.inv_set[k] = 1'b1;
    txn[m.line] = t;
  endfunction

  function automatic void slice_forward(msg_t m);
    home_t h;
    txn_t  t;
    int    k;
    k = int'(m.hdr.dest);
    txn_join(m.line, m.hdr.tag, "forward", m.hdr.opcode);
    h = home_get(m.line);
    if ((h.st != ST_O || h.owner != k) && settle_hit(m.line, OP_GETM, k, m.t_first))
      h = home_get(m.line);
    if (h.st != ST_O || h.owner != k)
      fail($sformatf("%s to core %0d, which does not own line %h (state %0d owner %0d)",
                     op_name(CLS_REQ, m.hdr.opcode), k, m.line, h.st, h.owner));
    t = txn[m.line];
    if (t.fwd)
      fail($sformatf("second forward for line %h", m.line));
    t.fwd      = 1'b1;
    t.fwd_op   = m.hdr.opcode;
    t.fwd_core = k;
    txn[m.line] = t;
  endfunction

  function automatic void slice_memwr(msg_t m);
    home_t h;
    txn_t  t;
    if (m.hdr.dest != mc_for(m.line))
      fail($sformatf("MemWr of line %h to node %0d, MC_NODE%0d is %0d", m.line, m.hdr.dest,
                     mc_index_of(m.line), mc_for(m.line)));
    txn_join(m.line, m.hdr.tag, "MemWr", OP_MEMWR);
    h = home_get(m.line);
    t = txn[m.line];
    if (h.st == ST_O && !t.fwd && settle_hit(m.line, OP_PUTM, h.owner, m.t_first))
      h = home_get(m.line);
    t = txn[m.line];
    if (t.memwr)
      fail($sformatf("second MemWr of line %h", m.line));
    if (tag_lines.exists(m.hdr.tag))
      foreach (tag_lines[m.hdr.tag][i])
        if (txn_get(tag_lines[m.hdr.tag][i]).memrd)
          fail($sformatf("MemWr of victim %h after the entry's MemRd", m.line));
    if (h.st == ST_D) begin
      if (h.groups != 0)
        void'(invalidation_done(m.line, cores_of(h.groups), m.t_first, "MemWr"));
    end else if (h.st == ST_O) begin
      if (!(t.fwd && t.fwd_op == OP_FWDGETM && t.fwd_done && t.fwd_time < m.t_first))
        fail($sformatf("MemWr of owned line %h before its recall completed", m.line));
    end else begin
      fail($sformatf("MemWr of line %h, which is neither dirty nor recalled (state %0d)",
                     m.line, h.st));
    end
    if (m.data != truth_value(m.line))
      fail($sformatf("MemWr data of line %h differs from the latest value", m.line));
    t.memwr = 1'b1;
    txn[m.line] = t;
    mem[m.line] = m.data;
  endfunction

  function automatic void retire_victim(line_addr_t victim, longint t_memrd);
    home_t h;
    txn_t  t;
    t = txn_get(victim);
    explain_sharers(victim, t, -1);
    h = home_get(victim);
    case (h.st)
      ST_O: begin
        if (!(t.fwd && t.fwd_op == OP_FWDGETM && t.fwd_done))
          fail($sformatf("MemRd before owned victim %h was recalled", victim));
        if (!t.memwr)
          fail($sformatf("MemRd before the MemWr of recalled victim %h", victim));
      end
      ST_D: begin
        if (h.groups != 0)
          void'(invalidation_done(victim, cores_of(h.groups), t_memrd, "MemRd after victim"));
        if (!t.memwr)
          fail($sformatf("MemRd before the MemWr of dirty victim %h", victim));
      end
      ST_C: begin
        if (h.groups != 0)
          void'(invalidation_done(victim, cores_of(h.groups), t_memrd, "MemRd after victim"));
      end
      default:
        fail($sformatf("victim %h was not present", victim));
    endcase
    if (t.fwd && t.fwd_op != OP_FWDGETM)
      fail($sformatf("victim %h recalled with FwdGetS", victim));
    h.st     = ST_I;
    h.groups = '0;
    h.owner  = -1;
    home[victim] = h;
    txn_close(victim);
  endfunction

  function automatic void slice_memrd(msg_t m);
    home_t      h;
    txn_t       t;
    line_addr_t others [$];
    if (m.hdr.dest != mc_for(m.line))
      fail($sformatf("MemRd of line %h to node %0d, MC_NODE%0d is %0d", m.line, m.hdr.dest,
                     mc_index_of(m.line), mc_for(m.line)));

    // An earlier eviction of this line that could not be told from a finished GetM
    if (txn_get(m.line).open) begin
      if (txn_complete(txn[m.line]) && !txn[m.line].memrd)
        retire_victim(m.line, m.t_first);
      else
        fail($sformatf("MemRd of line %h, which has an open transaction", m.line));
    end
    h = home_get(m.line);
    if (h.st == ST_D || h.st == ST_O || (h.st == ST_C && h.groups != 0))
      fail($sformatf("MemRd of line %h, which the slice holds (state %0d groups %h)",
                     m.line, h.st, h.groups));
    h.st     = ST_I;
    h.groups = '0;
    home[m.line] = h;
    if (tag_lines.exists(m.hdr.tag))
      others = tag_lines[m.hdr.tag];
    // Lines of an earlier use of this entry wait for their answers; the one
    // in the same set that is being evicted is the victim
    foreach (others[i]) begin
      txn_t t_other;
      if (others[i] == m.line)
        continue;
      t_other = txn[others[i]];
      if (set_of(others[i]) != set_of(m.line) || t_other.memrd ||
          (t_other.fwd && t_other.fwd_op == OP_FWDGETS))
        txn_detach(others[i]);
      else if (t_other.memwr)
        retire_victim(others[i], m.t_first);
      else if (txn_complete(t_other) && find_requester(others[i], t_other) >= 0)
        txn_detach(others[i]);
      else
        retire_victim(others[i], m.t_first);
    end
    txn_join(m.line, m.hdr.tag, "MemRd", OP_MEMRD);
    t = txn[m.line];
    t.memrd = 1'b1;
    txn[m.line] = t;
  endfunction

  // ==========================================================================
  // Answers to cores
  // ==========================================================================

  function automatic bit take_request(msg_t m, output req_t q, output int key);
    key = request_key(int'(m.hdr.dest), int'(m.hdr.tag));
    if (m.hdr.dest >= CORES) begin
      fail($sformatf("%s to node %0d, which is no core", op_name(CLS_RSP, m.hdr.opcode), m.hdr.dest));
      return 1'b0;
    end
    if (!reqs.exists(key) || reqs[key].t_sent < 0) begin
      fail($sformatf("%s to core %0d tag %0d, which has no request at the slice",
                     op_name(CLS_RSP, m.hdr.opcode), m.hdr.dest, m.hdr.tag));
      return 1'b0;
    end
    q = reqs[key];
    if (q.answered) begin
      fail($sformatf("second answer %s to core %0d tag %0d", op_name(CLS_RSP, m.hdr.opcode),
                     m.hdr.dest, m.hdr.tag));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // A hit is answered on the response class and may leave after the requests
  // of a transaction that the pipeline started later. A request that arrived
  // before t_limit and waits for its answer is applied as a hit when a
  // message of the slice needs it.
  function automatic bit settle_hit(line_addr_t line, int op, int core, longint t_limit);
    int     best;
    longint best_sent;
    req_t   q;
    txn_t   none;
    home_t  h;
    best      = -1;
    best_sent = 0;
    foreach (reqs[key])
      if (reqs[key].line == line && reqs[key].t_sent >= 0 && reqs[key].t_sent < t_limit &&
          !reqs[key].answered && !reqs[key].settled && reqs[key].op == op &&
          (core < 0 || reqs[key].core == core))
        if (best < 0 || reqs[key].t_sent < best_sent) begin
          best      = key;
          best_sent = reqs[key].t_sent;
        end
    if (best < 0)
      return 1'b0;
    q = reqs[best];
    note($sformatf("%s of core %0d on line %h taken as served before", op_name(CLS_REQ, op), q.core, line));
    if (op == OP_PUTM) begin
      h = home_get(line);
      if (h.st == ST_O && h.owner == q.core) begin
        h.st     = ST_D;
        h.groups = '0;
        h.owner  = -1;
        h.sval   = q.data;
        home[line] = h;
      end
    end else begin
      none.open = 1'b0;
      apply_outcome(q, line, none, t_limit, "hit");
    end
    q.settled       = 1'b1;
    q.settled_value = expected_value(line);
    reqs[best]      = q;
    return 1'b1;
  endfunction

  // Inv to groups that the model has not marked: reads that arrived before
  // the transaction began and whose answers have not left yet
  function automatic void explain_sharers(line_addr_t line, txn_t t, int requester);
    bit [127:0] extra;
    home_t      h;
    h     = home_get(line);
    extra = t.inv_set & ~cores_of(h.groups);
    if (requester >= 0)
      extra[requester] = 1'b0;
    while (extra != 0) begin
      int found;
      found = -1;
      foreach (reqs[key])
        if (found < 0 && reqs[key].line == line && reqs[key].op == OP_GETS && reqs[key].t_sent >= 0 &&
            reqs[key].t_sent < t.opened && !reqs[key].answered && !reqs[key].settled &&
            extra[reqs[key].core])
          found = reqs[key].core;
      if (found < 0 || !settle_hit(line, OP_GETS, found, t.opened))
        break;
      h     = home_get(line);
      extra = t.inv_set & ~cores_of(h.groups);
      if (requester >= 0)
        extra[requester] = 1'b0;
    end
  endfunction

  // The request that a finished transaction serves: the earliest one in flight
  function automatic int find_requester(line_addr_t line, txn_t t);
    int     best;
    longint best_sent;
    best      = -1;
    best_sent = 0;
    foreach (reqs[key]) begin
      req_t q;
      q = reqs[key];
      if (q.line != line || q.t_sent < 0 || q.answered || q.settled || q.op == OP_PUTM)
        continue;
      if (t.fwd) begin
        if ((t.fwd_op == OP_FWDGETS) != (q.op == OP_GETS) || q.core == t.fwd_core)
          continue;
      end else if (!t.memrd) begin
        if (q.op != OP_GETM || t.inv_set[q.core])
          continue;
      end
      if (best < 0 || q.t_sent < best_sent) begin
        best      = key;
        best_sent = q.t_sent;
      end
    end
    return best;
  endfunction

  // Directory change of a served request; t_ref is the time of its answer
  function automatic void apply_outcome(req_t q, line_addr_t line, txn_t t, longint t_ref, string what);
    home_t      h;
    int         r;
    bit [127:0] needed;
    r = q.core;
    h = home_get(line);

    // The owner's PutM that arrived first and whose WbAck has not left yet
    if (h.st == ST_O && !(t.open && t.fwd) && settle_hit(line, OP_PUTM, h.owner, q.t_sent))
      h = home_get(line);

    // Fill
    if (t.open && t.memrd) begin
      if (!t.memdata || t.memdata_time >= t_ref)
        fail($sformatf("%s for line %h before its MemData arrived", what, line));
      h.st     = ST_C;
      h.groups = '0;
      h.owner  = -1;
      h.sval   = t.memdata_val;
    end
    if (h.st == ST_I)
      fail($sformatf("%s for line %h, which is not present and was not read from memory", what, line));

    if (q.op == OP_GETS) begin
      if (h.st == ST_O) begin
        if (!(t.open && t.fwd && t.fwd_op == OP_FWDGETS && t.fwd_done && t.fwd_time < t_ref))
          fail($sformatf("%s for owned line %h without a completed FwdGetS", what, line));
        h.groups = '0;
        if (h.owner >= 0)
          h.groups[h.owner / 8] = 1'b1;
        h.groups[r / 8] = 1'b1;
        h.st     = ST_D;
        h.owner  = -1;
        h.sval   = t.fwd_val;
      end else begin
        if (t.open && t.inv_set != 0)
          fail($sformatf("%s for line %h while it is being invalidated", what, line));
        if (t.open && t.fwd)
          fail($sformatf("%s for line %h after a forward for a line that is not owned", what, line));
        h.groups[r / 8] = 1'b1;
      end
    end else begin
      if (h.st == ST_O) begin
        if (!(t.open && t.fwd && t.fwd_op == OP_FWDGETM && t.fwd_done && t.fwd_time < t_ref))
          fail($sformatf("%s for owned line %h without a completed FwdGetM", what, line));
        h.sval = t.fwd_val;
      end else begin
        if (t.open) begin
          explain_sharers(line, t, r);
          h = home_get(line);
        end
        needed    = cores_of(h.groups);
        needed[r] = 1'b0;
        if (t.open && t.fwd)
          fail($sformatf("%s for line %h after a forward for a line that is not owned", what, line));
        void'(invalidation_done(line, needed, t_ref, what));
      end
      h.st     = ST_O;
      h.owner  = r;
      h.groups = '0;
    end
    home[line] = h;
  endfunction

  function automatic line_t expected_value(line_addr_t line);
    line_t value;
    value = truth_value(line);
    if (slice_flip.exists(line))
      value ^= slice_flip[line];
    return value;
  endfunction

  // A finished transaction whose answer has not left yet: a new one on the
  // same line starts, so the outcome is applied now
  function automatic void settle(line_addr_t line, longint t_ref);
    txn_t t;
    int   key;
    req_t q;
    t   = txn[line];
    key = find_requester(line, t);
    if (key < 0) begin
      fail($sformatf("transaction on line %h finished with no request in flight to answer", line));
      txn_close(line);
      return;
    end
    q = reqs[key];
    note($sformatf("transaction on line %h settled for core %0d", line, q.core));
    apply_outcome(q, line, t, t_ref, "transaction end");
    q.settled       = 1'b1;
    q.settled_value = expected_value(line);
    reqs[key]       = q;
    txn_close(line);
  endfunction

  function automatic void slice_data(msg_t m);
    req_t       q;
    int         key;
    txn_t       t;
    line_addr_t line;
    bit         hit;
    line_t      expected;
    string      what;
    if (!take_request(m, q, key))
      return;
    line = q.line;
    what = op_name(CLS_RSP, m.hdr.opcode);
    if ((m.hdr.opcode == OP_DATAS) != (q.op == OP_GETS) || q.op == OP_PUTM) begin
      fail($sformatf("%s answers %s of core %0d", what, op_name(CLS_REQ, q.op), q.core));
      return;
    end
    if (q.expect_retry)
      fail($sformatf("%s to core %0d for line %h, which this case expects to be retried",
                     what, q.core, line));
    t   = txn_get(line);
    hit = !t.open && !q.settled;
    if (!q.settled && t.open && q.op == OP_GETS && t.inv_set != 0 && !t.memrd && q.t_sent < t.opened) begin
      void'(settle_hit(line, OP_GETS, q.core, t.opened));
      q = reqs[key];
    end
    if (q.settled) begin
      expected = q.settled_value;
    end else begin
      apply_outcome(q, line, t, m.t_first, what);
      expected = expected_value(line);
      txn_close(line);
    end
    if (m.data != expected)
      fail($sformatf("%s payload for line %h to core %0d differs from the latest value (%0d of 16 words wrong, word 0 %h, expected %h, memory %h)",
                     what, line, q.core, words_differ(m.data, expected), m.data[31:0], expected[31:0],
                     mem_value(line) & 512'hFFFFFFFF));
    if (m.data != expected && verbose)
      $display("  truth kept %0d, settled %0d, home state %0d", truth.exists(line), q.settled,
               home_get(line).st);

    q.answered  = 1'b1;
    q.t_answer  = m.t_first;
    q.answer_op = m.hdr.opcode;
    reqs[key]   = q;
    data_answers++;
    if (hit)
      hits_seen++;
    answers.push_back('{q.core, q.op, line, q.t_sent, m.t_first, int'(m.t_first - q.t_sent), hit});
    if (hit && hit_latency_exact < 0)
      hit_latency_exact = int'(m.t_first - q.t_sent);
    if (hit && hit_latency_exact != 0 && m.t_first - q.t_sent != hit_latency_exact)
      fail($sformatf("hit of core %0d on line %h took %0d cycles, expected %0d", q.core, line,
                     m.t_first - q.t_sent, hit_latency_exact));
    if (hit && hit_latency_limit != 0 && m.t_first - q.t_sent > hit_latency_limit)
      fail($sformatf("hit of core %0d on line %h took %0d cycles, limit %0d", q.core, line,
                     m.t_first - q.t_sent, hit_latency_limit));
  endfunction

  function automatic int words_differ(line_t a, line_t b);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++)
      if (a[32*i +: 32] != b[32*i +: 32])
        n++;
    return n;
  endfunction

  function automatic void slice_retry(msg_t m);
    req_t q;
    int   key;
    if (!take_request(m, q, key))
      return;
    if (q.forbid_retry)
      fail($sformatf("Retry to core %0d for %s of line %h, which this case must serve",
                     q.core, op_name(CLS_REQ, q.op), q.line));
    else if (!q.contended && !q.expect_retry)
      fail($sformatf("Retry to core %0d for %s of line %h with no other request to its set in flight",
                     q.core, op_name(CLS_REQ, q.op), q.line));
    q.answered  = 1'b1;
    q.t_answer  = m.t_first;
    q.answer_op = OP_RETRY;
    reqs[key]   = q;
    retries_seen++;
  endfunction

  function automatic void slice_wback(msg_t m);
    req_t  q;
    int    key;
    home_t h;
    if (!take_request(m, q, key))
      return;
    if (q.op != OP_PUTM) begin
      fail($sformatf("WbAck answers %s of core %0d", op_name(CLS_REQ, q.op), q.core));
      return;
    end
    if (q.expect_retry)
      fail($sformatf("WbAck to core %0d for line %h, which this case expects to be retried",
                     q.core, q.line));
    h = home_get(q.line);
    if (!q.settled && h.st == ST_O && h.owner == q.core && !txn_get(q.line).open) begin
      h.st     = ST_D;
      h.groups = '0;
      h.owner  = -1;
      h.sval   = q.data;
      home[q.line] = h;
      if (q.data != truth_value(q.line))
        fail($sformatf("PutM data of line %h is not the latest value", q.line));
    end
    q.answered  = 1'b1;
    q.t_answer  = m.t_first;
    q.answer_op = OP_WBACK;
    reqs[key]   = q;
  endfunction

  // Entry point for every message that the slice starts
  function automatic void slice_message(msg_t m);
    if (m.hdr.cls == CLS_REQ) begin
      case (int'(m.hdr.opcode))
        OP_INV:                 slice_inv(m);
        OP_FWDGETS, OP_FWDGETM: slice_forward(m);
        OP_MEMRD:               slice_memrd(m);
        OP_MEMWR:               slice_memwr(m);
        default:                fail($sformatf("slice sent request opcode %0d", m.hdr.opcode));
      endcase
    end else begin
      case (int'(m.hdr.opcode))
        OP_DATAS, OP_DATAM: slice_data(m);
        OP_WBACK:           slice_wback(m);
        OP_RETRY:           slice_retry(m);
        default:            fail($sformatf("slice sent response opcode %0d", m.hdr.opcode));
      endcase
    end
  endfunction

  // ==========================================================================
  // Messages that arrive at the slice
  // ==========================================================================

  function automatic void arrived(msg_t m, longint t);
    txn_t t_rec;
    if (m.unexpected) begin
      proto_expected++;
      return;
    end
    if (m.owner_key >= 0 && reqs.exists(m.owner_key)) begin
      reqs[m.owner_key].t_sent = t;
      return;
    end
    if (m.hdr.cls != CLS_RSP)
      return;
    t_rec = txn_get(m.line);
    case (int'(m.hdr.opcode))
      OP_INVACK: begin
        t_rec.ack_set[m.hdr.src] = 1'b1;
        t_rec.last_ack = t;
      end
      OP_FWDDATA: begin
        t_rec.fwd_done = 1'b1;
        t_rec.fwd_time = t;
        t_rec.fwd_val  = m.data;
      end
      OP_MEMDATA: begin
        t_rec.memdata      = 1'b1;
        t_rec.memdata_time = t;
        t_rec.memdata_val  = m.data;
      end
      default: ;
    endcase
    if (t_rec.open)
      txn[m.line] = t_rec;
  endfunction

  // ==========================================================================
  // Contention, for judging Retry
  // ==========================================================================

  function automatic void update_contention();
    int set_count [int];
    int in_flight;
    in_flight = 0;
    foreach (reqs[key])
      if (reqs[key].t_sent >= 0 && !reqs[key].answered) begin
        int set;
        set = set_of(reqs[key].line);
        in_flight++;
        if (set_count.exists(set))
          set_count[set] = set_count[set] + 1;
        else
          set_count[set] = 1;
      end
    foreach (reqs[key])
      if (reqs[key].t_sent >= 0 && !reqs[key].answered) begin
        int set;
        set = set_of(reqs[key].line);
        if (set_count[set] > 1 || in_flight > 8)
          reqs[key].contended = 1'b1;
      end
  endfunction

  function automatic int requests_open();
    int n;
    n = 0;
    foreach (reqs[key])
      n++;
    return n;
  endfunction

endpackage
