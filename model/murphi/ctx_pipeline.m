-- ============================================================================
-- ctx_pipeline.m : context pipeline with page-list release, cycle by cycle
-- ============================================================================

const
  WAYS:   2;     -- one set of two ways, so a third start collides
  CTXS:   3;     -- three contexts, all in that set
  GENS:   2;     -- data generations of a context in SDRAM
  EPOCHS: 2;     -- starts of a slot, to tell its I/Os apart
  LINES:  1;     -- page-list cache lines
  QDEPTH: 2;     -- in-order SDRAM request queue
  BUDGET: 7;     -- link requests in one run

type
  way_t:   0..WAYS-1;
  ctx_t:   0..CTXS-1;
  gen_t:   0..GENS-1;
  epoch_t: 0..EPOCHS-1;
  line_t:  0..LINES-1;
  stage_t: 1..4;
  qidx_t:  0..QDEPTH-1;
  qcount_t: 0..QDEPTH;

  op_t:     enum { START, LOOKUP, TWRITE, UNPIN, FILLRET };
  result_t: enum { R_HIT, R_MISS, R_BUSY, R_ACTIVE, R_REFUSED, R_WRITE, R_FILL, R_UNPIN, R_NOLOOK };
  io_t:     enum { IDLE, STARTING, ACTIVE, RELEASING, UNPINNING };

  req_t: record
    op:     op_t;
    ctx:    ctx_t;
    gen:    gen_t;
    way:    way_t;
    result: result_t;
    lookup_active: boolean;   -- the I/O was active when its lookup was issued
  end;

  way_r: record
    valid:   boolean;
    ctx:     ctx_t;
    gen:     gen_t;
    pinned:  boolean;
    filling: boolean;
  end;

  sq_r: record
    isfill: boolean;
    ctx:    ctx_t;
    gen:    gen_t;
    way:    way_t;
  end;

  line_r: record
    valid: boolean;
    slot:  way_t;
    epoch: epoch_t;
  end;

  plfill_r: record
    busy:    boolean;
    epoch:   epoch_t;
    dropped: boolean;
  end;

var
  stage:    array [stage_t] of req_t;    -- undefined when empty
  busy:     array [stage_t] of boolean;
  input:    req_t;
  input_full: boolean;
  fillret:  req_t;
  fillret_full: boolean;
  ways:     array [way_t] of way_r;
  lru:      way_t;                       -- way to evict next
  sq:       array [qidx_t] of sq_r;
  sq_count: qcount_t;
  sdram:    array [ctx_t] of gen_t;
  expected: array [ctx_t] of gen_t;      -- newest write in link order
  io:       array [ctx_t] of io_t;
  io_way:   array [ctx_t] of way_t;
  epoch:    array [way_t] of epoch_t;
  lines:    array [line_t] of line_r;
  plfill:   array [way_t] of plfill_r;
  budget:   0..BUDGET;
  seen_frame: array [ctx_t] of boolean;  -- an I/O ends only after its data passed
  pl_issued:  array [way_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================
function way_of(c: ctx_t): 0..WAYS;
begin
  for w: way_t do
    if ways[w].valid & ways[w].ctx = c then return w; endif;
  endfor;
  return WAYS;
end;

function sq_full(): boolean;
begin
  return sq_count = QDEPTH;
end;

procedure sq_push(isfill: boolean; c: ctx_t; g: gen_t; w: way_t);
begin
  assert !sq_full() "SDRAM queue overflow";
  sq[sq_count].isfill := isfill;
  sq[sq_count].ctx := c;
  sq[sq_count].gen := g;
  sq[sq_count].way := w;
  sq_count := sq_count + 1;
end;

function held_later(): boolean;
begin
  -- one set, so any request in stages 2 to 4 holds it
  return busy[2] | busy[3] | busy[4];
end;

-- ============================================================================
-- Stage 1 decision, taken on the tags of a set that no later stage holds
-- ============================================================================
function decide(r: req_t): req_t;
var d: req_t; w: 0..WAYS; free: 0..WAYS;
begin
  d := r;
  w := way_of(r.ctx);
  switch r.op
  case START:
    if w != WAYS & (ways[w].pinned | ways[w].filling) then
      d.result := R_ACTIVE;
    elsif w != WAYS then
      d.result := R_HIT; d.way := w;
    else
      free := WAYS;
      if !ways[lru].pinned & !ways[lru].filling then free := lru;
      else
        for x: way_t do
          if !ways[x].pinned & !ways[x].filling then free := x; endif;
        endfor;
      endif;
      if free = WAYS then d.result := R_BUSY;
      else d.result := R_MISS; d.way := free;
      endif;
    endif;
  case LOOKUP:
    if w != WAYS & ways[w].pinned & !ways[w].filling then
      d.result := R_HIT; d.way := w;
    else
      d.result := R_NOLOOK;
    endif;
  case TWRITE:
    if w != WAYS & (ways[w].pinned | ways[w].filling) then
      d.result := R_REFUSED;
    else
      d.result := R_WRITE;
      if w != WAYS then d.way := w; endif;
    endif;
  case UNPIN:
    d.result := R_UNPIN;
  case FILLRET:
    d.result := R_FILL;
  endswitch;
  return d;
end;

-- a stage-1 request that needs an SDRAM queue entry waits for one
function needs_queue(d: req_t): boolean;
begin
  return d.result = R_MISS | d.result = R_WRITE;
end;

function can_advance(): boolean;
begin
  return busy[1] & !held_later() & !(needs_queue(stage[1]) & sq_full());
end;

-- ============================================================================
-- Stage 4 write back and responses
-- ============================================================================
procedure retire(r: req_t);
var c: ctx_t;
begin
  c := r.ctx;
  switch r.result
  case R_HIT:
    if r.op = START then
      assert ways[r.way].valid & ways[r.way].ctx = c "start hit lost its way";
      assert ways[r.way].gen = expected[c] "start returned stale context data";
      ways[r.way].pinned := true;
      io[c] := ACTIVE;
      io_way[c] := r.way;
      epoch[r.way] := (epoch[r.way] + 1) % EPOCHS;
      lru := (r.way + 1) % WAYS;
      seen_frame[c] := false;
      pl_issued[r.way] := false;
    else
      assert io[c] != IDLE & io[c] != STARTING "lookup hit on an idle context";
      seen_frame[c] := true;
    endif;
  case R_NOLOOK:
    assert !(r.lookup_active & io[c] = ACTIVE) "lookup missed an active context";
  case R_MISS:
    assert !ways[r.way].pinned & !ways[r.way].filling "evicted a pinned or filling way";
    ways[r.way].valid := true;
    ways[r.way].ctx := c;
    ways[r.way].filling := true;
    ways[r.way].pinned := false;
    undefine ways[r.way].gen;
    sq_push(true, c, 0, r.way);
    io_way[c] := r.way;
    lru := (r.way + 1) % WAYS;
  case R_BUSY:
    for w: way_t do
      assert ways[w].pinned | ways[w].filling "BUSY with a free way";
    endfor;
    if io[c] = STARTING then io[c] := IDLE; undefine io_way[c]; endif;
  case R_ACTIVE:
    assert io[c] != IDLE "start refused ACTIVE on an idle context";
  case R_REFUSED:
    assert io[c] != IDLE "table write refused on an idle context";
  case R_WRITE:
    assert io[c] = IDLE | io[c] = STARTING "table write accepted for an active context";
    if way_of(c) != WAYS then
      ways[r.way].gen := r.gen;
    endif;
    sq_push(false, c, r.gen, 0);
  case R_FILL:
    assert ways[r.way].filling & ways[r.way].ctx = c "fill return without its way";
    assert r.gen = expected[c] "fill passed an earlier table write";
    ways[r.way].gen := r.gen;
    ways[r.way].filling := false;
    ways[r.way].pinned := true;
    io[c] := ACTIVE;
    epoch[r.way] := (epoch[r.way] + 1) % EPOCHS;
    seen_frame[c] := false;
    pl_issued[r.way] := false;
  case R_UNPIN:
    assert ways[r.way].pinned & ways[r.way].ctx = c "unpin of a way that is not pinned";
    for l: line_t do
      assert !(lines[l].valid & lines[l].slot = r.way) "unpin before the slot's lines were invalidated";
    endfor;
    assert !plfill[r.way].busy "unpin with a page-list fill in flight";
    ways[r.way].pinned := false;
    io[c] := IDLE;
    undefine io_way[c];
  endswitch;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate
  for s: stage_t do undefine stage[s]; busy[s] := false; endfor;
  undefine input; input_full := false;
  undefine fillret; fillret_full := false;
  for w: way_t do
    ways[w].valid := false; undefine ways[w].ctx; undefine ways[w].gen;
    ways[w].pinned := false; ways[w].filling := false;
    epoch[w] := 0;
    plfill[w].busy := false; undefine plfill[w].epoch; plfill[w].dropped := false;
  endfor;
  lru := 0;
  budget := BUDGET;
  for c: ctx_t do seen_frame[c] := false; endfor;
  for w: way_t do pl_issued[w] := false; endfor;
  for i: qidx_t do undefine sq[i]; endfor;
  sq_count := 0;
  for c: ctx_t do sdram[c] := 0; expected[c] := 0; io[c] := IDLE; undefine io_way[c]; endfor;
  for l: line_t do lines[l].valid := false; undefine lines[l].slot; undefine lines[l].epoch; endfor;
endstartstate;

-- ============================================================================
-- Clock: every stage moves at once
-- ============================================================================
-- A cycle in which nothing can move is not a step, so a stall that never
-- clears shows up as a deadlock.
rule "cycle"
  busy[2] | busy[3] | busy[4] | can_advance() | (!busy[1] & (input_full | fillret_full))
==>
var d: req_t; take_fill: boolean;
begin
  if busy[4] then retire(stage[4]); endif;
  stage[4] := stage[3]; busy[4] := busy[3];
  stage[3] := stage[2]; busy[3] := busy[2];
  if can_advance() then
    stage[2] := stage[1]; busy[2] := true;
    undefine stage[1]; busy[1] := false;
  else
    undefine stage[2]; busy[2] := false;
  endif;
  if !busy[4] then undefine stage[4]; endif;
  if !busy[3] then undefine stage[3]; endif;

  -- stage 1 takes a fill return first, then the arbiter's request
  if !busy[1] & (fillret_full | input_full) & !held_later() then
    take_fill := fillret_full;
    if take_fill then
      d := decide(fillret); undefine fillret; fillret_full := false;
    else
      d := decide(input); undefine input; input_full := false;
    endif;
    stage[1] := d; busy[1] := true;
  endif;
end;

-- ============================================================================
-- Requests in link order
-- ============================================================================
ruleset c: ctx_t do
  rule "SoC writes an idle context"
    !input_full & io[c] = IDLE & budget > 0
  ==>
  begin
    budget := budget - 1;
    expected[c] := (expected[c] + 1) % GENS;
    undefine input;
    input.op := TWRITE; input.ctx := c; input.gen := expected[c];
    input.lookup_active := false;
    input_full := true;
  end;

  rule "SoC writes an active context, to be refused"
    !input_full & io[c] = ACTIVE & budget > 0
  ==>
  begin
    budget := budget - 1;
    undefine input;
    input.op := TWRITE; input.ctx := c; input.gen := (expected[c] + 1) % GENS;
    input.lookup_active := false;
    input_full := true;
  end;

  rule "SoC starts a context"
    !input_full & (io[c] = IDLE | io[c] = ACTIVE) & budget > 0
  ==>
  begin
    budget := budget - 1;
    if io[c] = IDLE then io[c] := STARTING; endif;
    undefine input;
    input.op := START; input.ctx := c; input.lookup_active := false;
    input_full := true;
  end;

  rule "a frame looks its context up"
    !input_full & budget > 0
  ==>
  begin
    budget := budget - 1;
    undefine input;
    input.op := LOOKUP; input.ctx := c; input.lookup_active := io[c] = ACTIVE;
    input_full := true;
  end;

  rule "an I/O ends and releases its slot"
    io[c] = ACTIVE & seen_frame[c]
  ==>
  begin
    io[c] := RELEASING;
  end;
endruleset;

-- ============================================================================
-- Page-list caches
-- ============================================================================
ruleset c: ctx_t do
  rule "release sweep invalidates the slot's lines"
    io[c] = RELEASING
  ==>
  var w: way_t;
  begin
    w := io_way[c];
    for l: line_t do
      if lines[l].valid & lines[l].slot = w then
        lines[l].valid := false; undefine lines[l].slot; undefine lines[l].epoch;
      endif;
    endfor;
    if plfill[w].busy then plfill[w].dropped := true; endif;
    if !plfill[w].busy & !input_full then
      undefine input;
      input.op := UNPIN; input.ctx := c; input.way := w; input.lookup_active := false;
      input_full := true;
      io[c] := UNPINNING;
    endif;
  end;

  rule "active I/O issues a page-list fill"
    io[c] = ACTIVE & !plfill[io_way[c]].busy & !pl_issued[io_way[c]]
  ==>
  begin
    pl_issued[io_way[c]] := true;
    plfill[io_way[c]].busy := true;
    plfill[io_way[c]].epoch := epoch[io_way[c]];
    plfill[io_way[c]].dropped := false;
  end;

  rule "active I/O looks up a page-list line"
    io[c] = ACTIVE
  ==>
  begin
    for l: line_t do
      if lines[l].valid & lines[l].slot = io_way[c] then
        assert lines[l].epoch = epoch[io_way[c]] "I/O hit a page-list line of an earlier I/O";
      endif;
    endfor;
  end;
endruleset;

ruleset w: way_t; l: line_t do
  rule "page-list fill returns"
    plfill[w].busy
  ==>
  begin
    if !plfill[w].dropped then
      lines[l].valid := true; lines[l].slot := w; lines[l].epoch := plfill[w].epoch;
    endif;
    plfill[w].busy := false; undefine plfill[w].epoch; plfill[w].dropped := false;
  end;
endruleset;

-- ============================================================================
-- SDRAM queue, in order
-- ============================================================================
rule "SDRAM serves the head of its queue"
  sq_count > 0 & !(sq[0].isfill & fillret_full)
==>
begin
  if sq[0].isfill then
    undefine fillret;
    fillret.op := FILLRET; fillret.ctx := sq[0].ctx; fillret.way := sq[0].way;
    fillret.gen := sdram[sq[0].ctx]; fillret.lookup_active := false;
    fillret_full := true;
  else
    sdram[sq[0].ctx] := sq[0].gen;
  endif;
  for i: qidx_t do
    if i < QDEPTH - 1 then sq[i] := sq[i + 1]; endif;
  endfor;
  undefine sq[QDEPTH - 1];
  sq_count := sq_count - 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "one copy per context"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & ways[w1].valid & ways[w2].valid) -> ways[w1].ctx != ways[w2].ctx
  endforall endforall;

invariant "a pinned way belongs to an active I/O"
  forall w: way_t do
    ways[w].pinned -> (io[ways[w].ctx] = ACTIVE | io[ways[w].ctx] = RELEASING
                       | io[ways[w].ctx] = UNPINNING)
  endforall;

invariant "an active I/O holds a pinned way"
  forall c: ctx_t do
    io[c] = ACTIVE -> (ways[io_way[c]].valid & ways[io_way[c]].ctx = c & ways[io_way[c]].pinned)
  endforall;

-- liveness "the pipeline and the SDRAM queue drain"
--   drained

-- The run ends when its link requests are spent and everything has drained.
-- Any other state without a move is a deadlock.
rule "run complete"
  budget = 0 & !busy[1] & !busy[2] & !busy[3] & !busy[4] & !input_full & !fillret_full
  & sq_count = 0 & forall w: way_t do !plfill[w].busy endforall
  & forall c: ctx_t do io[c] = IDLE | (io[c] = ACTIVE & !seen_frame[c]) endforall
==>
begin
end;
