-- ============================================================================
-- ctx_pipeline.m : context cache pipeline, cycle by cycle
-- ============================================================================

-- Sizes
-- Every context maps to the one set, so every request in stages 2 to 4
-- holds the set of the request in stage 1.
const
  WAYS        : 2;
  CONTEXTS    : 3;
  MISS_DEPTH  : 2;
  SDRAM_DEPTH : 2;
  LINES       : 2;

-- Types
type
  context_t : scalarset(CONTEXTS);
  way_t     : 0..WAYS-1;
  line_t    : 0..LINES-1;
  stage_t   : 1..4;

  request_kind_t : enum { NONE, START, LOOKUP, TABLE_WRITE, UNPIN, FILL };
  request_t : record
    kind : request_kind_t;
    ctx  : context_t;
    way  : way_t;
  end;

  way_state_t : record
    valid   : boolean;
    pinned  : boolean;
    filling : boolean;
    ctx     : context_t;
    fresh   : boolean;
  end;

  miss_t : record
    ctx       : context_t;
    way       : way_t;
    filled    : boolean;
    returning : boolean;
    fresh     : boolean;
  end;

  sdram_kind_t : enum { CONTEXT_WRITE, CONTEXT_FILL, LIST_WRITE, LIST_FILL };
  sdram_t : record
    kind : sdram_kind_t;
    ctx   : context_t;
    fresh : boolean;
    way   : way_t;
    io    : boolean;
  end;

  slot_state_t : enum { FREE, FILLING, RUNNING, RELEASING, UNPINNING };

  line_state_t : record
    valid : boolean;
    slot  : way_t;
    io    : boolean;
    fresh : boolean;
  end;

-- State
-- Each copy of a context or page list carries a ghost flag that is true
-- while it equals the newest write accepted in link order. table_fresh and
-- list_fresh are those flags for the SDRAM. active, owned and slot_io are
-- ghosts too: the device's and the SoC's view of ownership, and the I/O
-- that holds each slot.
var
  stage        : array [stage_t] of request_t;
  way          : array [way_t] of way_state_t;
  miss_count   : 0..MISS_DEPTH;
  miss         : array [0..MISS_DEPTH-1] of miss_t;
  sdram_count  : 0..SDRAM_DEPTH;
  sdram        : array [0..SDRAM_DEPTH-1] of sdram_t;
  table_fresh  : array [context_t] of boolean;
  list_fresh   : array [context_t] of boolean;
  slot         : array [way_t] of slot_state_t;
  list_pending : array [way_t] of boolean;
  line         : array [line_t] of line_state_t;

  active       : array [context_t] of boolean;
  owned        : array [context_t] of boolean;
  slot_io      : array [way_t] of boolean;

-- Table queries
function holds(w: way_t; c: context_t): boolean;
begin
  return (way[w].valid | way[w].filling) & way[w].ctx = c;
end;

-- A filling way counts as active. A second start is refused ACTIVE, a table
-- write is refused and a lookup misses, so no request waits behind a fill.
function is_busy(c: context_t): boolean;
begin
  return exists w: way_t do holds(w, c) & (way[w].pinned | way[w].filling) end;
end;

function has_idle_copy(c: context_t): boolean;
begin
  return exists w: way_t do holds(w, c) & !way[w].pinned & !way[w].filling end;
end;

function eligible(w: way_t): boolean;
begin
  return !way[w].pinned & !way[w].filling;
end;

function any_eligible(): boolean;
begin
  return exists w: way_t do eligible(w) end;
end;

-- A start that misses needs a way and a miss queue entry. Without both it is
-- refused BUSY at once, so it never waits in the pipeline.
function start_allocates(r: request_t): boolean;
begin
  return r.kind = START & !is_busy(r.ctx) & !has_idle_copy(r.ctx)
    & any_eligible() & miss_count < MISS_DEPTH;
end;

function needs_sdram(r: request_t): boolean;
begin
  return start_allocates(r) | (r.kind = TABLE_WRITE & !is_busy(r.ctx));
end;

function set_held(): boolean;
begin
  return stage[2].kind != NONE | stage[3].kind != NONE | stage[4].kind != NONE;
end;

function write_back_stalls(): boolean;
begin
  return stage[4].kind != NONE & needs_sdram(stage[4]) & sdram_count = SDRAM_DEPTH;
end;

function stage1_free_next(): boolean;
begin
  return stage[1].kind = NONE | (!set_held() & !write_back_stalls());
end;

function slot_of(c: context_t): slot_state_t;
begin
  for w: way_t do
    if holds(w, c) & (way[w].pinned | way[w].filling) then
      return slot[w];
    end;
  end;
  return FREE;
end;

function list_hit(s: way_t): boolean;
begin
  return exists l: line_t do line[l].valid & line[l].slot = s end;
end;

-- SDRAM request queue
procedure sdram_push(kind: sdram_kind_t; c: context_t; w: way_t; io: boolean);
begin
  assert sdram_count < SDRAM_DEPTH "SDRAM request queue overflow";
  undefine sdram[sdram_count];
  sdram[sdram_count].kind := kind;
  sdram[sdram_count].ctx  := c;
  if kind = CONTEXT_WRITE | kind = LIST_WRITE then
    sdram[sdram_count].fresh := true;
  end;
  if kind = CONTEXT_FILL | kind = LIST_FILL then
    sdram[sdram_count].way := w;
  end;
  if kind = LIST_FILL then
    sdram[sdram_count].io := io;
  end;
  sdram_count := sdram_count + 1;
end;

procedure sdram_pop();
begin
  for i := 0 to SDRAM_DEPTH - 1 do
    if i + 1 < sdram_count then
      sdram[i] := sdram[i + 1];
    end;
  end;
  sdram_count := sdram_count - 1;
  undefine sdram[sdram_count];
end;

-- New data written
-- Every older copy of the context or list becomes stale. A cached unpinned
-- copy is updated along with the write.
procedure new_table_data(c: context_t);
begin
  table_fresh[c] := false;
  for i := 0 to SDRAM_DEPTH - 1 do
    if i < sdram_count then
      if sdram[i].kind = CONTEXT_WRITE & sdram[i].ctx = c then
        sdram[i].fresh := false;
      end;
    end;
  end;
  for i := 0 to MISS_DEPTH - 1 do
    if i < miss_count then
      if miss[i].ctx = c & miss[i].filled then
        miss[i].fresh := false;
      end;
    end;
  end;
  for w: way_t do
    if holds(w, c) & way[w].valid then
      way[w].fresh := true;
    end;
  end;
end;

procedure new_list_data(c: context_t);
begin
  list_fresh[c] := false;
  for i := 0 to SDRAM_DEPTH - 1 do
    if i < sdram_count then
      if sdram[i].kind = LIST_WRITE & sdram[i].ctx = c then
        sdram[i].fresh := false;
      end;
    end;
  end;
  for l: line_t do
    if line[l].valid then
      if way[line[l].slot].ctx = c then
        line[l].fresh := false;
      end;
    end;
  end;
end;

-- I/O start on a slot
procedure begin_io(w: way_t);
begin
  assert way[w].fresh "start returned stale context data";
  slot[w] := RUNNING;
  slot_io[w] := !slot_io[w];
end;

-- Write back, stage 4
procedure write_back(victim: way_t);
var
  r : request_t;
  c : context_t;
  w : way_t;
begin
  r := stage[4];
  undefine stage[4];
  stage[4].kind := NONE;

  switch r.kind
  case START:
    c := r.ctx;
    if is_busy(c) then
      assert active[c] "start refused ACTIVE on an idle context";
    elsif has_idle_copy(c) then
      assert !active[c] "idle copy of an active context";
      for x: way_t do
        if holds(x, c) then
          way[x].pinned := true;
          w := x;
        end;
      end;
      active[c] := true;
      begin_io(w);
    elsif start_allocates(r) then
      assert eligible(victim) "pinned or filling way evicted";
      undefine way[victim];
      way[victim].valid   := false;
      way[victim].pinned  := false;
      way[victim].filling := true;
      way[victim].ctx     := c;
      slot[victim] := FILLING;
      undefine miss[miss_count];
      miss[miss_count].ctx       := c;
      miss[miss_count].way       := victim;
      miss[miss_count].filled    := false;
      miss[miss_count].returning := false;
      miss_count := miss_count + 1;
      sdram_push(CONTEXT_FILL, c, victim, false);
      active[c] := true;
    else
      assert !active[c] "start refused BUSY on an active context";
      owned[c] := true;
    end;

  case LOOKUP:
    c := r.ctx;
    if exists x: way_t do holds(x, c) & way[x].pinned end then
      assert active[c] "lookup hit an inactive context";
      for x: way_t do
        if holds(x, c) & way[x].pinned then
          assert way[x].fresh "lookup returned stale context data";
        end;
      end;
    else
      assert !(active[c] & (slot_of(c) = RUNNING | slot_of(c) = RELEASING))
        "lookup of a running I/O missed";
    end;

  case TABLE_WRITE:
    c := r.ctx;
    if is_busy(c) then
      assert active[c] "table write refused on an idle context";
    else
      assert !active[c] "table write to an active context";
      new_table_data(c);
      sdram_push(CONTEXT_WRITE, c, 0, false);
    end;

  case UNPIN:
    w := r.way;
    assert slot[w] = UNPINNING & way[w].valid & way[w].pinned "unpin of a slot not being released";
    for l: line_t do
      assert !(line[l].valid & line[l].slot = w) "unpin before the slot's page-list lines are gone";
    end;
    way[w].pinned := false;
    active[way[w].ctx] := false;
    owned[way[w].ctx] := true;
    slot[w] := FREE;

  case FILL:
    assert miss_count > 0 & miss[0].filled & miss[0].returning "fill return without data";
    w := miss[0].way;
    assert way[w].filling & way[w].ctx = miss[0].ctx "fill return for a way not filling";
    way[w].valid   := true;
    way[w].filling := false;
    way[w].pinned  := true;
    way[w].fresh   := miss[0].fresh;
    begin_io(w);
    for i := 0 to MISS_DEPTH - 1 do
      if i + 1 < miss_count then
        miss[i] := miss[i + 1];
      end;
    end;
    miss_count := miss_count - 1;
    undefine miss[miss_count];
  else
    error "unknown request in stage 4";
  end;
end;

-- One clock of the pipeline
-- The set interlock looks at stages 2 to 4 as they are at the start of the
-- cycle, so a request leaves stage 1 only after the write back before it.
procedure clock(victim: way_t; incoming: request_t);
var
  held    : boolean;
  stalled : boolean;
begin
  held := set_held();
  stalled := write_back_stalls();

  if !stalled then
    if stage[4].kind != NONE then
      write_back(victim);
    end;
    stage[4] := stage[3];
    stage[3] := stage[2];
    undefine stage[2];
    stage[2].kind := NONE;
    if stage[1].kind != NONE & !held then
      stage[2] := stage[1];
      undefine stage[1];
      stage[1].kind := NONE;
    end;
  end;

  if incoming.kind != NONE then
    assert stage[1].kind = NONE "request entered an occupied stage 1";
    stage[1] := incoming;
  end;
end;

-- Victim choice
-- The victim only matters to a start that allocates in stage 4, so the
-- other cycles are generated once.
function victim_ok(victim: way_t): boolean;
begin
  if stage[4].kind != NONE & start_allocates(stage[4]) & !write_back_stalls() then
    return eligible(victim);
  else
    return victim = 0;
  end;
end;

-- Start state
startstate
begin
  for s: stage_t do
    undefine stage[s];
    stage[s].kind := NONE;
  end;
  for w: way_t do
    undefine way[w];
    way[w].valid   := false;
    way[w].pinned  := false;
    way[w].filling := false;
    slot[w] := FREE;
    list_pending[w] := false;
    slot_io[w] := false;
  end;
  miss_count := 0;
  undefine miss;
  sdram_count := 0;
  undefine sdram;
  for l: line_t do
    undefine line[l];
    line[l].valid := false;
  end;
  for c: context_t do
    table_fresh[c] := true;
    list_fresh[c] := true;
    active[c] := false;
    owned[c] := true;
  end;
end;

-- Cycles, each with at most one request entering stage 1
ruleset victim: way_t do

  rule "cycle"
    victim_ok(victim)
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := NONE;
    clock(victim, r);
  end;

  -- Start posted by the SoC for a context it owns
  ruleset c: context_t do
    rule "cycle with start"
      victim_ok(victim) & stage1_free_next() & owned[c]
    ==>
    var r: request_t;
    begin
      undefine r;
      r.kind := START;
      r.ctx := c;
      owned[c] := false;
      clock(victim, r);
    end;
  end;

  -- Second start of a context whose first start was taken
  ruleset c: context_t do
    rule "cycle with second start"
      victim_ok(victim) & stage1_free_next() & !owned[c] & active[c]
      & (slot_of(c) = FILLING | slot_of(c) = RUNNING | slot_of(c) = RELEASING)
    ==>
    var r: request_t;
    begin
      undefine r;
      r.kind := START;
      r.ctx := c;
      clock(victim, r);
    end;
  end;

  -- Frame lookup, for a context that a start has taken
  ruleset c: context_t do
    rule "cycle with lookup"
      victim_ok(victim) & stage1_free_next() & active[c]
    ==>
    var r: request_t;
    begin
      undefine r;
      r.kind := LOOKUP;
      r.ctx := c;
      clock(victim, r);
    end;
  end;

  ruleset c: context_t do
    rule "cycle with table write"
      victim_ok(victim) & stage1_free_next()
    ==>
    var r: request_t;
    begin
      undefine r;
      r.kind := TABLE_WRITE;
      r.ctx := c;
      clock(victim, r);
    end;
  end;

  -- Unpin, sent once the slot's page-list lines and fills are gone
  ruleset s: way_t do
    rule "cycle with unpin"
      victim_ok(victim) & stage1_free_next()
      & slot[s] = RELEASING & !list_pending[s]
    ==>
    var r: request_t;
    begin
      undefine r;
      r.kind := UNPIN;
      r.way := s;
      slot[s] := UNPINNING;
      clock(victim, r);
    end;
  end;

  rule "cycle with fill return"
    victim_ok(victim) & stage1_free_next()
    & miss_count > 0 & miss[0].filled & !miss[0].returning
  ==>
  var r: request_t;
  begin
    undefine r;
    r.kind := FILL;
    r.way := miss[0].way;
    miss[0].returning := true;
    clock(victim, r);
  end;

end;

-- SDRAM, taking the head of its queue
-- Returned context data waits in its miss queue entry, so the queue never
-- waits for the pipeline.
ruleset l: line_t do
  rule "SDRAM"
    sdram_count > 0 & (l = 0 | sdram[0].kind = LIST_FILL)
  ==>
  var
    e     : sdram_t;
    found : boolean;
  begin
    e := sdram[0];
    sdram_pop();
    switch e.kind
    case CONTEXT_WRITE:
      table_fresh[e.ctx] := e.fresh;
    case LIST_WRITE:
      list_fresh[e.ctx] := e.fresh;
    case CONTEXT_FILL:
      found := false;
      for i := 0 to MISS_DEPTH - 1 do
        if !found & i < miss_count then
          if !miss[i].filled then
            assert miss[i].way = e.way & miss[i].ctx = e.ctx "fills out of order";
            miss[i].filled := true;
            miss[i].fresh := table_fresh[e.ctx];
            found := true;
          end;
        end;
      end;
      assert found "fill without a miss queue entry";
    case LIST_FILL:
      list_pending[e.way] := false;
      if slot[e.way] = RUNNING then
        line[l].valid := true;
        line[l].slot  := e.way;
        line[l].io    := e.io;
        line[l].fresh := list_fresh[e.ctx];
      end;
    end;
  end;
end;

-- Page-list writes by the SoC, for contexts it owns
ruleset c: context_t do
  rule "page-list write"
    owned[c] & sdram_count < SDRAM_DEPTH
  ==>
  begin
    new_list_data(c);
    sdram_push(LIST_WRITE, c, 0, false);
  end;
end;

-- Resolver, per slot
ruleset s: way_t do
  rule "page-list miss"
    slot[s] = RUNNING & !list_hit(s) & !list_pending[s] & sdram_count < SDRAM_DEPTH
  ==>
  begin
    sdram_push(LIST_FILL, way[s].ctx, s, slot_io[s]);
    list_pending[s] := true;
  end;

  -- I/O end, invalidating the slot's lines first
  rule "I/O end"
    slot[s] = RUNNING
  ==>
  begin
    for l: line_t do
      if line[l].valid & line[l].slot = s then
        undefine line[l];
        line[l].valid := false;
      end;
    end;
    slot[s] := RELEASING;
  end;
end;

-- Properties
invariant "at most one copy per context"
  forall a: way_t do forall b: way_t do
    a = b | !((way[a].valid | way[a].filling) & (way[b].valid | way[b].filling)
              & way[a].ctx = way[b].ctx)
  end end;

invariant "pinned and filling ways belong to active contexts"
  forall w: way_t do
    !(way[w].pinned | way[w].filling) | active[way[w].ctx]
  end;

invariant "a running I/O keeps its pinned way"
  forall w: way_t do
    (slot[w] = FREE | slot[w] = FILLING) | (way[w].valid & way[w].pinned)
  end;

invariant "cached copies hold the newest data"
  forall w: way_t do
    !way[w].valid | way[w].fresh
  end;

invariant "SDRAM holds the newest data once its writes drain"
  forall c: context_t do
    (exists i: 0..SDRAM_DEPTH-1 do
       i < sdram_count & sdram[i].kind = CONTEXT_WRITE & sdram[i].ctx = c end)
    | table_fresh[c]
  end;

invariant "the SoC never owns an active context"
  forall c: context_t do !(owned[c] & active[c]) end;

invariant "page-list lines belong to the running I/O of their slot"
  forall l: line_t do
    !line[l].valid
    | (slot[line[l].slot] = RUNNING & line[l].io = slot_io[line[l].slot]
       & line[l].fresh)
  end;

liveness "pipeline drains"
  stage[1].kind = NONE & stage[2].kind = NONE & stage[3].kind = NONE & stage[4].kind = NONE
  & miss_count = 0 & sdram_count = 0
  & forall w: way_t do slot[w] = FREE | slot[w] = RUNNING end;
