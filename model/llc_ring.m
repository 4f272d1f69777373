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
-- The flit-counting variant ran five minutes at three and at four stops
-- without a deadlock and without finishing. The switches select variants
-- for the mutant runs and stay at these values in the checked model.

-- With SLICE_STOP, stop 0 runs the slice's output arbiter cycle by cycle
-- and the other stops send in any order. The other stops then inject
-- requests only and answer them with responses, and a response buffer
-- holds two slots (RSP_FLITS), to keep the state space small. AGE_RULE
-- false gives the order of release 1.1. The limit and hold are cut from
-- 16 and 7 to 3 and 1. The limit must stay above twice the hold, as it
-- does at 16 and 7, or a request pass-through head that aged later can
-- pass an aged local request that waits for its second slot.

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
  AGE_RULE     : true;
  AGE_LIMIT    : 3;
  AGE_HOLD     : 1;
  HOLD_CAP     : true;
  HOLD_CLEAR   : true;
  COUNT_CLEAR  : true;

  REQ_OTHERS   : 2;
  RSP_OTHERS   : 1;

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
  hold_t   : 0..AGE_HOLD;
  others_t : 0..REQ_OTHERS + 1;
  left_t   : 0..2;

var
  buf   : array [stop_t] of array [class_t] of buffer_t;
  drain : boolean;

  -- slice stop
  pending     : array [source_t] of boolean;
  wait_count  : array [source_t] of count_t;
  age_rank    : array [source_t] of rank_t;
  hold        : array [class_t] of hold_t;
  turn        : array [class_t] of boolean;
  lock_source : source_t;
  lock_left   : left_t;

  -- one aged message watched for the bound
  short_run   : array [class_t] of hold_t;
  watched     : source_t;
  passed      : others_t;
  lapsed      : boolean;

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
  return buffer_flits(c) / longest(c) - buf[s][c].count;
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
  return !SLICE_STOP | s != 0;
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

function is_local(x : source_t) : boolean;
begin
  return !is_pass(x);
end;

function counted(x : source_t) : boolean;
begin
  return x != RSP_PASS;
end;

function pass_source(c : class_t) : source_t;
begin
  if c = REQ then return REQ_PASS; end;
  return RSP_PASS;
end;

function bound(c : class_t) : others_t;
begin
  if c = REQ then return REQ_OTHERS; end;
  return RSP_OTHERS;
end;

function length(x : source_t; pass_flits : flits_t) : flits_t;
begin
  if x = LINE then return 2; end;
  if x = WRITEBACK then return 3; end;
  if x = MSG_RSP | x = MSG_REQ then return 1; end;
  if x = RSP_PASS & pass_flits > 2 then return 2; end;
  return pass_flits;
end;

function valid(x : source_t) : boolean;
begin
  if is_pass(x) then
    return buf[0][class_of(x)].count > 0 &
           buf[0][class_of(x)].msgs[0].hops > 0;
  end;
  return pending[x];
end;

-- Stop 0 sees the free slots of stop 1 at once. The credit loop of the
-- RTL is left out, and the stops send in any order around it.
function free_at(c : class_t) : 0..MAX_MSGS;
begin
  return free_slots(1, c);
end;

function aged(x : source_t) : boolean;
begin
  return counted(x) & valid(x) & wait_count[x] = AGE_LIMIT;
end;

function eligible(x : source_t) : boolean;
begin
  if !aged(x) then return false; end;
  if x = REQ_PASS then return free_at(REQ) >= 1; end;
  return free_at(class_of(x)) >= INJECT_SLOTS;
end;

function short(c : class_t) : boolean;
begin
  return exists x : source_t do
    is_local(x) & class_of(x) = c & aged(x) & free_at(c) < INJECT_SLOTS
  end;
end;

function hold_active(c : class_t) : boolean;
begin
  return AGE_RULE & short(c) & (!HOLD_CAP | hold[c] < AGE_HOLD);
end;

-- release 1.1 order, held pass-through heads left out
procedure usual_grant(var g : source_t; var found : boolean);
begin
  found := true;
  if valid(RSP_PASS) & !hold_active(RSP) & free_at(RSP) >= 1 then
    g := RSP_PASS;
  elsif (valid(LINE) | valid(MSG_RSP)) & free_at(RSP) >= INJECT_SLOTS then
    if valid(LINE) & (!valid(MSG_RSP) | !turn[RSP]) then
      g := LINE;
    else
      g := MSG_RSP;
    end;
  elsif valid(REQ_PASS) & !hold_active(REQ) & free_at(REQ) >= 1 then
    g := REQ_PASS;
  elsif (valid(WRITEBACK) | valid(MSG_REQ)) & free_at(REQ) >= INJECT_SLOTS then
    if valid(WRITEBACK) & (!valid(MSG_REQ) | !turn[REQ]) then
      g := WRITEBACK;
    else
      g := MSG_REQ;
    end;
  else
    found := false;
  end;
end;

procedure oldest_eligible(var g : source_t; var found : boolean);
begin
  found := false;
  for x : source_t do
    if AGE_RULE & eligible(x) then
      if !found then
        g := x;
        found := true;
      elsif age_rank[x] < age_rank[g] then
        g := x;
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
    turn[c]      := false;
    short_run[c] := 0;
  end;
  undefine lock_source;
  lock_left := 0;
  undefine watched;
  passed := 0;
  lapsed := false;
end;

-- ---------------------------------------------------------------------------
-- Traffic
-- ---------------------------------------------------------------------------

-- A stop injects onto the link to the next stop. Drain stops new traffic
-- so that the deadlock check sees every state that cannot empty.
ruleset s : stop_t; c : class_t; h : hops_t; f : flits_t do
  rule "inject"
    plain(s) & !drain & (RESPONSES & !SLICE_STOP | c = REQ) &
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
    buf[s][RSP].count > 0 & buf[s][RSP].msgs[0].hops = 0
  ==>
  begin
    pop(s, RSP);
  end;
end;

-- A request leaves its buffer only together with the response it causes,
-- the worst case for a node without a response queue of its own. Without
-- RESPONSES the request class runs alone and requests always sink.
ruleset s : stop_t; h : hops_t; f : flits_t do
  rule "eject request"
    plain(s) &
    buf[s][REQ].count > 0 & buf[s][REQ].msgs[0].hops = 0 &
    legal_length(RSP, f) &
    (RESPONSES & can_inject(next(s), RSP, f) | !RESPONSES & h = 0)
  ==>
  begin
    pop(s, REQ);
    if RESPONSES then
      push(next(s), RSP, h, f);
    end;
  end;
end;

-- The slice takes a request only into a free response source, so its
-- answer waits at the output like any other local message.
ruleset x : source_t do
  rule "slice takes request"
    SLICE_STOP & (x = LINE | x = MSG_RSP) & !pending[x] &
    buf[0][REQ].count > 0 & buf[0][REQ].msgs[0].hops = 0
  ==>
  begin
    pop(0, REQ);
    pending[x] := true;
  end;

  rule "slice request"
    SLICE_STOP & !drain & (x = WRITEBACK | x = MSG_REQ) & !pending[x]
  ==>
  begin
    pending[x] := true;
  end;
end;

-- One firing is one cycle of the slice's output. The destination of a
-- local message and the length of a pass-through message are picked as the
-- first flit is granted, and any aged source can be picked for the watch.
ruleset h : hops_t; f : flits_t; pick : source_t do
  rule "slice output cycle"
    SLICE_STOP & f != 2
  ==>
  var
    g         : source_t;
    granted   : boolean;
    opened    : boolean;
    release   : boolean;
    was_valid : array [source_t] of boolean;
    was_aged  : array [source_t] of boolean;
    was_short : array [class_t] of boolean;
    was_held  : array [class_t] of boolean;
  begin
    -- state before the grant
    for x : source_t do
      was_valid[x] := valid(x);
      was_aged[x]  := aged(x);
    end;
    for c : class_t do
      was_short[c] := short(c);
      was_held[c]  := hold_active(c);
    end;

    -- grant
    opened := false;
    undefine g;
    if lock_left > 0 then
      g := lock_source;
      granted := true;
      lock_left := lock_left - 1;
      if lock_left = 0 then undefine lock_source; end;
    else
      oldest_eligible(g, granted);
      if !granted then
        usual_grant(g, granted);
      end;
      opened := granted;
    end;

    -- bound on other grants of the class while a message is aged
    if !isundefined(watched) then
      if short_run[class_of(watched)] = AGE_HOLD then
        lapsed := true;
      end;
      if granted then
        if g = watched then
          undefine watched;
          passed := 0;
          lapsed := false;
        elsif opened & class_of(g) = class_of(watched) & !lapsed then
          if passed = bound(class_of(watched)) then
            error "aged message passed by too many others";
          end;
          passed := passed + 1;
        end;
      end;
    end;

    -- first flit takes a downstream slot
    if opened then
      if is_pass(g) then
        push(1, class_of(g), buf[0][class_of(g)].msgs[0].hops - 1,
             longest(class_of(g)));
        pop(0, class_of(g));
      else
        push(1, class_of(g), h, longest(class_of(g)));
      end;
      if length(g, f) > 1 then
        lock_source := g;
        lock_left   := length(g, f) - 1;
      end;
      if g = LINE      then turn[RSP] := true;  end;
      if g = MSG_RSP   then turn[RSP] := false; end;
      if g = WRITEBACK then turn[REQ] := true;  end;
      if g = MSG_REQ   then turn[REQ] := false; end;
    end;
    if granted then
      if is_local(g) & lock_left = 0 then
        pending[g] := false;
      end;
    end;

    -- hold counters, and the same count kept apart for the bound
    for c : class_t do
      release := !was_short[c];
      if granted then
        if class_of(g) = c & (is_pass(g) | was_aged[g]) then
          release := true;
        end;
      end;
      if release then
        if HOLD_CLEAR then hold[c] := 0; end;
        short_run[c] := 0;
      else
        if was_held[c] & HOLD_CAP then hold[c] := hold[c] + 1; end;
        if short_run[c] < AGE_HOLD then short_run[c] := short_run[c] + 1; end;
      end;
    end;

    -- wait counts and age order
    for x : source_t do
      if counted(x) then
        if granted & x = g then
          if COUNT_CLEAR then
            wait_count[x] := 0;
            drop_rank(x);
          end;
        elsif was_valid[x] & wait_count[x] < AGE_LIMIT then
          wait_count[x] := wait_count[x] + 1;
        end;
      end;
    end;
    for x : source_t do
      if counted(x) & wait_count[x] = AGE_LIMIT & age_rank[x] = 0 then
        age_rank[x] := last_rank() + 1;
      end;
    end;
    if isundefined(watched) & aged(pick) then
      watched := pick;
    end;
  end;
end;

rule "stop new traffic"
  !drain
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
-- Invariants
-- ---------------------------------------------------------------------------

invariant "no slot overdrawn"
  !COUNT_SLOTS |
  forall s : stop_t do
    forall c : class_t do
      buf[s][c].count <= buffer_flits(c) / longest(c)
    end
  end;

invariant "hold counters within their cap"
  forall c : class_t do
    hold[c] <= AGE_HOLD
  end;

invariant "age order has no gaps"
  forall x : source_t do
    age_rank[x] = 0 |
    age_rank[x] <= last_rank() &
    !exists y : source_t do y != x & age_rank[y] = age_rank[x] end
  end;
