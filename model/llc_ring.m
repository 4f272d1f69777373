-- ============================================================================
-- llc_ring.m
-- Ring credits with multi-flit messages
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

const
  STOPS        : 3;
  BUFFER_FLITS : 6;
  REQ_LONGEST  : 3;
  RSP_LONGEST  : 2;
  MAX_MSGS     : 6;

  INJECT_SLOTS : 2;
  COUNT_SLOTS  : true;
  RESPONSES    : true;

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

var
  buf   : array [stop_t] of array [class_t] of buffer_t;
  drain : boolean;

-- ---------------------------------------------------------------------------
-- Credits
-- ---------------------------------------------------------------------------

function longest(c : class_t) : flits_t;
begin
  if c = REQ then return REQ_LONGEST; end;
  return RSP_LONGEST;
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
  return BUFFER_FLITS / longest(c) - buf[s][c].count;
end;

function can_inject(s : stop_t; c : class_t; f : flits_t) : boolean;
begin
  if COUNT_SLOTS then
    return free_slots(s, c) >= INJECT_SLOTS;
  end;
  return BUFFER_FLITS - used_flits(s, c) >= f + REQ_LONGEST;
end;

function can_pass(s : stop_t; c : class_t; f : flits_t) : boolean;
begin
  if COUNT_SLOTS then
    return free_slots(s, c) >= 1;
  end;
  return BUFFER_FLITS - used_flits(s, c) >= f;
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
  if !COUNT_SLOTS & used_flits(s, c) > BUFFER_FLITS then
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
end;

-- ---------------------------------------------------------------------------
-- Traffic
-- ---------------------------------------------------------------------------

-- A stop injects onto the link to the next stop. Drain stops new traffic
-- so that the deadlock check sees every state that cannot empty.
ruleset s : stop_t; c : class_t; h : hops_t; f : flits_t do
  rule "inject"
    !drain & (RESPONSES | c = REQ) & legal_length(c, f) &
    can_inject(next(s), c, f)
  ==>
  begin
    push(next(s), c, h, f);
  end;
end;

ruleset s : stop_t; c : class_t do
  rule "pass through"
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
