-- ============================================================================
-- llc_ring.m
-- Ring credits and the slice stop's output order
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes and switches
-- ---------------------------------------------------------------------------

-- Three stops stand for the slice, a memory controller and a core. Every
-- input buffer holds six flits per class. With COUNT_SLOTS a credit is one
-- slot of the class's longest message, a message is injected with two free
-- slots downstream and a pass-through message moves with one. Without it,
-- credits count flits, an n-flit message is injected with n + 3 free flits
-- and a pass-through message moves with n. Only slot counting is checked.

-- With SLICE_STOP, stop 0 runs the slice's output arbiter one cycle per
-- firing, and buffers hold two slots of each class. OPEN_RING replaces the
-- other stops by a downstream buffer and an upstream stream. Without it the
-- ring is closed and carries requests alone. RELEASE selects the arbiter of
-- release 1.1, 1.2 or 1.3 together with that release's grant rule in the
-- checker. ARBITER_HOLD is the arbiter's cap, AGE_HOLD the checker's.

-- A watched message must be granted within AGE_LIMIT + START_LOCK + L +
-- (AGE_HOLD + STRETCH_LOCK) x n cycles of its arrival. HEAD_COUNTED counts
-- the request pass-through head in n like an aged local message.

const
  STOPS        : 3;
  BUFFER_FLITS : 6;
  RSP_FLITS    : 4;
  REQ_LONGEST  : 3;
  RSP_LONGEST  : 2;
  MAX_MSGS     : 6;

  INJECT_SLOTS : 2;
  COUNT_SLOTS  : true;
  RESPONSES    : true;

  SLICE_STOP   : true;
  OPEN_RING    : true;

  RELEASE      : 13;
  AGE_LIMIT    : 2;
  AGE_HOLD     : 2;
  ARBITER_HOLD : AGE_HOLD;
  HOLD_CAP     : true;
  HOLD_CLEAR   : true;
  COUNT_CLEAR  : true;

  START_LOCK   : 2;
  STRETCH_LOCK : 2;
  HEAD_COUNTED : true;

  AHEAD_FLITS  : 9;
  LEFT_MAX     : AGE_LIMIT + 2 + AHEAD_FLITS + (AGE_HOLD + 2) * 3;

type
  stop_t  : 0..STOPS-1;
  hops_t  : 0..STOPS-2;
  flits_t : 1..3;
  class_t : enum { REQ, RSP };
  index_t : 0..MAX_MSGS-1;
  fill_t  : 0..MAX_MSGS;

  -- hops counts the stops still to pass, 0 means eject here
  msg_t : record
    hops  : hops_t;
    flits : flits_t;
  end;

  buffer_t : record
    count : fill_t;
    msgs  : array [index_t] of msg_t;
  end;

  -- sources of the slice's output in the order of release 1.1
  source_t : enum { RSP_PASS, LINE, MSG_RSP, REQ_PASS, WRITEBACK, MSG_REQ };
  count_t  : 0..AGE_LIMIT;
  rank_t   : 0..5;
  hold_t   : 0..ARBITER_HOLD;
  run_t    : 0..AGE_HOLD;
  left_t   : 0..LEFT_MAX;
  lock_t   : 0..2;
  ahead_t  : 0..AHEAD_FLITS;
  slots_t  : 0..3;
  back_t   : 0..3;

  view_t : record
    valid         : array [source_t] of boolean;
    aged          : array [source_t] of boolean;
    eligible      : array [source_t] of boolean;
    spec_eligible : array [source_t] of boolean;
    free          : array [class_t] of 0..MAX_MSGS;
    blocked       : array [class_t] of boolean;
    held          : array [class_t] of boolean;
    spec          : array [class_t] of boolean;
    short         : array [class_t] of boolean;
    first         : boolean;
    ahead         : boolean;
  end;

var
  buf   : array [stop_t] of array [class_t] of buffer_t;
  drain : boolean;

  -- slice stop
  pending     : array [source_t] of boolean;
  wait_count  : array [source_t] of count_t;
  age_rank    : array [source_t] of rank_t;
  hold        : array [class_t] of hold_t;
  lock_source : source_t;
  lock_left   : lock_t;

  -- checker
  spec_hold   : array [class_t] of run_t;
  stretch     : run_t;
  watched     : source_t;
  left        : left_t;

-- ---------------------------------------------------------------------------
-- Credits
-- ---------------------------------------------------------------------------

function longest(c : class_t) : flits_t;
begin
  if c = REQ then return REQ_LONGEST; end;
  return RSP_LONGEST;
end;

function buffer_flits(c : class_t) : 0..BUFFER_FLITS;
begin
  if SLICE_STOP & c = RSP then return RSP_FLITS; end;
  return BUFFER_FLITS;
end;

function slots(c : class_t) : 0..MAX_MSGS;
begin
  return buffer_flits(c) / longest(c);
end;

function used_flits(s : stop_t; c : class_t) : 0..BUFFER_FLITS;
var n : 0..BUFFER_FLITS;
begin
  n := 0;
  for i : index_t do
    if i < buf[s][c].count then
      n := n + buf[s][c].msgs[i].flits;
    end;
  end;
  return n;
end;

function free_slots(s : stop_t; c : class_t) : 0..MAX_MSGS;
begin
  return slots(c) - buf[s][c].count;
end;

function can_inject(s : stop_t; c : class_t; f : flits_t) : boolean;
begin
  if COUNT_SLOTS then
    return free_slots(s, c) >= INJECT_SLOTS;
  end;
  return buffer_flits(c) - used_flits(s, c) >= f + REQ_LONGEST;
end;

function can_pass(s : stop_t; c : class_t; f : flits_t) : boolean;
begin
  if COUNT_SLOTS then
    return free_slots(s, c) >= 1;
  end;
  return buffer_flits(c) - used_flits(s, c) >= f;
end;

-- Under slot counting every message takes one slot, so its length is
-- recorded as the longest of its class to keep the state space small.
function legal_length(c : class_t; f : flits_t) : boolean;
begin
  if COUNT_SLOTS then
    return f = longest(c);
  end;
  if c = REQ then
    return f = 1 | f = 3;
  end;
  return f <= 2;
end;

-- ---------------------------------------------------------------------------
-- Buffers
-- ---------------------------------------------------------------------------

function next(s : stop_t) : stop_t;
begin
  return (s + 1) % STOPS;
end;

procedure push(s : stop_t; c : class_t; h : hops_t; f : flits_t);
begin
  if buf[s][c].count = MAX_MSGS then error "buffer overflow"; end;
  buf[s][c].msgs[buf[s][c].count].hops  := h;
  buf[s][c].msgs[buf[s][c].count].flits := f;
  buf[s][c].count := buf[s][c].count + 1;
  if !COUNT_SLOTS & used_flits(s, c) > buffer_flits(c) then
    error "buffer overflow";
  end;
end;

procedure pop(s : stop_t; c : class_t);
begin
  for i : index_t do
    if i + 1 < buf[s][c].count then
      buf[s][c].msgs[i] := buf[s][c].msgs[i + 1];
    end;
  end;
  buf[s][c].count := buf[s][c].count - 1;
  undefine buf[s][c].msgs[buf[s][c].count];
end;

function plain(s : stop_t) : boolean;
begin
  return !SLICE_STOP | !OPEN_RING & s != 0;
end;

function ring_responses() : boolean;
begin
  return RESPONSES & !SLICE_STOP;
end;

-- ---------------------------------------------------------------------------
-- Slice output arbiter
-- ---------------------------------------------------------------------------

function class_of(x : source_t) : class_t;
begin
  if x = RSP_PASS | x = LINE | x = MSG_RSP then return RSP; end;
  return REQ;
end;

function is_pass(x : source_t) : boolean;
begin
  return x = RSP_PASS | x = REQ_PASS;
end;

-- A pass-through head gets its length when it is first needed: at its
-- grant, or when a message behind it starts to be watched in the open ring.
function length(x : source_t; alt : boolean) : flits_t;
begin
  if x = LINE then return 2; end;
  if x = WRITEBACK then return 3; end;
  if x = MSG_RSP | x = MSG_REQ then return 1; end;
  if x = REQ_PASS & OPEN_RING then
    if !isundefined(buf[0][REQ].msgs[0].flits) then
      return buf[0][REQ].msgs[0].flits;
    end;
  end;
  if !alt then return 1; end;
  if x = RSP_PASS then return 2; end;
  return 3;
end;

function aged(x : source_t) : boolean;
begin
  if x = RSP_PASS then return false; end;
  if x = REQ_PASS then
    return buf[0][REQ].count > 0 & buf[0][REQ].msgs[0].hops > 0 &
           wait_count[x] = AGE_LIMIT;
  end;
  return pending[x] & wait_count[x] = AGE_LIMIT;
end;

-- Stop 0 sees the free slots of stop 1 at once. The credit loop of the
-- RTL is left out, and the downstream frees slots in any order around it.
function blocked(c : class_t) : boolean;
begin
  if buf[1][c].count + INJECT_SLOTS <= slots(c) then return false; end;
  if c = REQ then return aged(WRITEBACK) | aged(MSG_REQ); end;
  return aged(LINE) | aged(MSG_RSP);
end;

function hold_active(c : class_t) : boolean;
begin
  return RELEASE >= 12 & (!HOLD_CAP | hold[c] < ARBITER_HOLD) & blocked(c);
end;

-- state at the start of a cycle
procedure look(var v : view_t);
begin
  for c : class_t do
    v.free[c] := slots(c) - buf[1][c].count;
  end;
  for x : source_t do
    if is_pass(x) then
      v.valid[x] := buf[0][class_of(x)].count > 0 &
                    buf[0][class_of(x)].msgs[0].hops > 0;
    else
      v.valid[x] := pending[x];
    end;
    v.aged[x] := x != RSP_PASS & v.valid[x] & wait_count[x] = AGE_LIMIT;
  end;

  v.blocked[REQ] := (v.aged[WRITEBACK] | v.aged[MSG_REQ]) & v.free[REQ] < INJECT_SLOTS;
  v.blocked[RSP] := (v.aged[LINE] | v.aged[MSG_RSP]) & v.free[RSP] < INJECT_SLOTS;
  for c : class_t do
    v.held[c] := RELEASE >= 12 & v.blocked[c] & (!HOLD_CAP | hold[c] < ARBITER_HOLD);
    v.spec[c] := RELEASE >= 12 & v.blocked[c] & spec_hold[c] < AGE_HOLD;
  end;
  v.short[REQ] := v.blocked[REQ] | v.aged[REQ_PASS] & v.free[REQ] = 0;
  v.short[RSP] := v.blocked[RSP];

  -- request head against the aged local requests, RTL and checker
  v.first := (!v.aged[WRITEBACK] | age_rank[REQ_PASS] < age_rank[WRITEBACK]) &
             (!v.aged[MSG_REQ]   | age_rank[REQ_PASS] < age_rank[MSG_REQ]);
  v.ahead := v.aged[REQ_PASS] &
             (!(v.aged[WRITEBACK] & v.free[REQ] < INJECT_SLOTS) |
              age_rank[REQ_PASS] < age_rank[WRITEBACK]) &
             (!(v.aged[MSG_REQ] & v.free[REQ] < INJECT_SLOTS) |
              age_rank[REQ_PASS] < age_rank[MSG_REQ]);

  for x : source_t do
    if !v.aged[x] then
      v.eligible[x] := false;
      v.spec_eligible[x] := false;
    elsif x = REQ_PASS then
      v.eligible[x] := v.free[REQ] >= 1 &
                       (RELEASE = 12 | !v.held[REQ] | v.first);
      v.spec_eligible[x] := v.free[REQ] >= 1 &
                            (RELEASE = 12 | !v.spec[REQ] | v.ahead);
    else
      v.eligible[x] := v.free[class_of(x)] >= INJECT_SLOTS;
      v.spec_eligible[x] := v.eligible[x];
    end;
  end;
end;

-- Release 1.1 order, held pass-through heads left out. The turn bits are
-- not kept, and alt picks which local message of a class goes first.
procedure usual_grant(var v : view_t; alt : boolean; var g : source_t;
                      var found : boolean);
begin
  found := true;
  if v.valid[RSP_PASS] & !v.held[RSP] & v.free[RSP] >= 1 then
    g := RSP_PASS;
  elsif (v.valid[LINE] | v.valid[MSG_RSP]) & v.free[RSP] >= INJECT_SLOTS then
    if v.valid[LINE] & (!v.valid[MSG_RSP] | !alt) then
      g := LINE;
    else
      g := MSG_RSP;
    end;
  elsif v.valid[REQ_PASS] & !v.held[REQ] & v.free[REQ] >= 1 then
    g := REQ_PASS;
  elsif (v.valid[WRITEBACK] | v.valid[MSG_REQ]) & v.free[REQ] >= INJECT_SLOTS then
    if v.valid[WRITEBACK] & (!v.valid[MSG_REQ] | !alt) then
      g := WRITEBACK;
    else
      g := MSG_REQ;
    end;
  else
    found := false;
  end;
end;

procedure oldest_eligible(var v : view_t; var g : source_t; var found : boolean);
begin
  found := false;
  if RELEASE >= 12 then
    for x : source_t do
      if v.eligible[x] then
        if !found then
          g := x;
          found := true;
        elsif age_rank[x] < age_rank[g] then
          g := x;
        end;
      end;
    end;
  end;
end;

procedure drop_rank(x : source_t);
begin
  if age_rank[x] > 0 then
    for y : source_t do
      if age_rank[y] > age_rank[x] then
        age_rank[y] := age_rank[y] - 1;
      end;
    end;
    age_rank[x] := 0;
  end;
end;

function last_rank() : rank_t;
var n : rank_t;
begin
  n := 0;
  for y : source_t do
    if age_rank[y] > n then n := age_rank[y]; end;
  end;
  return n;
end;

-- first flit takes a downstream slot
procedure take_slot(g : source_t; h : hops_t);
var c : class_t;
begin
  c := class_of(g);
  if OPEN_RING then
    if buf[1][c].count = slots(c) then error "slot overdrawn"; end;
    buf[1][c].count := buf[1][c].count + 1;
  elsif is_pass(g) then
    push(1, c, buf[0][c].msgs[0].hops - 1, longest(c));
  else
    push(1, c, h, longest(c));
  end;
end;

-- ---------------------------------------------------------------------------
-- Checker
-- ---------------------------------------------------------------------------

-- L in flits and n in messages, taken as the message ages
function budget(x : source_t) : left_t;
var
  flits : ahead_t;
  n     : slots_t;
begin
  flits := 0;
  n := 1;
  for y : source_t do
    if y != x & aged(y) & age_rank[y] < age_rank[x] then
      flits := flits + length(y, false);
      if class_of(y) = class_of(x) & (!is_pass(y) | HEAD_COUNTED) then
        n := n + 1;
      end;
    end;
  end;
  return START_LOCK + flits + (AGE_HOLD + STRETCH_LOCK) * n;
end;

procedure end_watch();
begin
  undefine watched;
  undefine left;
  undefine stretch;
end;

-- The checker keeps its own hold count with AGE_HOLD, so that a mutant of
-- the arbiter's cap is seen.
procedure check_grant(var v : view_t; g : source_t);
begin
  if is_pass(g) & v.spec[class_of(g)] &
     !(g = REQ_PASS & v.aged[g] & (RELEASE = 12 | v.ahead)) then
    error "held pass-through head granted";
  end;
  if RELEASE >= 12 &
     exists x : source_t do
       v.spec_eligible[x] &
       (!v.spec_eligible[g] | x != g & age_rank[x] < age_rank[g])
     end then
    error "granted ahead of an older eligible source";
  end;
end;

function ranks_sound() : boolean;
var
  seen : array [rank_t] of boolean;
  n    : rank_t;
begin
  for r : rank_t do seen[r] := false; end;
  n := 0;
  for x : source_t do
    if (age_rank[x] > 0) != (wait_count[x] = AGE_LIMIT) then return false; end;
    if age_rank[x] > 0 then
      if seen[age_rank[x]] then return false; end;
      seen[age_rank[x]] := true;
      n := n + 1;
    end;
  end;
  return forall r : rank_t do r = 0 | seen[r] = (r <= n) end;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  for s : stop_t do
    for c : class_t do
      undefine buf[s][c].msgs;
      buf[s][c].count := 0;
    end;
  end;
  drain := false;

  for x : source_t do
    pending[x]    := false;
    wait_count[x] := 0;
    age_rank[x]   := 0;
  end;
  for c : class_t do
    hold[c]      := 0;
    spec_hold[c] := 0;
  end;
  undefine lock_source;
  lock_left := 0;
  undefine watched;
  undefine left;
  undefine stretch;
end;

-- ---------------------------------------------------------------------------
-- Traffic
-- ---------------------------------------------------------------------------

-- A stop injects onto the link to the next stop. Drain stops new traffic
-- so that the deadlock check sees every state that cannot empty.
ruleset s : stop_t; c : class_t; h : hops_t; f : flits_t do
  rule "inject"
    plain(s) & !drain & (ring_responses() | c = REQ) &
    legal_length(c, f) &
    can_inject(next(s), c, f)
  ==>
  begin
    push(next(s), c, h, f);
  end;
end;

ruleset s : stop_t; c : class_t do
  rule "pass through"
    plain(s) &
    buf[s][c].count > 0 & buf[s][c].msgs[0].hops > 0 &
    can_pass(next(s), c, buf[s][c].msgs[0].flits)
  ==>
  var m : msg_t;
  begin
    m := buf[s][c].msgs[0];
    pop(s, c);
    push(next(s), c, m.hops - 1, m.flits);
  end;
end;

-- responses always sink
ruleset s : stop_t do
  rule "eject response"
    !SLICE_STOP &
    buf[s][RSP].count > 0 & buf[s][RSP].msgs[0].hops = 0
  ==>
  begin
    pop(s, RSP);
  end;
end;

-- A request leaves its buffer only together with the response it causes,
-- the worst case for a node without a response queue of its own. With the
-- request class alone every request sinks, at the slice as well.
ruleset s : stop_t; h : hops_t; f : flits_t do
  rule "eject request"
    (plain(s) | SLICE_STOP & !OPEN_RING) &
    buf[s][REQ].count > 0 & buf[s][REQ].msgs[0].hops = 0 &
    legal_length(RSP, f) &
    (ring_responses() & can_inject(next(s), RSP, f) | !ring_responses() & h = 0)
  ==>
  begin
    pop(s, REQ);
    if ring_responses() then
      push(next(s), RSP, h, f);
    end;
  end;
end;

-- The upstream offers a pass-through head whenever the last one has gone
ruleset c : class_t do
  rule "upstream offers"
    SLICE_STOP & OPEN_RING & buf[0][c].count = 0
  ==>
  begin
    buf[0][c].count := 1;
    buf[0][c].msgs[0].hops := 1;
  end;
end;

ruleset x : source_t do
  rule "slice message"
    SLICE_STOP & !is_pass(x) & !pending[x] &
    (OPEN_RING | class_of(x) = REQ)
  ==>
  begin
    pending[x] := true;
  end;
end;

-- one cycle of the slice's output
procedure slice_cycle(h : hops_t; alt : boolean; long : boolean; back : back_t;
                      pick : source_t);
var
  v       : view_t;
  g       : source_t;
  granted : boolean;
  opened  : boolean;
  release : boolean;
begin
  look(v);

  -- watch lapses once a stretch of its class runs past the hold
  if !isundefined(watched) then
    if v.short[class_of(watched)] & stretch = AGE_HOLD then
      end_watch();
    end;
  end;

  -- grant
  opened := false;
  undefine g;
  if lock_left > 0 then
    g := lock_source;
    granted := true;
    lock_left := lock_left - 1;
  else
    oldest_eligible(v, g, granted);
    if !granted then
      usual_grant(v, alt, g, granted);
    end;
    opened := granted;
  end;
  if opened then
    check_grant(v, g);
  end;

  -- bound of the watched message
  if !isundefined(watched) then
    if opened & g = watched then
      end_watch();
    elsif left = 0 then
      error "watched message past its bound";
    else
      left := left - 1;
    end;
  end;

  -- slot and lock
  if opened then
    take_slot(g, h);
    if length(g, alt) > 1 then
      lock_source := g;
      lock_left   := length(g, alt) - 1;
    end;
  end;
  if granted & lock_left = 0 then
    undefine lock_source;
    if is_pass(g) then
      pop(0, class_of(g));
    else
      pending[g] := false;
    end;
  end;
  if back % 2 = 1 then buf[1][REQ].count := buf[1][REQ].count - 1; end;
  if back / 2 = 1 then buf[1][RSP].count := buf[1][RSP].count - 1; end;

  -- holds of the arbiter and the checker, and the stretches
  for c : class_t do
    release := false;
    if granted then
      release := class_of(g) = c & (is_pass(g) | v.aged[g]);
    end;
    if release | !v.blocked[c] then
      if HOLD_CLEAR then hold[c] := 0; end;
      spec_hold[c] := 0;
    else
      if v.held[c] & HOLD_CAP then hold[c] := hold[c] + 1; end;
      if v.spec[c] then spec_hold[c] := spec_hold[c] + 1; end;
    end;
    if !isundefined(watched) then
      if class_of(watched) = c then
        if release | !v.short[c] then
          stretch := 0;
        elsif stretch < AGE_HOLD then
          stretch := stretch + 1;
        end;
      end;
    end;
  end;

  -- wait counts and age order
  for x : source_t do
    if x != RSP_PASS then
      if granted & x = g then
        if COUNT_CLEAR then
          wait_count[x] := 0;
          drop_rank(x);
        end;
      elsif v.valid[x] & wait_count[x] < AGE_LIMIT then
        wait_count[x] := wait_count[x] + 1;
      end;
    end;
  end;
  for x : source_t do
    if wait_count[x] = AGE_LIMIT & age_rank[x] = 0 then
      age_rank[x] := last_rank() + 1;
    end;
  end;

  -- A hold count of a class that is not short has no effect. It is
  -- cleared at once so that equal states compare equal.
  for c : class_t do
    if !blocked(c) then
      if HOLD_CLEAR then hold[c] := 0; end;
      spec_hold[c] := 0;
    end;
  end;

  -- watch from the cycle in which the picked message ages
  if pick != RSP_PASS & isundefined(watched) then
    if !v.aged[pick] & aged(pick) then
      if aged(REQ_PASS) & age_rank[REQ_PASS] < age_rank[pick] then
        if isundefined(buf[0][REQ].msgs[0].flits) then
          buf[0][REQ].msgs[0].flits := 1;
          if long then buf[0][REQ].msgs[0].flits := 3; end;
        end;
      end;
      watched := pick;
      left := budget(pick);
      stretch := spec_hold[class_of(pick)];
    end;
  end;
end;

-- The open ring frees the slots in back (bit 0 request, bit 1 response)
-- at the end of the cycle. A pick of the response pass-through head, which
-- never ages, means no watch. The guards drop choices that cannot matter.
ruleset back : back_t; alt : boolean; long : boolean; pick : source_t do
  rule "slice output cycle"
    SLICE_STOP & OPEN_RING &
    (back % 2 = 0 | buf[1][REQ].count > 0) &
    (back / 2 = 0 | buf[1][RSP].count > 0) &
    (!alt | lock_left = 0 &
            (pending[LINE] & pending[MSG_RSP] |
             pending[WRITEBACK] & pending[MSG_REQ] |
             buf[0][RSP].count > 0 |
             buf[0][REQ].count > 0 & isundefined(buf[0][REQ].msgs[0].flits))) &
    (pick = RSP_PASS |
     isundefined(watched) & wait_count[pick] + 1 = AGE_LIMIT &
     (pick = REQ_PASS & buf[0][REQ].count > 0 | pick != REQ_PASS & pending[pick])) &
    (!long | pick != RSP_PASS & pick != REQ_PASS &
             buf[0][REQ].count > 0 & wait_count[REQ_PASS] + 1 >= AGE_LIMIT &
             isundefined(buf[0][REQ].msgs[0].flits))
  ==>
  begin
    slice_cycle(0, alt, long, back, pick);
  end;
end;

-- The closed ring picks a local message's destination as its first flit
-- is granted.
ruleset h : hops_t; alt : boolean do
  rule "slice output cycle"
    SLICE_STOP & !OPEN_RING &
    (h = 0 | lock_left = 0 & (pending[WRITEBACK] | pending[MSG_REQ])) &
    (!alt | lock_left = 0 &
            (pending[WRITEBACK] & pending[MSG_REQ] | buf[0][REQ].count > 0))
  ==>
  begin
    slice_cycle(h, alt, false, 0, RSP_PASS);
  end;
end;

rule "stop new traffic"
  !SLICE_STOP & !drain
==>
begin
  drain := true;
end;

rule "ring empty"
  drain & forall s : stop_t do buf[s][REQ].count = 0 & buf[s][RSP].count = 0 end
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no slot overdrawn"
  !COUNT_SLOTS |
  forall s : stop_t do
    forall c : class_t do
      buf[s][c].count <= slots(c)
    end
  end;

invariant "aged sources ranked one to n"
  ranks_sound();

-- The closed ring leaves this to the deadlock check, which must see the
-- uncapped hold stall the slice.
invariant "held head released once the hold has run"
  !OPEN_RING |
  forall c : class_t do
    !hold_active(c) | spec_hold[c] < AGE_HOLD
  end;

liveness "ring drains"
  !SLICE_STOP | OPEN_RING |
  (forall s : stop_t do buf[s][REQ].count = 0 end) &
  (forall x : source_t do !pending[x] end);
