-- ============================================================================
-- llc_pipeline.m
-- Tag pipeline, bypass and write slots by cycle
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes and switches
-- ---------------------------------------------------------------------------

-- One rule firing is one clock cycle. A lookup is arbitrated in cycle a,
-- the macros read its set at the edge that ends cycle a, the raw ways are
-- registered in cycle a + 1 (array) and the state decision is made in
-- cycle a + 2 (compare). The tag and directory macros are single-port, so
-- a cycle that arbitrates a lookup cannot write. The pseudo-LRU macro is
-- written with them. Replays and new requests are the same lookup for the
-- tables, and the winner's set, line and way are chosen freely, which
-- covers every order of lookups that the miss and fill queue can make. The
-- switches below select known-bad variants for the mutant runs and stay at
-- these values in the checked model.

const
  SETS          : 2;
  WAYS          : 2;
  LINES         : 2;
  BYPASS_DEPTH  : 2;

  LOOKUP_GAP    : 2;
  BYPASS_STAGE_ARRAY : true;
  BYPASS_MATCH_SET   : true;

type
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  line_t  : 1..LINES;
  tag_t   : 0..LINES;
  depth_t : 0..BYPASS_DEPTH;
  entry_t : 0..BYPASS_DEPTH-1;

  kind_t  : enum { FILL, REPLAY, REQUEST };

  -- tag 0 is an invalid way, dir stands for a change of line state
  row_t : record
    tag  : array [way_t] of tag_t;
    dir  : array [way_t] of 0..1;
    plru : way_t;
  end;

  lookup_t : record
    valid : boolean;
    kind  : kind_t;
    set   : set_t;
    line  : line_t;
    way   : way_t;
    view  : row_t;
  end;

  update_t : record
    set : set_t;
    row : row_t;
  end;

var
  macro    : array [set_t] of row_t;
  abstract : array [set_t] of row_t;
  pending  : array [entry_t] of update_t;
  count    : depth_t;

  arr      : lookup_t;
  cmp      : lookup_t;
  since    : 1..LOOKUP_GAP;
  waiting  : array [kind_t] of boolean;

-- ---------------------------------------------------------------------------
-- State decision
-- ---------------------------------------------------------------------------

-- Fills write the tag clean with an empty directory. A hit changes the
-- way's directory and points the pseudo-LRU away from it. A miss leaves
-- the set alone, its victim is chosen for the miss and fill queue.
function hit(l : line_t; r : row_t) : boolean;
begin
  return exists v : way_t do r.tag[v] = l end;
end;

function decide(k : kind_t; l : line_t; w : way_t; r : row_t) : row_t;
var n : row_t;
begin
  n := r;
  if k = FILL then
    n.tag[w] := l;
    n.dir[w] := 0;
    n.plru   := (w + 1) % WAYS;
    return n;
  end;
  for v : way_t do
    if r.tag[v] = l then
      n.dir[v] := 1 - r.dir[v];
      n.plru   := (v + 1) % WAYS;
    end;
  end;
  return n;
end;

-- ---------------------------------------------------------------------------
-- Bypass
-- ---------------------------------------------------------------------------

-- newest unwritten update of the set, else the raw read
function bypass(s : set_t; raw : row_t) : row_t;
var r : row_t;
begin
  r := raw;
  for e : entry_t do
    if e < count then
      if !BYPASS_MATCH_SET | pending[e].set = s then
        r := pending[e].row;
      end;
    end;
  end;
  return r;
end;

-- the macros with every unwritten update applied
function up_to_date(s : set_t) : boolean;
var r : row_t;
begin
  r := macro[s];
  for e : entry_t do
    if e < count then
      if pending[e].set = s then r := pending[e].row; end;
    end;
  end;
  return r = abstract[s];
end;

-- fills first, then replays, then new requests
function legal_pick(pick : 0..SETS*LINES*WAYS + SETS*LINES) : boolean;
var granted : boolean;
begin
  granted := since >= LOOKUP_GAP & (waiting[FILL] | waiting[REPLAY] | waiting[REQUEST]);
  if pick = 0 then return !granted; end;
  if !granted then return false; end;
  if pick <= SETS*LINES*WAYS then return waiting[FILL]; end;
  return !waiting[FILL];
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  for s : set_t do
    for w : way_t do
      macro[s].tag[w] := 0;
      macro[s].dir[w] := 0;
    end;
    macro[s].plru := 0;
  end;
  abstract := macro;
  undefine pending;
  count := 0;
  undefine arr;     arr.valid     := false;
  undefine cmp;     cmp.valid     := false;
  since := LOOKUP_GAP;
  for k : kind_t do waiting[k] := false; end;
end;

-- ---------------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------------

-- One firing is the work of one cycle and the edge that ends it. Each of
-- the three sources (fill, replay, new request) holds one waiting lookup
-- and may raise one at the edge (bits of arrive). The winner's set, line
-- and way are chosen freely by pick: 0 is no lookup, then fills, then
-- replays and new requests by set and line.
ruleset arrive : 0..7; pick : 0..SETS*LINES*WAYS + SETS*LINES do
  rule "cycle"
    legal_pick(pick)
  ==>
  var
    update   : row_t;
    changed  : boolean;
    won      : lookup_t;
    next_cmp : lookup_t;
  begin

    -- compare
    changed := false;
    if cmp.valid then
      if cmp.view != abstract[cmp.set] then
        error "lookup used a stale tag, directory or pseudo-LRU value";
      end;
      changed := cmp.kind = FILL | hit(cmp.line, cmp.view);
      update  := decide(cmp.kind, cmp.line, cmp.way, cmp.view);
      abstract[cmp.set] := update;
    end;

    -- array, bypass from the unwritten updates
    next_cmp := arr;
    if arr.valid & BYPASS_STAGE_ARRAY then
      next_cmp.view := bypass(arr.set, arr.view);
    end;

    -- arbitrate
    undefine won;
    won.valid := pick > 0;
    if pick > 0 & pick <= SETS*LINES*WAYS then
      waiting[FILL] := false;
      won.kind := FILL;
      won.set  := (pick - 1) / (LINES * WAYS);
      won.line := ((pick - 1) / WAYS) % LINES + 1;
      won.way  := (pick - 1) % WAYS;
    elsif pick > 0 then
      if waiting[REPLAY] then
        waiting[REPLAY] := false;
        won.kind := REPLAY;
      else
        waiting[REQUEST] := false;
        won.kind := REQUEST;
      end;
      won.set  := (pick - SETS*LINES*WAYS - 1) / LINES;
      won.line := (pick - SETS*LINES*WAYS - 1) % LINES + 1;
    end;

    -- macro port, a lookup's read or else the oldest update
    if won.valid then
      won.view := macro[won.set];
      since    := 1;
    else
      if since < LOOKUP_GAP then since := since + 1; end;
      if count > 0 then
        macro[pending[0].set] := pending[0].row;
        for e : entry_t do
          if e + 1 < count then pending[e] := pending[e + 1]; end;
        end;
        count := count - 1;
        undefine pending[count];
      end;
    end;

    if changed then
      if count = BYPASS_DEPTH then
        error "bypass full, a lookup would have to wait for a write slot";
      end;
      pending[count].set := cmp.set;
      pending[count].row := update;
      count := count + 1;
    end;

    -- compare-stage bypass, mutant only
    if next_cmp.valid & !BYPASS_STAGE_ARRAY then
      next_cmp.view := bypass(next_cmp.set, next_cmp.view);
    end;

    cmp := next_cmp;
    arr := won;

    -- sources
    if arrive % 2 = 1 then waiting[FILL] := true; end;
    if (arrive / 2) % 2 = 1 then waiting[REPLAY] := true; end;
    if arrive / 4 = 1 then waiting[REQUEST] := true; end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no update lost"
  forall s : set_t do up_to_date(s) end;

invariant "at most one update unwritten"
  count <= 1;

liveness "every update is written"
  count = 0;
