-- ============================================================================
-- llc_protocol.m
-- Slice coherence protocol at message level
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes and switches
-- ---------------------------------------------------------------------------

-- Cores 0 and 1 share presence group 0 and core 2 is alone in group 1.
-- Lines 0 and 1 map to one set of one way, so a miss on either evicts the
-- other, and the miss and fill queue has one entry. Messages are delivered
-- in any order, except the slice's requests to the memory controller.
--
-- Left out to finish within five minutes: a core opens one request at a
-- time (a writeback included), and a core in S upgrades by dropping its
-- copy and sending GetM from I, which the slice handles like any GetM from
-- a marked group. The switches below the sizes select known-bad variants
-- for the mutant runs and stay at these values in the checked model.

const
  CORES           : 3;
  GROUPS          : 2;
  LINES           : 2;
  NET_SLOTS       : 10;
  MEM_SLOTS       : 3;

  MEM_IN_ORDER    : true;
  VICTIM_BUSY     : true;
  GETM_FAST_GROUP : false;

type
  core_t    : 0..CORES-1;
  group_t   : 0..GROUPS-1;
  line_t    : 0..LINES-1;
  count_t   : 0..CORES;
  slot_t    : 0..NET_SLOTS-1;
  mem_idx_t : 0..MEM_SLOTS-1;

  op_t : enum { GetS, GetM, PutM, Inv, FwdGetS, FwdGetM, MemRd, MemWr,
                DataS, DataM, WbAck, Retry, InvAck, FwdData, MemData };

  -- fresh is true while the copy holds the latest written value
  msg_t : record
    valid : boolean;
    op    : op_t;
    line  : line_t;
    core  : core_t;
    fresh : boolean;
  end;

  mem_req_t : record
    valid : boolean;
    op    : op_t;
    line  : line_t;
    fresh : boolean;
  end;

  core_state_t : enum { C_I, C_S, C_M, C_IS, C_IM, C_MI };

  copy_t : record
    st    : core_state_t;
    fresh : boolean;
    once  : boolean;
    held  : op_t;
  end;

  line_state_t : enum { L_INV, L_CLEAN, L_DIRTY, L_OWNED };

  way_t : record
    st    : line_state_t;
    tag   : line_t;
    pres  : array [group_t] of boolean;
    owner : core_t;
    fresh : boolean;
  end;

  phase_t : enum { P_INV, P_FWD, P_VICTIM_INV, P_VICTIM_FWD, P_MEM };

  entry_t : record
    valid  : boolean;
    line   : line_t;
    req    : core_t;
    op     : op_t;
    victim : line_t;
    phase  : phase_t;
    acks   : count_t;
  end;

var
  cache : array [core_t] of array [line_t] of copy_t;
  net   : array [slot_t] of msg_t;
  way   : way_t;
  mfq   : entry_t;
  memq  : array [mem_idx_t] of mem_req_t;
  mem   : array [line_t] of boolean;

-- ---------------------------------------------------------------------------
-- Network
-- ---------------------------------------------------------------------------

function group(c : core_t) : group_t;
begin
  if c < 2 then return 0; end;
  return 1;
end;

-- The network is a bag. Messages are kept sorted and packed at the low
-- slots so that every bag has one representation.
function op_code(o : op_t) : 0..15;
begin
  switch o
  case GetS:    return 0;
  case GetM:    return 1;
  case PutM:    return 2;
  case Inv:     return 3;
  case FwdGetS: return 4;
  case FwdGetM: return 5;
  case MemRd:   return 6;
  case MemWr:   return 7;
  case DataS:   return 8;
  case DataM:   return 9;
  case WbAck:   return 10;
  case Retry:   return 11;
  case InvAck:  return 12;
  case FwdData: return 13;
  else          return 14;
  endswitch;
end;

function key(m : msg_t) : 0..1023;
var k : 0..1023;
begin
  k := (op_code(m.op) * LINES + m.line) * (CORES + 1) * 2;
  if !isundefined(m.core) then k := k + (m.core + 1) * 2; end;
  if !isundefined(m.fresh) then
    if m.fresh then k := k + 1; end;
  end;
  return k;
end;

procedure insert(m : msg_t);
var pos : 0..NET_SLOTS;
begin
  if net[NET_SLOTS - 1].valid then error "network slots exhausted"; end;
  pos := 0;
  while pos < NET_SLOTS & net[pos].valid & key(net[pos]) <= key(m) do
    pos := pos + 1;
  end;
  for i := NET_SLOTS - 1 to 1 by -1 do
    if i > pos then net[i] := net[i - 1]; end;
  end;
  net[pos] := m;
end;

procedure remove(s : slot_t);
begin
  for i : slot_t do
    if i >= s & i < NET_SLOTS - 1 then net[i] := net[i + 1]; end;
  end;
  undefine net[NET_SLOTS - 1];
  net[NET_SLOTS - 1].valid := false;
end;

-- stale data changes the key, so the bag is sorted again
procedure resort_stale(l : line_t);
var old : array [slot_t] of msg_t;
begin
  old := net;
  for s : slot_t do
    undefine net[s];
    net[s].valid := false;
  end;
  for s : slot_t do
    if old[s].valid then
      if old[s].line = l & !isundefined(old[s].fresh) then
        old[s].fresh := false;
      end;
      insert(old[s]);
    end;
  end;
end;

procedure post(o : op_t; l : line_t; c : core_t);
var m : msg_t;
begin
  undefine m;
  m.valid := true;
  m.op    := o;
  m.line  := l;
  m.core  := c;
  insert(m);
end;

procedure post_data(o : op_t; l : line_t; c : core_t; d : boolean);
var m : msg_t;
begin
  undefine m;
  m.valid := true;
  m.op    := o;
  m.line  := l;
  m.core  := c;
  m.fresh := d;
  insert(m);
end;

procedure post_mem_data(l : line_t; d : boolean);
var m : msg_t;
begin
  undefine m;
  m.valid := true;
  m.op    := MemData;
  m.line  := l;
  m.fresh := d;
  insert(m);
end;

-- In order, the controller's work is folded into the send. That is exact
-- because the controller takes the slice's requests in order and no core
-- can store to a line between its MemWr and its MemRd.
procedure mem_request(o : op_t; l : line_t);
begin
  if MEM_IN_ORDER then
    if o = MemWr then
      mem[l] := way.fresh;
    else
      post_mem_data(l, mem[l]);
    end;
    return;
  end;
  for i : mem_idx_t do
    if !memq[i].valid then
      memq[i].valid := true;
      memq[i].op    := o;
      memq[i].line  := l;
      if o = MemWr then
        memq[i].fresh := way.fresh;
      end;
      return;
    end;
  end;
  error "memory request queue exhausted";
end;

-- ---------------------------------------------------------------------------
-- Store
-- ---------------------------------------------------------------------------

-- A store makes every other copy of the line stale.
procedure store(c : core_t; l : line_t);
begin
  for k : core_t do
    if k != c & !isundefined(cache[k][l].fresh) then
      cache[k][l].fresh := false;
    end;
  end;
  resort_stale(l);
  for i : mem_idx_t do
    if memq[i].valid & memq[i].line = l & memq[i].op = MemWr then
      memq[i].fresh := false;
    end;
  end;
  if way.st != L_INV & way.tag = l then
    way.fresh := false;
  end;
  mem[l] := false;
  cache[c][l].fresh := true;
end;

-- ---------------------------------------------------------------------------
-- Slice
-- ---------------------------------------------------------------------------

function resident(l : line_t) : boolean;
begin
  return way.st != L_INV & way.tag = l;
end;

function busy(l : line_t) : boolean;
begin
  if !mfq.valid then return false; end;
  if mfq.line = l then return true; end;
  if VICTIM_BUSY & !isundefined(mfq.victim) then
    return mfq.victim = l;
  end;
  return false;
end;

function marked() : boolean;
begin
  return exists g : group_t do way.pres[g] end;
end;

function marked_elsewhere(c : core_t) : boolean;
begin
  return exists g : group_t do g != group(c) & way.pres[g] end;
end;

procedure clear_presence();
begin
  for g : group_t do way.pres[g] := false; end;
end;

procedure close_entry();
begin
  undefine mfq;
  mfq.valid := false;
end;

procedure open_entry(l : line_t; c : core_t; o : op_t; p : phase_t);
begin
  mfq.valid := true;
  mfq.line  := l;
  mfq.req   := c;
  mfq.op    := o;
  mfq.phase := p;
end;

-- hits
procedure grant_shared(l : line_t; c : core_t);
begin
  way.pres[group(c)] := true;
  post_data(DataS, l, c, way.fresh);
end;

procedure grant_owner(l : line_t; c : core_t);
begin
  way.st    := L_OWNED;
  way.owner := c;
  undefine way.pres;
  post_data(DataM, l, c, way.fresh);
end;

procedure replay(l : line_t; c : core_t; o : op_t);
begin
  if o = GetS then
    grant_shared(l, c);
  else
    grant_owner(l, c);
  end;
  close_entry();
end;

-- invalidations, counted by the entry
procedure send_inv(l : line_t; skip : count_t);
begin
  mfq.acks := 0;
  for k : core_t do
    if k != skip & way.pres[group(k)] then
      post(Inv, l, k);
      mfq.acks := mfq.acks + 1;
    end;
  end;
end;

-- victim gone, fetch the requested line
procedure victim_leaves();
begin
  if way.st = L_DIRTY then
    mem_request(MemWr, way.tag);
  end;
  undefine way;
  way.st := L_INV;
  mem_request(MemRd, mfq.line);
  mfq.phase := P_MEM;
end;

procedure evict_victim();
begin
  mfq.victim := way.tag;
  if way.st = L_OWNED then
    post(FwdGetM, way.tag, way.owner);
    mfq.phase := P_VICTIM_FWD;
  elsif marked() then
    send_inv(way.tag, CORES);
    mfq.phase := P_VICTIM_INV;
  else
    victim_leaves();
  end;
end;

procedure slice_get(o : op_t; l : line_t; c : core_t);
begin
  if busy(l) then
    post(Retry, l, c);
    return;
  end;

  -- owned line, forward to the owner
  if resident(l) & way.st = L_OWNED then
    if way.owner = c then error "request from the line's owner"; end;
    if mfq.valid then post(Retry, l, c); return; end;
    open_entry(l, c, o, P_FWD);
    if o = GetS then
      post(FwdGetS, l, way.owner);
    else
      post(FwdGetM, l, way.owner);
    end;
    return;
  end;

  -- clean or dirty hit
  if resident(l) then
    if o = GetS then
      grant_shared(l, c);
      return;
    end;
    if !marked() | (GETM_FAST_GROUP & !marked_elsewhere(c)) then
      grant_owner(l, c);
      return;
    end;
    if mfq.valid then post(Retry, l, c); return; end;
    open_entry(l, c, o, P_INV);
    send_inv(l, c);
    if mfq.acks = 0 then
      clear_presence();
      replay(l, c, o);
    end;
    return;
  end;

  -- miss, the only way must be free of entries
  if mfq.valid then post(Retry, l, c); return; end;
  open_entry(l, c, o, P_MEM);
  if way.st = L_INV then
    mem_request(MemRd, l);
  else
    evict_victim();
  end;
end;

procedure slice_putm(l : line_t; c : core_t; d : boolean);
begin
  if resident(l) & way.st = L_OWNED & way.owner = c then
    if busy(l) then
      post(Retry, l, c);
      return;
    end;
    way.st    := L_DIRTY;
    way.fresh := d;
    undefine way.owner;
    clear_presence();
  end;
  post(WbAck, l, c);
end;

procedure slice_inv_ack(l : line_t; c : core_t);
begin
  if !mfq.valid then error "InvAck without an entry"; end;
  if !((mfq.phase = P_INV & mfq.line = l) |
       (mfq.phase = P_VICTIM_INV & mfq.victim = l)) then
    error "InvAck not expected";
  end;
  if mfq.acks = 0 then error "InvAck beyond count"; end;
  mfq.acks := mfq.acks - 1;
  if mfq.acks = 0 then
    clear_presence();
    if mfq.phase = P_INV then
      replay(l, mfq.req, mfq.op);
    else
      victim_leaves();
    end;
  end;
end;

procedure slice_fwd_data(l : line_t; c : core_t; d : boolean);
var owner : core_t;
begin
  if !mfq.valid then error "FwdData without an entry"; end;
  if !((mfq.phase = P_FWD & mfq.line = l) |
       (mfq.phase = P_VICTIM_FWD & mfq.victim = l)) then
    error "FwdData not expected";
  end;
  if way.st != L_OWNED | way.owner != c then error "FwdData from a non-owner"; end;

  -- written to the bank as dirty
  owner     := way.owner;
  way.st    := L_DIRTY;
  way.fresh := d;
  undefine way.owner;
  clear_presence();

  if mfq.phase = P_VICTIM_FWD then
    victim_leaves();
    return;
  end;

  -- FwdGetS keeps the old owner as a sharer
  if mfq.op = GetS then
    way.pres[group(owner)] := true;
  end;
  replay(l, mfq.req, mfq.op);
end;

procedure slice_mem_data(l : line_t; d : boolean);
begin
  if !mfq.valid | mfq.phase != P_MEM | mfq.line != l then
    error "MemData not expected";
  end;
  way.st    := L_CLEAN;
  way.tag   := l;
  way.fresh := d;
  clear_presence();
  replay(l, mfq.req, mfq.op);
end;

-- ---------------------------------------------------------------------------
-- Core
-- ---------------------------------------------------------------------------

procedure answer_forward(c : core_t; l : line_t; o : op_t);
begin
  post_data(FwdData, l, c, cache[c][l].fresh);
  if o = FwdGetS then
    cache[c][l].st := C_S;
  else
    cache[c][l].st := C_I;
    undefine cache[c][l].fresh;
  end;
end;

procedure core_receive(c : core_t; l : line_t; o : op_t; d : boolean);
var st : core_state_t;
begin
  st := cache[c][l].st;
  switch o

  -- invalidation
  case Inv:
    switch st
    case C_I, C_IM, C_MI:
    case C_IS:
      cache[c][l].once := true;
    case C_S:
      cache[c][l].st := C_I;
      undefine cache[c][l].fresh;
    else
      error "Inv to a core in M";
    endswitch;
    post(InvAck, l, c);

  -- forwards, held until DataM
  case FwdGetS, FwdGetM:
    switch st
    case C_M:
      answer_forward(c, l, o);
    case C_MI:
      post_data(FwdData, l, c, cache[c][l].fresh);
    case C_IM:
      if !isundefined(cache[c][l].held) then error "second forward held"; end;
      cache[c][l].held := o;
    else
      error "forward to a core that is not the owner";
    endswitch;

  -- data
  case DataS:
    if st != C_IS then error "DataS not expected"; end;
    if cache[c][l].once then
      cache[c][l].st := C_I;
    else
      if !d then error "DataS returns a stale value"; end;
      cache[c][l].st    := C_S;
      cache[c][l].fresh := d;
    end;
    undefine cache[c][l].once;

  case DataM:
    if st != C_IM then error "DataM not expected"; end;
    if !d then error "DataM returns a stale value"; end;
    cache[c][l].st := C_M;
    store(c, l);
    if !isundefined(cache[c][l].held) then
      answer_forward(c, l, cache[c][l].held);
      undefine cache[c][l].held;
    end;

  case WbAck:
    if st != C_MI then error "WbAck not expected"; end;
    cache[c][l].st := C_I;
    undefine cache[c][l].fresh;

  -- retry sends the same request again
  case Retry:
    switch st
    case C_IS:
      post(GetS, l, c);
    case C_IM:
      post(GetM, l, c);
    case C_MI:
      post_data(PutM, l, c, cache[c][l].fresh);
    else
      error "Retry not expected";
    endswitch;

  else
    error "core received a slice-bound message";
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  for c : core_t do
    for l : line_t do
      undefine cache[c][l];
      cache[c][l].st := C_I;
    end;
  end;
  for s : slot_t do
    undefine net[s];
    net[s].valid := false;
  end;
  for i : mem_idx_t do
    undefine memq[i];
    memq[i].valid := false;
  end;
  undefine way;
  way.st := L_INV;
  close_entry();
  for l : line_t do mem[l] := true; end;
end;

-- ---------------------------------------------------------------------------
-- Core actions
-- ---------------------------------------------------------------------------

-- To keep the run short, a core opens one request at a time, a
-- writeback included.
function idle_core(c : core_t) : boolean;
begin
  return forall k : line_t do
    cache[c][k].st = C_I | cache[c][k].st = C_S | cache[c][k].st = C_M
  end;
end;

function uses(c : core_t; l : line_t) : boolean;
begin
  return idle_core(c);
end;

ruleset c : core_t; l : line_t do

  rule "load miss"
    cache[c][l].st = C_I & uses(c, l)
  ==>
  begin
    cache[c][l].st   := C_IS;
    cache[c][l].once := false;
    post(GetS, l, c);
  end;

  rule "store miss"
    cache[c][l].st = C_I & uses(c, l)
  ==>
  begin
    cache[c][l].st := C_IM;
    post(GetM, l, c);
  end;

  rule "drop shared copy"
    cache[c][l].st = C_S
  ==>
  begin
    cache[c][l].st := C_I;
    undefine cache[c][l].fresh;
  end;

  rule "store hit"
    cache[c][l].st = C_M
  ==>
  begin
    store(c, l);
  end;

  rule "write back"
    cache[c][l].st = C_M & idle_core(c)
  ==>
  begin
    cache[c][l].st := C_MI;
    post_data(PutM, l, c, cache[c][l].fresh);
  end;

end;

-- ---------------------------------------------------------------------------
-- Delivery, in any order
-- ---------------------------------------------------------------------------

ruleset s : slot_t do
  rule "deliver"
    net[s].valid
  ==>
  var m : msg_t;
  begin
    m := net[s];
    remove(s);

    switch m.op
    case GetS, GetM:
      slice_get(m.op, m.line, m.core);
    case PutM:
      slice_putm(m.line, m.core, m.fresh);
    case InvAck:
      slice_inv_ack(m.line, m.core);
    case FwdData:
      slice_fwd_data(m.line, m.core, m.fresh);
    case MemData:
      slice_mem_data(m.line, m.fresh);
    case DataS, DataM:
      core_receive(m.core, m.line, m.op, m.fresh);
    else
      core_receive(m.core, m.line, m.op, false);
    endswitch;
  end;
end;

-- ---------------------------------------------------------------------------
-- Memory controller
-- ---------------------------------------------------------------------------

-- out-of-order controller, mutant only
ruleset i : mem_idx_t do
  rule "memory access"
    memq[i].valid
  ==>
  var r : mem_req_t;
  begin
    r := memq[i];
    for k : mem_idx_t do
      if k >= i & k < MEM_SLOTS - 1 then
        memq[k] := memq[k + 1];
      end;
    end;
    undefine memq[MEM_SLOTS - 1];
    memq[MEM_SLOTS - 1].valid := false;

    if r.op = MemWr then
      mem[r.line] := r.fresh;
    else
      post_mem_data(r.line, mem[r.line]);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "single writer"
  forall c : core_t do forall l : line_t do
    cache[c][l].st = C_M ->
      forall k : core_t do
        k = c | (cache[k][l].st != C_M & cache[k][l].st != C_S)
      end
  end end;

invariant "readable copies hold the latest value"
  forall c : core_t do forall l : line_t do
    (cache[c][l].st = C_S | cache[c][l].st = C_M) ->
      cache[c][l].fresh
  end end;

invariant "sharers are marked in the directory"
  forall c : core_t do forall l : line_t do
    cache[c][l].st = C_S ->
      (resident(l) &
       (((way.st = L_CLEAN | way.st = L_DIRTY) & way.pres[group(c)]) |
        (way.st = L_OWNED & mfq.valid & mfq.phase = P_FWD & mfq.line = l)))
  end end;

invariant "writer is the recorded owner"
  forall c : core_t do forall l : line_t do
    cache[c][l].st = C_M ->
      (resident(l) & way.st = L_OWNED & way.owner = c)
  end end;

invariant "clean and dirty lines hold the latest value"
  (way.st = L_CLEAN | way.st = L_DIRTY) -> way.fresh;

invariant "clean lines match memory"
  way.st = L_CLEAN -> mem[way.tag];

invariant "latest value never lost"
  forall l : line_t do
    mem[l] |
    (resident(l) & way.fresh) |
    (exists c : core_t do
       (cache[c][l].st = C_M | cache[c][l].st = C_MI) & cache[c][l].fresh end) |
    (exists s : slot_t do
       net[s].valid & net[s].line = l & !isundefined(net[s].fresh) &
       net[s].fresh end) |
    (exists i : mem_idx_t do
       memq[i].valid & memq[i].line = l & memq[i].op = MemWr & memq[i].fresh end)
  end;

liveness "every transaction can complete"
  !mfq.valid &
  (forall s : slot_t do !net[s].valid end) &
  (forall i : mem_idx_t do !memq[i].valid end) &
  (forall c : core_t do forall l : line_t do
     cache[c][l].st = C_I | cache[c][l].st = C_S | cache[c][l].st = C_M
   end end);
