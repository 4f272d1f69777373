diff -ruN a/rtl/llc_pkg.sv b/rtl/llc_pkg.sv
--- a/rtl/llc_pkg.sv
+++ b/rtl/llc_pkg.sv
@@ -26,6 +26,10 @@
   localparam int REQ_SLOT_FLITS  = 3;
   localparam int RSP_SLOT_FLITS  = 2;
 
+  // Ring output age rule, in cycles
+  localparam int RING_AGE_LIMIT  = 16;
+  localparam int RING_AGE_HOLD   = 7;
+
   // Flit header bit positions
   localparam int HDR_DEST_LSB    = 256;
   localparam int HDR_SRC_LSB     = 265;
diff -ruN a/rtl/llc_ring_stop.sv b/rtl/llc_ring_stop.sv
--- a/rtl/llc_ring_stop.sv
+++ b/rtl/llc_ring_stop.sv
@@ -48,6 +48,13 @@
   localparam int SRC_MSG_REQ   = 5;
   localparam int SOURCES       = 6;
 
+  // Age rule sizes
+  // The limit is a power of two, so the top bit of a wait count is its aged
+  // flag. The counted sources are LINE to MSG_REQ, one order bit per pair.
+  localparam int AGE_W  = $clog2(RING_AGE_LIMIT) + 1;
+  localparam int HOLD_W = $clog2(RING_AGE_HOLD + 1);
+  localparam int PAIRS  = (SOURCES - 1) * (SOURCES - 2) / 2;
+
   logic              active;
 
   logic              in_valid_q;
@@ -71,6 +78,7 @@
   logic [1:0]        freed_q;
   logic [1:0]        in_credit_q;
 
+  logic [SOURCES-1:0] source_pending;
   logic [SOURCES-1:0] source_valid;
   logic [SOURCES-1:0] source_last;
   logic [SOURCES-1:0] grant;
@@ -78,11 +86,14 @@
   logic               grant_last;
   logic               lock_q;
   logic [SOURCES-1:0] lock_source_q;
+  logic               lock_next;
   logic               rsp_turn_q;
   logic               req_turn_q;
 
   logic [2:0]         rsp_credits_q;
   logic [2:0]         req_credits_q;
+  logic [2:0]         rsp_credits_next;
+  logic [2:0]         req_credits_next;
   logic [1:0]         out_credit_q;
   logic               rsp_pass_ok;
   logic               rsp_inject_ok;
@@ -95,6 +106,34 @@
   logic [FLIT_W-1:0]  out_flit_q;
   logic [FLIT_W-1:0]  out_flit_next;
 
+  logic [AGE_W-1:0]   wait_count_q    [SRC_LINE:SRC_MSG_REQ];
+  logic [AGE_W-1:0]   wait_count_next [SRC_LINE:SRC_MSG_REQ];
+  logic [SOURCES-1:0] aged;
+  logic [SOURCES-1:0] aged_next;
+  logic [SOURCES-1:0] aging;
+  logic [PAIRS-1:0]   age_order_q;
+  logic [PAIRS-1:0]   age_order_next;
+  logic [SOURCES-1:0] older_next [SOURCES];
+  logic [SOURCES-1:0] eligible_next;
+  logic [SOURCES-1:0] oldest_next;
+  logic               req_head_ahead_next;
+
+  logic               rsp_blocked;
+  logic               req_blocked;
+  logic               rsp_blocked_next;
+  logic               req_blocked_next;
+  logic               rsp_holding;
+  logic               req_holding;
+  logic               rsp_holding_next;
+  logic               req_holding_next;
+  logic [HOLD_W-1:0]  rsp_hold_count_q;
+  logic [HOLD_W-1:0]  req_hold_count_q;
+  logic [HOLD_W-1:0]  rsp_hold_count_next;
+  logic [HOLD_W-1:0]  req_hold_count_next;
+
+  logic [SOURCES-1:0] allow_q;
+  logic [SOURCES-1:0] allow_next;
+
   // Nothing leaves the buffers while the core is in reset or initialising
   assign active = ~rst & init_done;
 
@@ -205,12 +244,16 @@
   assign req_inject_ok = (req_credits_q >= 3'd2);
 
   // Output arbiter
-  assign source_valid[SRC_RSP_PASS]  = active & rsp_head_valid & ~rsp_head_local;
-  assign source_valid[SRC_LINE]      = active & line_valid;
-  assign source_valid[SRC_MSG_RSP]   = active & msg_rsp_valid;
-  assign source_valid[SRC_REQ_PASS]  = active & req_head_valid & ~req_head_local;
-  assign source_valid[SRC_WRITEBACK] = active & writeback_valid;
-  assign source_valid[SRC_MSG_REQ]   = active & msg_req_valid;
+  // The age rule enters only through allow_q, decided one cycle ahead, so
+  // the grant path to out_flit_q keeps the depth of release 1.1.
+  assign source_pending[SRC_RSP_PASS]  = active & rsp_head_valid & ~rsp_head_local;
+  assign source_pending[SRC_LINE]      = active & line_valid;
+  assign source_pending[SRC_MSG_RSP]   = active & msg_rsp_valid;
+  assign source_pending[SRC_REQ_PASS]  = active & req_head_valid & ~req_head_local;
+  assign source_pending[SRC_WRITEBACK] = active & writeback_valid;
+  assign source_pending[SRC_MSG_REQ]   = active & msg_req_valid;
+
+  assign source_valid = source_pending & allow_q;
 
   assign source_last[SRC_RSP_PASS]  = rsp_head_flit[HDR_LAST_BIT];
   assign source_last[SRC_LINE]      = line_flit[HDR_LAST_BIT];
@@ -284,8 +327,172 @@
       rsp_credits_q <= 3'(RSP_SLOTS);
       req_credits_q <= 3'(REQ_SLOTS);
     end else begin
-      rsp_credits_q <= rsp_credits_q + 3'(out_credit_q[1]) - 3'(rsp_taken);
-      req_credits_q <= req_credits_q + 3'(out_credit_q[0]) - 3'(req_taken);
+      rsp_credits_q <= rsp_credits_next;
+      req_credits_q <= req_credits_next;
+    end
+  end
+
+  assign rsp_credits_next = rsp_credits_q + 3'(out_credit_q[1]) - 3'(rsp_taken);
+  assign req_credits_next = req_credits_q + 3'(out_credit_q[0]) - 3'(req_taken);
+
+  // ==========================================================================
+  // Age rule
+  // ==========================================================================
+
+  // Wait counts
+  always_comb begin
+    aged      = '0;
+    aged_next = '0;
+    for (int s = SRC_LINE; s <= SRC_MSG_REQ; s++) begin
+      if (grant[s]) begin
+        wait_count_next[s] = '0;
+      end else if (source_pending[s] && !wait_count_q[s][AGE_W-1]) begin
+        wait_count_next[s] = wait_count_q[s] + AGE_W'(1);
+      end else begin
+        wait_count_next[s] = wait_count_q[s];
+      end
+      aged[s]      = wait_count_q[s][AGE_W-1];
+      aged_next[s] = wait_count_next[s][AGE_W-1];
+    end
+  end
+
+  assign aging = aged_next & ~aged;
+
+  always_ff @(posedge clk) begin
+    for (int s = SRC_LINE; s <= SRC_MSG_REQ; s++) begin
+      if (rst) begin
+        wait_count_q[s] <= '0;
+      end else begin
+        wait_count_q[s] <= wait_count_next[s];
+      end
+    end
+  end
+
+  // Age order
+  // A bit is set when the lower source index of its pair is the older. A
+  // source that ages joins behind every aged one. Sources that age in the
+  // same cycle are ranked by index, which puts LINE ahead of MSG_RSP and
+  // WRITEBACK ahead of MSG_REQ whatever the turn bits say.
+  always_comb begin
+    int pair;
+    pair = 0;
+    for (int i = 0; i < SOURCES; i++) begin
+      older_next[i] = '0;
+    end
+    for (int i = SRC_LINE; i < SRC_MSG_REQ; i++) begin
+      for (int j = i + 1; j <= SRC_MSG_REQ; j++) begin
+        age_order_next[pair] = aging[j] | (~aging[i] & age_order_q[pair]);
+        older_next[i][j]     = age_order_next[pair];
+        older_next[j][i]     = ~age_order_next[pair];
+        pair++;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      age_order_q <= '0;
+    end else begin
+      age_order_q <= age_order_next;
+    end
+  end
+
+  // Eligibility and oldest source at the next cycle
+  // An aged source is still valid in the next cycle, because a message
+  // cannot withdraw and a pass-through head leaves only when granted.
+  assign eligible_next[SRC_RSP_PASS]  = 1'b0;
+  assign eligible_next[SRC_LINE]      = aged_next[SRC_LINE] & (rsp_credits_next >= 3'd2);
+  assign eligible_next[SRC_MSG_RSP]   = aged_next[SRC_MSG_RSP] & (rsp_credits_next >= 3'd2);
+  assign eligible_next[SRC_REQ_PASS]  = aged_next[SRC_REQ_PASS] & (req_credits_next != 3'd0)
+                                      & (~req_holding_next | req_head_ahead_next);
+  assign eligible_next[SRC_WRITEBACK] = aged_next[SRC_WRITEBACK] & (req_credits_next >= 3'd2);
+  assign eligible_next[SRC_MSG_REQ]   = aged_next[SRC_MSG_REQ] & (req_credits_next >= 3'd2);
+
+  // While the request hold is active, every aged local request lacks its
+  // second slot, and the request pass-through head is eligible only if it
+  // ranks ahead of each of them in the age order, so that no source outside
+  // a held message's L takes the slot kept for it.
+  assign req_head_ahead_next = (~aged_next[SRC_WRITEBACK] | older_next[SRC_REQ_PASS][SRC_WRITEBACK])
+                             & (~aged_next[SRC_MSG_REQ]   | older_next[SRC_REQ_PASS][SRC_MSG_REQ]);
+
+  always_comb begin
+    for (int s = 0; s < SOURCES; s++) begin
+      oldest_next[s] = eligible_next[s];
+      for (int j = SRC_LINE; j <= SRC_MSG_REQ; j++) begin
+        if (j != s && eligible_next[j] && !older_next[s][j]) begin
+          oldest_next[s] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // Holds of the pass-through heads
+  // A hold counts in locked cycles as well, and a pass-through flit granted
+  // under lock clears it.
+  assign rsp_blocked = (aged[SRC_LINE] | aged[SRC_MSG_RSP]) & ~rsp_inject_ok;
+  assign req_blocked = (aged[SRC_WRITEBACK] | aged[SRC_MSG_REQ]) & ~req_inject_ok;
+  assign rsp_holding = rsp_blocked & (rsp_hold_count_q < HOLD_W'(RING_AGE_HOLD));
+  assign req_holding = req_blocked & (req_hold_count_q < HOLD_W'(RING_AGE_HOLD));
+
+  always_comb begin
+    if (grant[SRC_RSP_PASS] || (grant[SRC_LINE] && aged[SRC_LINE]) || (grant[SRC_MSG_RSP] && aged[SRC_MSG_RSP])
+        || !rsp_blocked) begin
+      rsp_hold_count_next = '0;
+    end else if (rsp_holding) begin
+      rsp_hold_count_next = rsp_hold_count_q + HOLD_W'(1);
+    end else begin
+      rsp_hold_count_next = rsp_hold_count_q;
+    end
+
+    if (grant[SRC_REQ_PASS] || (grant[SRC_WRITEBACK] && aged[SRC_WRITEBACK])
+        || (grant[SRC_MSG_REQ] && aged[SRC_MSG_REQ]) || !req_blocked) begin
+      req_hold_count_next = '0;
+    end else if (req_holding) begin
+      req_hold_count_next = req_hold_count_q + HOLD_W'(1);
+    end else begin
+      req_hold_count_next = req_hold_count_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rsp_hold_count_q <= '0;
+      req_hold_count_q <= '0;
+    end else begin
+      rsp_hold_count_q <= rsp_hold_count_next;
+      req_hold_count_q <= req_hold_count_next;
+    end
+  end
+
+  assign rsp_blocked_next = (aged_next[SRC_LINE] | aged_next[SRC_MSG_RSP]) & (rsp_credits_next < 3'd2);
+  assign req_blocked_next = (aged_next[SRC_WRITEBACK] | aged_next[SRC_MSG_REQ]) & (req_credits_next < 3'd2);
+  assign rsp_holding_next = rsp_blocked_next & (rsp_hold_count_next < HOLD_W'(RING_AGE_HOLD));
+  assign req_holding_next = req_blocked_next & (req_hold_count_next < HOLD_W'(RING_AGE_HOLD));
+
+  // Allowed sources
+  // A locked message goes on as in release 1.1, so every source is allowed
+  // in a locked cycle. Otherwise the oldest eligible aged source is the only
+  // one allowed, and with none the held pass-through heads are left out.
+  assign lock_next = (|grant) ? ~grant_last : lock_q;
+
+  always_comb begin
+    allow_next = '1;
+    if (!lock_next) begin
+      if (|eligible_next) begin
+        allow_next = oldest_next;
+      end else begin
+        allow_next[SRC_RSP_PASS] = ~rsp_holding_next;
+        allow_next[SRC_REQ_PASS] = ~req_holding_next;
+      end
+    end
+  end
+
+  // With no aged source every bit stays set, as in release 1.1
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      allow_q <= '1;
+    end else begin
+      allow_q <= allow_next;
     end
   end
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -188,6 +188,20 @@
    ``+sram_fault_seed=6``      words are corrected, wrongly corrected or uncorrectable;
    ``+sram_fault_bits=3``      each bank and word must have corrected and uncorrectable
                                words
+   ``+test=ring_age``          the hold of each class's pass-through head behind an aged
+                               ``DataS`` and an aged ``MemRd`` with one free slot, then
+                               the slice's messages behind pass-through traffic that fills
+                               the link (two-flit responses, three-flit requests), behind
+                               one-flit pass-through sent on every returned slot while the
+                               downstream stop returns slots in bursts, and requests behind
+                               a response stream, twice each, then a ``WbAck`` alone behind
+                               two-flit and one-flit pass-through responses; prints
+                               ``ring_wait_max`` and fails above the bound of section 3.1
+   ``+test=ring_age_reset``    core reset of the slice and its neighbours while a ``DataS``
+                               waits behind pass-through responses, at ten waits around
+                               ``RING_AGE_LIMIT`` - 1; after each, the first messages at the
+                               cycles of a reset of the idle slice and a wave behind
+                               pass-through within the bound
    =========================== ============================================================
 
 The outcomes that the ``reset_core``, ``reset_axi`` and ``regs`` runs accept for
@@ -224,6 +238,75 @@
 cycles before the second miss to nine cycles after it. Each fill leaves a
 sharer, so the victim is known from its ``Inv``.
 
+3.1 Waits at the ring output
+----------------------------
+
+The ``ring_age`` runs check the age rule of the ring stop's output, under
+which no message of the slice waits more than ``RING_WAIT_BOUND`` cycles at
+the output while a second slot of its class returns within each hold. The
+bound is ``RING_AGE_LIMIT`` + 2 + 9 + 2 x ``RING_AGE_HOLD``, or 41 cycles with
+the limit of 16 and the hold of 7 that ``llc_tb_pkg.sv`` takes from the
+interface specification. The bench keeps its own copies, because the
+release 1.1 package and a netlist have none.
+
+The wait is measured at the ports. A message of the slice is timed from the
+last port event that it needs, less the latency of the same kind on an idle
+link, which each run measures first on waves spread 40 cycles apart. The
+kinds are listed in the following table.
+
+.. table:: Idle latencies of the ring_age runs
+
+   ======================= ========================================= ==========
+   Kind                    Timed from                                 Cycles
+   ======================= ========================================= ==========
+   ``DataS`` after a hit   the request on ``ring_in``                 12
+   ``WbAck``               the ``PutM`` on ``ring_in``                6
+   ``MemWr``               the miss on ``ring_in``                    17
+   ``MemRd``, no victim    the miss on ``ring_in``                    7
+   ``MemRd`` after         the victim's ``MemWr`` on ``ring_out``     5
+   ``MemWr``
+   ``DataS`` after a fill  the ``MemData`` on ``ring_in``             15
+   ======================= ========================================= ==========
+
+A message cannot be valid at the output before the one ahead of it from the
+same source has been granted, so its wait starts no earlier than the cycle
+after that one's first flit. The sources are line data, one-flit responses,
+``MemWr`` and one-flit requests. A pass-through message waits for its cycles
+from ``ring_in`` to ``ring_out`` beyond the three of a free output, which
+also counts any time behind other pass-through messages in the input buffer.
+
+Each wave starts three read hits and a ``PutM``, or two misses with dirty
+victims and one without a victim under a one-way mask, two or three cycles
+apart. A pass-through stream of 160 cycles follows at once. The bench keeps
+two pass-through messages queued at the upstream stop, which with one slot
+for a passing message fills the link for two- and three-flit messages and
+sends a one-flit message on every returned slot. In the burst waves the
+downstream stop pulses ``ring_out_credit`` only in the first 4 cycles of
+every 7, so that a second slot returns within every hold. Each wave prints
+its longest wait, and the run fails once at its end if any wave exceeded the
+bound.
+
+Before the waves, the hold is checked for each class at exact cycles. The
+downstream stop keeps every slot of the class but one, so a read hit's
+``DataS`` (response class) or a miss's ``MemRd`` (request class) cannot be
+sent. It is valid from one cycle before its idle latency and ages
+``RING_AGE_LIMIT`` cycles later. A one-flit pass-through message of the same
+class reaches the output one cycle after it ages. It must appear on
+``ring_out`` exactly ``RING_AGE_HOLD`` + 1 cycles after the local message
+aged, and the local message must not appear before the slots are returned.
+
+After the waves, a ``WbAck`` is the only message of the slice behind a
+stream of two-flit pass-through responses, then behind one of one-flit
+responses, so that only the wait count of one-flit responses can end its
+wait. Twenty cycles into the stream the downstream stop withholds its
+response slots until the upstream stop has none left, and then returns
+them. The upstream stop sends the owner's ``PutM`` ahead of the next
+pass-through message. The backlog in the slice's response buffer keeps the
+pass-through head valid until the stream ends, so the ``WbAck`` is granted
+only once it has aged. It must wait at least ``RING_AGE_LIMIT`` cycles and
+no more than the bound. A shorter wait fails the run, because the stream
+then left the link free.
+
 The ``PutM`` that the ``coherence`` run sends again after ``Retry`` carries
 data other than the line's, so that a write of it would show. The reads that
 follow must return the forwarded line, and a ``GetM`` after them must send
@@ -323,6 +406,11 @@
    T10     ``reset_core``, ``reset_axi``: writes cut by either reset, with the
            outcomes of the table in section 3
    T11     ``regs``: ``WAY_MASK`` written during misses
+   E1      ``ring_age``: one slot free at each grant, with slots returned in
+           bursts
+   E6      ``ring_age_reset``: core reset with a wait count one below its
+           limit, first messages after the initialisation and waits within
+           the bound
    ======= ======================================================================
 
 6 Mutants left
@@ -360,12 +448,14 @@
    make -f tb/bench.mk bench-coherence    # one run, log in build/tb/coherence.log
    make -f tb/bench.mk bench-random1      # +test=random +seed=1
    make -f tb/bench.mk bench-faults2      # +test=faults +sram_fault_seed=6 +sram_fault_bits=3
+   make -f tb/bench.mk bench-ring_age     # waits at the ring output, prints ring_wait_max
 
 A run adds ``+verbose`` to print every message on the ring, and the
 ``reset_core`` run takes ``+first_access_delay=N`` to send its first request
 in cycle r+3+N. The sign-off bench takes the same files except
 ``tb/kit_cells.sv``. A design's bench holds at most twelve runs, so the two
-faults runs stand in the slice's sign-off configuration as an extra bench.
+faults runs stand in the slice's sign-off configuration as an extra bench,
+and the two ``ring_age`` runs belong there too.
 There they count for coverage and mutants but not at a release. In the
 release run's ``--release`` sign-off of the top, the design's bench alone
 caught 28 of 30 mutants and 19 of 20 in control logic (bars 26 and 14): the
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,7 +5,8 @@
 
 BENCH_BUILD ?= build/tb
 BENCH_RUNS  := workload phases misses coherence ring writeback reset_core \
-               reset_axi errors regs random1 random2 faults1 faults2
+               reset_axi errors regs random1 random2 faults1 faults2 \
+               ring_age ring_age_reset
 BENCH_FILES := rtl/llc_pkg.sv $(filter-out rtl/llc_pkg.sv,$(wildcard rtl/*.sv)) \
                $(wildcard models/*.sv) tb/kit_cells.sv \
                tb/llc_tb_pkg.sv tb/llc_tb_model.sv tb/llc_tb_agents.sv tb/llc_tb.sv
diff -ruN a/tb/llc_tb.sv b/tb/llc_tb.sv
--- a/tb/llc_tb.sv
+++ b/tb/llc_tb.sv
@@ -2904,6 +2904,679 @@
   endtask
 
   // ==========================================================================
+  // ring_age: waits at the ring output
+  // ==========================================================================
+
+  localparam int SOURCE_LINE       = 0;
+  localparam int SOURCE_MSG_RSP    = 1;
+  localparam int SOURCE_WRITEBACK  = 2;
+  localparam int SOURCE_MSG_REQ    = 3;
+  localparam int AGE_STREAM_CYCLES = 160;
+  localparam int AGE_BURST_PERIOD  = 7;
+  localparam int AGE_BURST_SLOTS   = 4;
+
+  typedef struct {
+    longint     t_in;
+    int         opcode;
+    line_addr_t line;
+  } age_request_t;
+
+  // Port monitor
+  bit           age_watch     = 1'b0;
+  bit           age_calibrate = 1'b0;
+  bit           age_measure   = 1'b0;
+  bit           age_probe     = 1'b0;
+  bit           age_in_busy   = 1'b0;
+  bit           age_out_busy  = 1'b0;
+  age_request_t age_requests     [int];
+  longint       age_line_request [line_addr_t];
+  longint       age_set_request  [int];
+  line_addr_t   age_memrd_line   [int];
+  longint       age_memdata      [line_addr_t];
+  longint       age_memwr_out    [int];
+  longint       age_pass_in      [2][$];
+  longint       age_last_out     [4];
+  longint       age_probe_out    [3];
+  longint       age_line_out;
+  int           age_idle         [string];
+
+  // Figures of a phase and of the run
+  int           age_slice_count  = 0;
+  int           age_pass_count   = 0;
+  int           age_early        = 0;
+  int           age_unmeasured   = 0;
+  string        age_unknown      = "";
+  int           age_phase_max    = 0;
+  string        age_phase_worst  = "";
+  int           age_stream_count = 0;
+  int           age_stream_busy  = 0;
+  int           ring_wait_max    = 0;
+  string        ring_wait_worst  = "";
+  int           age_over         = 0;
+
+  // Pass-through stream and waves
+  int           age_stream_class  = -1;
+  int           age_stream_flits  = 1;
+  bit           age_stream_bursts = 1'b0;
+  int           age_next_set      = 0;
+  line_addr_t   age_hits  [3];
+  line_addr_t   age_owned;
+  line_addr_t   age_dirty [2];
+
+  function automatic void age_monitor_reset();
+    age_in_busy  = 1'b0;
+    age_out_busy = 1'b0;
+    age_requests.delete();
+    age_line_request.delete();
+    age_set_request.delete();
+    age_memrd_line.delete();
+    age_memdata.delete();
+    age_memwr_out.delete();
+    for (int c = 0; c < 2; c++)
+      age_pass_in[c].delete();
+    foreach (age_last_out[s])
+      age_last_out[s] = -1000;
+    age_line_out = -1;
+  endfunction
+
+  // Messages that enter the slice
+  function automatic void age_watch_in();
+    header_t h;
+    if (!ring_in_valid)
+      return;
+    h = ring_in_flit[287:256];
+    if (!age_in_busy) begin
+      if (h.dest != SLICE_NODE) begin
+        age_pass_in[h.cls].push_back(now);
+      end else if (h.cls == CLS_REQ) begin
+        age_request_t r;
+        r.t_in   = now;
+        r.opcode = int'(h.opcode);
+        r.line   = line_of(ring_in_flit[43:0]);
+        age_requests[int'(h.src) * 256 + int'(h.tag)] = r;
+        age_line_request[r.line]        = now;
+        age_set_request[set_of(r.line)] = now;
+      end else if (h.opcode == OP_MEMDATA && age_memrd_line.exists(int'(h.tag))) begin
+        age_memdata[age_memrd_line[int'(h.tag)]] = now;
+      end
+    end
+    age_in_busy = !h.last;
+  endfunction
+
+  function automatic void age_record(int wait_cycles, string what);
+    note($sformatf("ring_age: %s waited %0d cycles", what, wait_cycles));
+    if (wait_cycles < 0)
+      age_early++;
+    if (wait_cycles > age_phase_max || age_phase_worst == "") begin
+      age_phase_max   = wait_cycles;
+      age_phase_worst = $sformatf("%s on ring_out in cycle %0d", what, now);
+    end
+  endfunction
+
+  // A pass-through message waits for what it takes beyond the three cycles
+  // of an idle stop
+  function automatic void age_pass_out(int cls);
+    longint t_in;
+    if (age_pass_in[cls].size() == 0) begin
+      age_unmeasured++;
+      age_unknown = $sformatf("pass-through %s never seen on ring_in", class_name(cls));
+      return;
+    end
+    t_in = age_pass_in[cls].pop_front();
+    if (age_probe && age_probe_out[cls] < 0)
+      age_probe_out[cls] = now;
+    if (age_measure) begin
+      age_pass_count++;
+      age_record(int'(now - t_in) - 3, $sformatf("pass-through %s from ring_in cycle %0d",
+                                                 class_name(cls), t_in));
+    end
+  endfunction
+
+  // A slice message is timed from the last port event that it needs: the
+  // request's arrival, the MemData of its fill or the victim's MemWr
+  function automatic void age_slice_out(header_t h, line_addr_t line);
+    string  kind;
+    string  what;
+    longint trigger;
+    longint ready;
+    int     source;
+    int     set;
+    int     key;
+    trigger = -1;
+    set     = set_of(line);
+    if (h.cls == CLS_REQ) begin
+      source = (h.opcode == OP_MEMWR) ? SOURCE_WRITEBACK : SOURCE_MSG_REQ;
+      case (int'(h.opcode))
+        OP_MEMWR: begin
+          if (age_set_request.exists(set)) begin
+            trigger = age_set_request[set];
+            kind    = "MemWr after a miss";
+          end
+          age_memwr_out[set] = now;
+        end
+        OP_MEMRD: begin
+          age_memrd_line[int'(h.tag)] = line;
+          if (age_probe && age_probe_out[2] < 0)
+            age_probe_out[2] = now;
+          if (age_line_request.exists(line)) begin
+            trigger = age_line_request[line];
+            kind    = "MemRd after a miss";
+            if (age_memwr_out.exists(set) && age_memwr_out[set] > trigger) begin
+              trigger = age_memwr_out[set];
+              kind    = "MemRd after MemWr";
+            end
+          end
+        end
+        default:
+          if (age_set_request.exists(set)) begin
+            trigger = age_set_request[set];
+            kind    = $sformatf("%s after a request", op_name(CLS_REQ, h.opcode));
+          end
+      endcase
+      what = $sformatf("%s of line %h", op_name(CLS_REQ, h.opcode), line);
+    end else begin
+      source = (h.opcode == OP_DATAS || h.opcode == OP_DATAM) ? SOURCE_LINE : SOURCE_MSG_RSP;
+      key    = int'(h.dest) * 256 + int'(h.tag);
+      if (age_requests.exists(key)) begin
+        age_request_t r;
+        r       = age_requests[key];
+        trigger = r.t_in;
+        kind    = $sformatf("%s after %s", op_name(CLS_RSP, h.opcode), op_name(CLS_REQ, r.opcode));
+        if (source == SOURCE_LINE && age_memdata.exists(r.line) && age_memdata[r.line] > r.t_in) begin
+          trigger = age_memdata[r.line];
+          kind    = $sformatf("%s after MemData", op_name(CLS_RSP, h.opcode));
+        end
+      end
+      what = $sformatf("%s to core %0d tag %0d", op_name(CLS_RSP, h.opcode), h.dest, h.tag);
+      if (source == SOURCE_LINE)
+        age_line_out = now;
+    end
+
+    // The next message of a source is valid at the arbiter at the earliest
+    // in the cycle after the grant of the one before it
+    if (trigger < 0) begin
+      if (age_calibrate || age_measure) begin
+        age_unmeasured++;
+        age_unknown = $sformatf("%s with no request seen", what);
+      end
+    end else if (age_calibrate) begin
+      if (!age_idle.exists(kind) || int'(now - trigger) < age_idle[kind])
+        age_idle[kind] = int'(now - trigger);
+    end else if (age_measure) begin
+      if (!age_idle.exists(kind)) begin
+        age_unmeasured++;
+        age_unknown = $sformatf("%s, no idle latency of %s", what, kind);
+      end else begin
+        ready = trigger + age_idle[kind];
+        if (age_last_out[source] + 1 > ready)
+          ready = age_last_out[source] + 1;
+        age_slice_count++;
+        age_record(int'(now - ready), $sformatf("%s (%s)", what, kind));
+      end
+    end
+    age_last_out[source] = now;
+  endfunction
+
+  function automatic void age_watch_out();
+    header_t h;
+    if (!ring_out_valid)
+      return;
+    h = ring_out_flit[287:256];
+    if (!age_out_busy) begin
+      if (h.src != SLICE_NODE)
+        age_pass_out(int'(h.cls));
+      else
+        age_slice_out(h, line_of(ring_out_flit[43:0]));
+    end
+    age_out_busy = !h.last;
+  endfunction
+
+  always @(negedge clk)
+    if (age_watch && !core_in_reset) begin
+      age_watch_in();
+      age_watch_out();
+      if (age_stream_class >= 0) begin
+        age_stream_count++;
+        age_stream_busy += int'(ring_out_valid);
+      end
+    end
+
+  // Pass-through stream, topped up after the upstream stop has chosen. With
+  // bursts the downstream stop returns its freed slots only in the first
+  // AGE_BURST_SLOTS cycles of every AGE_BURST_PERIOD.
+  always @(tick)
+    if (age_stream_class >= 0 && ring_live(now)) begin
+      if (to_slice[age_stream_class].size() < 2)
+        queue_pass(age_stream_class, age_stream_flits);
+      if (age_stream_bursts)
+        withhold[age_stream_class] = ((now + 1) % AGE_BURST_PERIOD) >= AGE_BURST_SLOTS;
+    end
+
+  task automatic age_stream(int cls, int flits, bit bursts);
+    age_stream_flits  = flits;
+    age_stream_bursts = bursts;
+    age_stream_class  = cls;
+    wait_cycles(AGE_STREAM_CYCLES);
+    age_stream_class  = -1;
+    age_stream_bursts = 1'b0;
+    withhold[cls]     = 1'b0;
+  endtask
+
+  // ==========================================================================
+  // Waves of slice messages
+  // ==========================================================================
+
+  function automatic line_addr_t age_fresh_line();
+    age_next_set = (age_next_set + 1) % 128;
+    return random_line_in(age_next_set);
+  endfunction
+
+  // Three lines with a group marked and one owned line, for DataS and WbAck
+  task automatic age_prepare_responses();
+    int keys [$];
+    foreach (age_hits[i]) begin
+      age_hits[i] = age_fresh_line();
+      keys.push_back(request(1 + i, OP_GETS, age_hits[i]));
+    end
+    age_owned = age_fresh_line();
+    keys.push_back(request(9, OP_GETM, age_owned));
+    foreach (keys[i])
+      wait_request(keys[i]);
+  endtask
+
+  // Two dirty lines in the one way that the mask allows, for MemWr
+  task automatic age_prepare_requests();
+    int keys [$];
+    foreach (age_dirty[i]) begin
+      age_dirty[i] = age_fresh_line();
+      keys.push_back(request(17 + i, OP_GETM, age_dirty[i]));
+    end
+    foreach (keys[i])
+      wait_request(keys[i]);
+    keys.delete();
+    foreach (age_dirty[i])
+      keys.push_back(request(17 + i, OP_PUTM, age_dirty[i]));
+    foreach (keys[i])
+      wait_request(keys[i]);
+  endtask
+
+  // Responses: three read hits and a PutM. Requests: two misses on the
+  // dirty lines' sets (MemWr, then MemRd) and one on a set never used
+  // (MemRd at once).
+  task automatic age_launch(bit of_requests, int gap);
+    int keys [$];
+    if (of_requests) begin
+      keys.push_back(request(70, OP_GETS, random_line_in(set_of(age_dirty[0]))));
+      wait_cycles(gap);
+      keys.push_back(request(71, OP_GETS, random_line_in(set_of(age_dirty[1]))));
+      wait_cycles(gap);
+      keys.push_back(request(72, OP_GETS, age_fresh_line()));
+    end else begin
+      keys.push_back(request(60, OP_GETS, age_hits[0]));
+      wait_cycles(gap);
+      keys.push_back(request(61, OP_GETS, age_hits[1]));
+      wait_cycles(gap);
+      keys.push_back(request(9, OP_PUTM, age_owned));
+      wait_cycles(gap);
+      keys.push_back(request(62, OP_GETS, age_hits[2]));
+    end
+    wait_sent(keys[keys.size() - 1]);
+  endtask
+
+  function automatic void age_phase_begin();
+    age_slice_count  = 0;
+    age_pass_count   = 0;
+    age_early        = 0;
+    age_unmeasured   = 0;
+    age_unknown      = "";
+    age_phase_max    = 0;
+    age_phase_worst  = "";
+    age_stream_count = 0;
+    age_stream_busy  = 0;
+  endfunction
+
+  function automatic void age_phase_end(string phase);
+    string verdict;
+    verdict = "";
+    if (age_phase_max > RING_WAIT_BOUND) begin
+      verdict = $sformatf(", over the bound of %0d", RING_WAIT_BOUND);
+      age_over++;
+    end
+    $display("ring_age: %s: %0d slice and %0d pass-through messages, link busy in %0d of %0d stream cycles, wait max %0d%s",
+             phase, age_slice_count, age_pass_count, age_stream_busy, age_stream_count, age_phase_max, verdict);
+    $display("ring_age:   longest wait: %s", age_phase_worst);
+    if (age_early > 0)
+      $display("ring_age:   %0d messages left before their idle latency", age_early);
+    if (age_phase_max > ring_wait_max || ring_wait_worst == "") begin
+      ring_wait_max   = age_phase_max;
+      ring_wait_worst = $sformatf("%s, %s", phase, age_phase_worst);
+    end
+    if (age_unmeasured > 0)
+      fail($sformatf("bench: %s: %0d messages not measured (%s)", phase, age_unmeasured, age_unknown));
+    if (age_slice_count == 0)
+      fail($sformatf("bench: %s: no slice message measured", phase));
+  endfunction
+
+  // One wave, on an idle link (calibration) or behind a stream of the given
+  // class and length
+  task automatic age_wave(string phase, bit of_requests, int stream_class = -1, int flits = 1,
+                          bit bursts = 1'b0, int gap = 2);
+    if (of_requests)
+      age_prepare_requests();
+    else
+      age_prepare_responses();
+    wait_idle();
+    if (!age_calibrate)
+      age_phase_begin();
+    age_measure = !age_calibrate;
+    age_launch(of_requests, (stream_class < 0) ? 40 : gap);
+    if (stream_class >= 0)
+      age_stream(stream_class, flits, bursts);
+    wait_idle();
+    age_measure = 1'b0;
+    if (!age_calibrate)
+      age_phase_end(phase);
+  endtask
+
+  task automatic age_calibrate_waves(bit with_requests);
+    age_calibrate = 1'b1;
+    age_phase_begin();
+    age_wave("idle responses", 1'b0);
+    if (with_requests)
+      age_wave("idle requests", 1'b1);
+    age_calibrate = 1'b0;
+    foreach (age_idle[kind])
+      $display("ring_age: idle latency of %s: %0d cycles", kind, age_idle[kind]);
+    if (age_unmeasured > 0)
+      fail($sformatf("bench: %0d messages not timed on the idle link (%s)", age_unmeasured, age_unknown));
+    if (!age_idle.exists("DataS after GetS") || age_idle["DataS after GetS"] != HIT_CYCLES)
+      fail($sformatf("read hit on an idle link not at %0d cycles", HIT_CYCLES));
+  endtask
+
+  function automatic void age_verdict();
+    $display("FIGURE ring_wait_max %0d", ring_wait_max);
+    if (age_over > 0)
+      fail($sformatf("ring_wait_max %0d over the bound of %0d cycles in %0d phases, longest in %s",
+                     ring_wait_max, RING_WAIT_BOUND, age_over, ring_wait_worst));
+  endfunction
+
+  // ==========================================================================
+  // ring_age: hold of a pass-through head
+  // ==========================================================================
+
+  // The downstream stop keeps all but one slot of the class, so the aged
+  // local message lacks its second slot and the pass-through head that comes
+  // in just after it ages must leave exactly when RING_AGE_HOLD runs out.
+  task automatic age_hold_case(int cls);
+    string      kind;
+    string      local_name;
+    int         slots;
+    int         idle;
+    int         key;
+    longint     start;
+    longint     ready;
+    longint     aged_at;
+    longint     pass_in;
+    longint     pass_out;
+    longint     local_out;
+    longint     expected;
+    line_addr_t line;
+
+    line = age_fresh_line();
+    if (cls == CLS_RSP) begin
+      kind       = "DataS after GetS";
+      local_name = "DataS";
+      slots      = RSP_SLOTS;
+      serve(30, OP_GETS, line);
+    end else begin
+      kind       = "MemRd after a miss";
+      local_name = "MemRd";
+      slots      = REQ_SLOTS;
+    end
+    wait_idle();
+    idle = age_idle[kind];
+
+    // Leave one downstream slot
+    withhold[cls] = 1'b1;
+    repeat (slots - 1)
+      queue_pass(cls, 1);
+    start = now;
+    while ((to_slice[cls].size() > 0 || pass_expected[cls].size() > 0) && now - start < 100)
+      @(tick);
+    wait_cycles(4);
+
+    // Local message, then a pass-through head one cycle after it ages
+    age_probe_out = '{-1, -1, -1};
+    age_line_out  = -1;
+    age_probe     = 1'b1;
+    start = now;
+    key   = request(31, OP_GETS, line);
+    while (!(age_line_request.exists(line) && age_line_request[line] >= start) && now - start < 100)
+      @(tick);
+    ready   = age_line_request[line] + idle - 1;
+    aged_at = ready + RING_AGE_LIMIT;
+    while (now < aged_at - 2)
+      @(tick);
+    queue_pass(cls, 1);
+    start = now;
+    while (age_pass_in[cls].size() == 0 && now - start < 100)
+      @(tick);
+    pass_in = age_pass_in[cls][0];
+
+    // The head reaches the arbiter two cycles after ring_in. It must be
+    // there within the hold and early enough that a short hold shows.
+    if (pass_in + 2 < aged_at || pass_in + 2 > aged_at + 2)
+      fail($sformatf("bench: pass-through %s at the arbiter in cycle %0d, the %s ages in cycle %0d",
+                     class_name(cls), pass_in + 2, local_name, aged_at));
+    while (age_probe_out[cls] < 0 && now - start < 100)
+      @(tick);
+    pass_out = age_probe_out[cls];
+    local_out = (cls == CLS_RSP) ? age_line_out : age_probe_out[2];
+    expected = aged_at + RING_AGE_HOLD + 1;
+    $display("ring_age: hold of the %s class: %s aged in cycle %0d, pass-through on ring_out in cycle %0d, expected %0d",
+             class_name(cls), local_name, aged_at, pass_out, expected);
+    if (pass_out != expected)
+      fail($sformatf("pass-through %s on ring_out in cycle %0d, expected %0d after a hold of %0d cycles behind the %s aged in cycle %0d",
+                     class_name(cls), pass_out, expected, RING_AGE_HOLD, local_name, aged_at));
+    if (local_out >= 0)
+      fail($sformatf("%s on ring_out in cycle %0d with one downstream slot", local_name, local_out));
+
+    // Return the slots
+    withhold[cls] = 1'b0;
+    wait_request(key);
+    age_probe = 1'b0;
+    wait_idle();
+  endtask
+
+  // ==========================================================================
+  // ring_age: one-flit response alone behind pass-through responses
+  // ==========================================================================
+
+  // Only the MSG_RSP wait count can end the wait of a WbAck that is the only
+  // slice message. The downstream stop withholds its slots until the
+  // upstream stop has none left, and the backlog in the slice's response
+  // buffer then keeps the pass-through head valid while the PutM takes
+  // ring_in.
+  task automatic age_lone_response_case(int stream_flits);
+    string      phase;
+    int         key;
+    int         waited;
+    longint     start;
+    longint     ready;
+    longint     response_out;
+    line_addr_t line;
+
+    phase = $sformatf("WbAck alone behind %s pass-through", (stream_flits == 1) ? "one-flit" : "two-flit");
+    line  = age_fresh_line();
+    serve(40, OP_GETM, line);
+    wait_idle();
+
+    age_phase_begin();
+    age_measure = 1'b1;
+    fork
+      age_stream(CLS_RSP, stream_flits, 1'b0);
+      begin
+        // Backlog in the response buffer
+        wait_cycles(20);
+        withhold[CLS_RSP] = 1'b1;
+        start = now;
+        while (in_free[CLS_RSP] > 0 && now - start < 100)
+          @(tick);
+        if (in_free[CLS_RSP] > 0)
+          fail($sformatf("bench: %s: response slots still free at the upstream stop after 100 cycles", phase));
+        withhold[CLS_RSP] = 1'b0;
+
+        // PutM between pass-through messages
+        in_hold[CLS_RSP] = 1'b1;
+        key = request(40, OP_PUTM, line);
+        wait_sent(key);
+        in_hold[CLS_RSP] = 1'b0;
+      end
+    join
+    wait_idle();
+    age_measure = 1'b0;
+    age_phase_end(phase);
+
+    // A WbAck granted before it aged found the link free
+    if (!age_requests.exists(key)) begin
+      fail($sformatf("bench: %s: PutM never seen on ring_in", phase));
+      return;
+    end
+    ready        = age_requests[key].t_in + age_idle["WbAck after PutM"];
+    response_out = age_last_out[SOURCE_MSG_RSP];
+    waited       = int'(response_out - ready);
+    $display("ring_age:   WbAck valid from cycle %0d, on ring_out in cycle %0d, waited %0d cycles",
+             ready - 1, response_out, waited);
+    if (waited < RING_AGE_LIMIT)
+      fail($sformatf("bench: %s: WbAck waited %0d cycles, less than RING_AGE_LIMIT, so the stream left the link free",
+                     phase, waited));
+  endtask
+
+  task automatic run_ring_age();
+    cycle_limit    = 14000;
+    keep_shared    = 1'b0;
+    mc_latency_min = 20;
+    mc_latency_max = 24;
+    pass_one_slot  = 1'b1;
+    age_monitor_reset();
+    age_watch = 1'b1;
+    set_way_mask(16'h0001);
+    age_calibrate_waves(1'b1);
+    age_hold_case(CLS_RSP);
+    age_hold_case(CLS_REQ);
+
+    for (int round = 0; round < 2; round++) begin
+      age_wave("responses behind two-flit pass-through", 1'b0, CLS_RSP, 2, 1'b0, 2 + round);
+      age_wave("requests behind three-flit pass-through", 1'b1, CLS_REQ, 3, 1'b0, 2 + round);
+      age_wave("responses behind one-flit pass-through, credit bursts", 1'b0, CLS_RSP, 1, 1'b1, 2 + round);
+      age_wave("requests behind one-flit pass-through, credit bursts", 1'b1, CLS_REQ, 1, 1'b1, 2 + round);
+      age_wave("requests behind two-flit pass-through responses", 1'b1, CLS_RSP, 2, 1'b0, 2 + round);
+    end
+    age_lone_response_case(2);
+    age_lone_response_case(1);
+    if (pass_seen != pass_sent)
+      fail($sformatf("%0d pass-through messages sent, %0d came out", pass_sent, pass_seen));
+    age_watch     = 1'b0;
+    pass_one_slot = 1'b0;
+    set_way_mask(16'hFFFF);
+    age_verdict();
+  endtask
+
+  // ==========================================================================
+  // ring_age_reset: core reset with a wait count one below its limit
+  // ==========================================================================
+
+  // Core reset of the slice and its neighbours. With waited >= 0, a read
+  // hit's DataS has waited that many cycles behind pass-through responses
+  // when the reset is asserted at the port. After the release a pass-through
+  // response, a miss and a pass-through request are queued, and the cycles
+  // of their first messages on ring_out are returned, counted from the
+  // release.
+  task automatic age_core_reset(int waited, output longint first [3]);
+    int         key;
+    longint     t_in;
+    string      state;
+    line_addr_t line;
+    state = "waiting for";
+    if (waited >= 0) begin
+      line = age_fresh_line();
+      serve(1, OP_GETS, line);
+      wait_idle();
+      key = request(20, OP_GETS, line);
+      wait_sent(key);
+      t_in = reqs[key].t_sent;
+      age_stream_flits  = 2;
+      age_stream_bursts = 1'b0;
+      age_stream_class  = CLS_RSP;
+      while (now < t_in + age_idle["DataS after GetS"] - 1 + waited)
+        @(tick);
+      age_stream_class = -1;
+      if (age_line_out > t_in)
+        state = "sent after";
+    end
+
+    age_watch = 1'b0;
+    core_reset_assert(0.25);
+    core_reset_release(RESET_MIN);
+    age_monitor_reset();
+    age_watch     = 1'b1;
+    age_probe_out = '{-1, -1, -1};
+    age_probe     = 1'b1;
+    queue_pass(CLS_RSP, 2);
+    key = request(21, OP_GETS, age_fresh_line());
+    queue_pass(CLS_REQ, 1);
+    while ((age_probe_out[0] < 0 || age_probe_out[1] < 0 || age_probe_out[2] < 0) &&
+           now < core_release_cycle + INIT_CYCLES + 200)
+      @(tick);
+    age_probe = 1'b0;
+    for (int i = 0; i < 3; i++)
+      first[i] = (age_probe_out[i] < 0) ? -1 : age_probe_out[i] - core_release_cycle;
+    if (waited >= 0)
+      $display("ring_age_reset: reset in cycle %0d with the DataS %s %0d cycles; first pass-through response, pass-through request and MemRd at r+%0d, r+%0d, r+%0d",
+               core_assert_cycle, state, waited, first[1], first[0],
+               first[2]);
+    wait_idle();
+  endtask
+
+  task automatic run_ring_age_reset();
+    longint reference [3];
+    longint first [3];
+    string  names [3] = '{"pass-through request", "pass-through response", "MemRd"};
+    cycle_limit    = 16000;
+    keep_shared    = 1'b0;
+    mc_latency_min = 20;
+    mc_latency_max = 24;
+    pass_one_slot  = 1'b1;
+    age_monitor_reset();
+    age_watch = 1'b1;
+    age_calibrate_waves(1'b0);
+
+    // First messages after a reset of the idle slice
+    age_core_reset(-1, reference);
+    $display("ring_age_reset: after a reset of the idle slice, first pass-through response, pass-through request and MemRd at r+%0d, r+%0d, r+%0d",
+             reference[1], reference[0], reference[2]);
+    foreach (reference[i])
+      if (reference[i] < 0 || reference[i] > INIT_CYCLES + 40)
+        fail($sformatf("%s not on ring_out within 40 cycles of the initialisation", names[i]));
+
+    // The DataS waits from cycle 11 after its request. The reset reaches the
+    // ring stop a few cycles after the port, so the sweep of waits covers a
+    // count of RING_AGE_LIMIT - 1 at the stop.
+    for (int waited = RING_AGE_LIMIT - 6; waited <= RING_AGE_LIMIT + 3; waited++) begin
+      age_core_reset(waited, first);
+      foreach (first[i])
+        if (first[i] != reference[i])
+          fail($sformatf("reset with a DataS waiting %0d cycles: first %s at r+%0d, r+%0d after a reset of the idle slice",
+                         waited, names[i], first[i], reference[i]));
+      age_wave($sformatf("responses behind two-flit pass-through after the reset at wait %0d", waited),
+               1'b0, CLS_RSP, 2);
+    end
+    age_watch     = 1'b0;
+    pass_one_slot = 1'b0;
+    age_verdict();
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2963,6 +3636,8 @@
       "regs":       run_regs();
       "faults":     run_faults();
       "random":     run_random();
+      "ring_age":   run_ring_age();
+      "ring_age_reset": run_ring_age_reset();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
diff -ruN a/tb/llc_tb_pkg.sv b/tb/llc_tb_pkg.sv
--- a/tb/llc_tb_pkg.sv
+++ b/tb/llc_tb_pkg.sv
@@ -16,6 +16,12 @@
   localparam int INIT_CYCLES = 128;
   localparam int RESET_MIN   = 16;
 
+  // Ring output age rule. The bench keeps its own copies of the two
+  // constants, because the release 1.1 package and a netlist carry none.
+  localparam int RING_AGE_LIMIT  = 16;
+  localparam int RING_AGE_HOLD   = 7;
+  localparam int RING_WAIT_BOUND = RING_AGE_LIMIT + 2 + 9 + 2 * RING_AGE_HOLD;
+
   // Every line of this slice carries one slice field in address bits 12:6
   localparam logic [6:0] SLICE_FIELD = 7'h2B;
 
