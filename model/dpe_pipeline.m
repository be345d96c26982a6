-- Fetch and context pipeline, one rule firing per clock cycle

const
  NQ: 2;
  NTAG: 2;
  NBLK: 2;
  TOTAL: 3;
  MAXREAD: 2;
  PAGE: 2;
  NPAGE: 2;
  MAXINV: 1;

  -- rules that a counterexample forced; false gives the plan as first written
  FETCH_WRITE_HOLDS: false;
  CANCEL_ON_INVALIDATE: true;
  FILL_WAKES: true;
  MASK_IN_FLIGHT: true;
  RESERVE_AT_PICK: true;

  -- the walk reads an address again after losing its clear to a fill
  WALK_GOES_BACK: true;

type
  queue_t: 0..NQ-1;
  tag_t: 0..NTAG-1;
  block_t: 0..NBLK-1;
  index_t: 0..TOTAL;
  count_t: 0..MAXREAD;
  page_t: 0..NPAGE-1;
  lock_t: enum { FREE, FETCH, CONSUME };
  cons_t: enum { CIDLE, CREAD, CWRITE };
  phase_t: enum { IDLE, HOLD, WALK, WAIT };
  xstate_t: enum { NOREQ, SENT, STALE, HELD };

  doorbell_t: record
    valid: boolean;
    q: queue_t;
  end;

  stage_t: record
    valid: boolean;
    q: queue_t;
    fetch: index_t;
    shadow: index_t;
    hit: boolean;
  end;

  context_t: record
    fetch: index_t;
    consumed: index_t;
  end;

  tracker_t: record
    busy: boolean;
    block: block_t;
    stale: boolean;
  end;

  staging_t: record
    busy: boolean;
    q: queue_t;
    first: index_t;
    count: count_t;
    filled: boolean;
    sent: count_t;
    stale: boolean;
  end;

  -- old marks a translation of the range asked for before the Invalidate Request
  window_t: record
    valid: boolean;
    page: page_t;
    old: boolean;
  end;

  xreq_t: record
    state: xstate_t;
    page: page_t;
    old: boolean;
  end;

  range_t: record
    q: queue_t;
    page: page_t;
  end;

  walk_t: record
    valid: boolean;
    addr: queue_t;
    match: boolean;
  end;

var
  -- environment and ghost
  posted: array [queue_t] of index_t;
  delivered: array [queue_t] of index_t;
  inv_left: 0..MAXINV;

  -- doorbell intake and pending set
  db1: doorbell_t;
  shadow: array [queue_t] of index_t;
  pending: array [queue_t] of boolean;
  last_pick: queue_t;

  -- fetch stages 4 to 6
  st4: stage_t;
  st5: stage_t;
  st6: stage_t;

  -- context bank
  ctx: array [queue_t] of context_t;
  lock: array [queue_t] of lock_t;

  -- window bank pair, one entry a queue, and window translation requests
  window: array [queue_t] of window_t;
  xreq: array [queue_t] of xreq_t;

  -- a fetch-index write that lost the bank
  wq: stage_t;

  -- reads and staging
  tracker: array [tag_t] of tracker_t;
  staging: array [block_t] of staging_t;
  border: array [0..NBLK-1] of block_t;
  nborder: 0..NBLK;

  -- consumed-index read-modify-write
  cstate: cons_t;
  cq: queue_t;
  cvalue: index_t;

  -- invalidation, with walk[k] read k cycles ago
  phase: phase_t;
  range: range_t;
  wnext: 0..NQ;
  walk: array [1..3] of walk_t;
  tick: boolean;

function min(a: index_t; b: index_t): index_t;
begin
  if a < b then return a; else return b; end;
end;

function in_range(q: queue_t; p: page_t): boolean;
begin
  return q = range.q & p = range.page;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.q;
  undefine s.fetch;
  undefine s.shadow;
  undefine s.hit;
end;

procedure clear_walk(var w: walk_t);
begin
  w.valid := false;
  undefine w.addr;
  undefine w.match;
end;

procedure clear_block(b: block_t);
begin
  staging[b].busy := false;
  undefine staging[b].q;
  undefine staging[b].first;
  undefine staging[b].count;
  staging[b].filled := false;
  staging[b].sent := 0;
  staging[b].stale := false;
end;

procedure clear_window(q: queue_t);
begin
  window[q].valid := false;
  undefine window[q].page;
  undefine window[q].old;
end;

procedure clear_xreq(q: queue_t);
begin
  xreq[q].state := NOREQ;
  undefine xreq[q].page;
  undefine xreq[q].old;
end;

-- old is kept only while an invalidation is open
procedure send_xreq(q: queue_t; p: page_t);
begin
  xreq[q].state := SENT;
  xreq[q].page := p;
  if phase = IDLE then
    undefine xreq[q].old;
  else
    xreq[q].old := false;
  end;
end;

procedure pop_border();
begin
  for j: 0..NBLK-2 do
    if j + 1 < nborder then border[j] := border[j + 1]; end;
  end;
  nborder := nborder - 1;
  undefine border[nborder];
end;

-- a pick of q sits between its context read and its fetch-index write
function in_flight(q: queue_t): boolean;
begin
  return (st4.valid & st4.q = q) | (st5.valid & st5.q = q)
       | (st6.valid & st6.q = q) | (wq.valid & wq.q = q);
end;

-- a tag and a block are left for one more pick
function can_issue(): boolean;
var tags: 0..NTAG;
    blocks: 0..NBLK;
    picks: 0..3;
begin
  tags := 0;
  blocks := 0;
  picks := 0;
  for i: tag_t do
    if !tracker[i].busy then tags := tags + 1; end;
  end;
  for i: block_t do
    if !staging[i].busy then blocks := blocks + 1; end;
  end;
  if st4.valid then picks := picks + 1; end;
  if st5.valid then picks := picks + 1; end;
  if st6.valid then picks := picks + 1; end;
  return tags > picks & blocks > picks;
end;

-- head block has delivered part of its descriptors
function head_started(): boolean;
begin
  if nborder = 0 then return false; end;
  return staging[border[0]].sent > 0;
end;

-- the queue has a read or a staged block in the range
function staged_in_range(q: queue_t): boolean;
begin
  return exists i: block_t do
    staging[i].busy & staging[i].q = q & in_range(q, staging[i].first / PAGE)
  end;
end;

ruleset dbin: 0..NQ; cplin: 0..NTAG; ready: boolean; invin: boolean;
        fillin: 0..NQ; prio: boolean do
rule "clock"
  !(phase = HOLD & isundefined(range.q))
  & (dbin > 0 -> posted[dbin - 1] < TOTAL)
  & (cplin > 0 -> tracker[cplin - 1].busy)
  & (fillin > 0 -> (xreq[fillin - 1].state = SENT | xreq[fillin - 1].state = STALE))
  & (invin -> inv_left > 0 & phase = IDLE)
  -- choices that cannot change the next state are left out
  & (!ready -> nborder > 0 & !staging[border[0]].stale)
  & (prio -> (cstate = CWRITE & (wq.valid | st6.valid)) | (cstate = CREAD & st4.valid))
==>
var
  bank_used: boolean;
  wbank_used: boolean;
  filling: boolean;
  clearing: boolean;
  q: queue_t;
  b: block_t;
  t: tag_t;
  n: index_t;
  found: boolean;
  granted: boolean;
  set_pending: array [queue_t] of boolean;
  clear_pending: array [queue_t] of boolean;
  dbwrite: doorbell_t;
begin
  bank_used := false;
  wbank_used := false;
  for i: queue_t do
    set_pending[i] := false;
    clear_pending[i] := false;
  end;
  dbwrite := db1;

  -- a stale answer is dropped without a window write
  filling := false;
  if fillin > 0 then
    filling := xreq[fillin - 1].state = SENT;
  end;

  -- invalidation walk, which owns the context bank
  if phase = WALK then
    bank_used := true;

    -- clear, three cycles after the read
    clearing := false;
    if walk[3].valid then
      q := walk[3].addr;
      if walk[3].match | staged_in_range(q) then
        assert delivered[q] = ctx[q].consumed "rewind point is not the delivered point";
        for i: tag_t do
          if tracker[i].busy then
            if staging[tracker[i].block].q = q then tracker[i].stale := true; end;
          end;
        end;
        for i: block_t do
          if staging[i].busy then
            if staging[i].q = q then staging[i].stale := true; end;
          end;
        end;
        ctx[q].fetch := ctx[q].consumed;
        set_pending[q] := true;
      end;

      -- the clear writes the entry whatever a fill has put there since the read
      if walk[3].match & filling then
        cover "walk clear lost to a window fill" true;
        if WALK_GOES_BACK then
          wnext := q;
          clear_walk(walk[1]);
          clear_walk(walk[2]);
        end;
      elsif walk[3].match then
        cover "walk clears a fill that landed after its read"
          window[q].valid & !in_range(q, window[q].page);
        clearing := true;
        clear_window(q);
      end;
    end;

    -- compare and shift
    walk[3] := walk[2];
    walk[2] := walk[1];

    -- read, held by a fill or by the walk's own clear
    if !filling & !clearing & wnext < NQ then
      walk[1].valid := true;
      walk[1].addr := wnext;
      walk[1].match := window[wnext].valid & in_range(wnext, window[wnext].page);
      wnext := wnext + 1;
    else
      clear_walk(walk[1]);
    end;

    -- walk done: picks, staging and held requests are released
    if wnext = NQ & !walk[1].valid & !walk[2].valid & !walk[3].valid then
      phase := WAIT;
      undefine wnext;
      for i: queue_t do
        if xreq[i].state = HELD then
          xreq[i].state := SENT;
          xreq[i].old := false;
        end;
      end;
    end;
  end;

  -- fetch-index write held from an earlier cycle (writes win)
  if wq.valid & !bank_used & (prio | cstate != CWRITE) then
    bank_used := true;
    ctx[wq.q].fetch := wq.fetch;
    lock[wq.q] := FREE;
    clear_stage(wq);
  end;

  -- stage 6: tag, block, fetch-index write
  if st6.valid then
    q := st6.q;
    n := min(min(st6.shadow - st6.fetch, MAXREAD), PAGE - st6.fetch % PAGE);
    if n = 0 then
      lock[q] := FREE;
      clear_stage(st6);
    elsif !st6.hit then
      if xreq[q].state = NOREQ then send_xreq(q, st6.fetch / PAGE); end;
      lock[q] := FREE;
      clear_stage(st6);
    elsif (exists i: tag_t do !tracker[i].busy end)
          & (exists i: block_t do !staging[i].busy end)
          & !wq.valid then
      granted := !bank_used & (prio | cstate != CWRITE);
      if granted | !FETCH_WRITE_HOLDS then
        found := false;
        for i: tag_t do
          if !found & !tracker[i].busy then t := i; found := true; end;
        end;
        found := false;
        for i: block_t do
          if !found & !staging[i].busy then b := i; found := true; end;
        end;
        tracker[t].busy := true;
        tracker[t].block := b;
        tracker[t].stale := false;
        staging[b].busy := true;
        staging[b].q := q;
        staging[b].first := st6.fetch;
        staging[b].count := n;
        border[nborder] := b;
        nborder := nborder + 1;
        if granted then
          bank_used := true;
          ctx[q].fetch := st6.fetch + n;
          lock[q] := FREE;
        else
          wq := st6;
          wq.fetch := st6.fetch + n;
        end;
        if st6.shadow - st6.fetch > n then set_pending[q] := true; end;
        clear_stage(st6);
      end;
    end;
  end;

  -- consumed-index write
  if cstate = CWRITE & !bank_used then
    bank_used := true;
    ctx[cq].consumed := cvalue;
    lock[cq] := FREE;
    cstate := CIDLE;
    undefine cq;
    undefine cvalue;
  end;

  -- window translation completion; a fill wins the window bank
  if fillin > 0 then
    q := fillin - 1;
    if xreq[q].state = STALE then
      -- sent again once the invalidation releases the engine
      if phase = HOLD | phase = WALK then
        xreq[q].state := HELD;
      else
        send_xreq(q, xreq[q].page);
      end;
    else
      cover "window fill during the walk" phase = WALK;
      wbank_used := true;
      window[q].valid := true;
      window[q].page := xreq[q].page;
      if phase = IDLE then
        undefine window[q].old;
      else
        window[q].old := xreq[q].old;
      end;
      clear_xreq(q);
      if FILL_WAKES then set_pending[q] := true; end;
    end;
  end;

  -- stage 5: availability and window check
  if st5.valid & !st6.valid then
    st6 := st5;
    clear_stage(st5);
  end;

  -- context read of the consumed-index update or of the pick; the loser is held
  if cstate = CREAD & !bank_used & lock[cq] = FREE
     & (prio | !st4.valid) then
    bank_used := true;
    lock[cq] := CONSUME;
    cstate := CWRITE;
  end;
  if st4.valid & !st5.valid & !bank_used & !wbank_used & lock[st4.q] = FREE then
    bank_used := true;
    q := st4.q;
    lock[q] := FETCH;
    st5 := st4;
    st5.fetch := ctx[q].fetch;
    -- the shadow read merges a lane written in the same cycle
    st5.shadow := shadow[q];
    if dbwrite.valid then
      if dbwrite.q = q then st5.shadow := posted[q]; end;
    end;
    st5.hit := window[q].valid & window[q].page * PAGE <= ctx[q].fetch
               & ctx[q].fetch < (window[q].page + 1) * PAGE;
    clear_stage(st4);
  end;

  -- stage 3: round-robin pick, held while an invalidation drains or walks
  if !st4.valid & (phase = IDLE | phase = WAIT) & (!RESERVE_AT_PICK | can_issue()) then
    found := false;
    for k: 1..NQ do
      if !found then
        q := (last_pick + k) % NQ;
        -- a queue between its context read and its write is masked
        if pending[q] & !(MASK_IN_FLIGHT & in_flight(q)) then found := true; end;
      end;
    end;
    if found then
      assert !in_flight(q) "queue picked twice while its context write is in flight";
      st4.valid := true;
      st4.q := q;
      clear_pending[q] := true;
      last_pick := q;
    end;
  end;

  -- doorbell stage 2: shadow write and pending set
  if dbwrite.valid then
    shadow[dbwrite.q] := posted[dbwrite.q];
    set_pending[dbwrite.q] := true;
  end;

  -- doorbell stage 1
  if dbin > 0 then
    q := dbin - 1;
    posted[q] := posted[q] + 1;
    db1.valid := true;
    db1.q := q;
  else
    db1.valid := false;
    undefine db1.q;
  end;

  -- read completion: all beats of one read at once
  if cplin > 0 then
    t := cplin - 1;
    staging[tracker[t].block].filled := true;
    tracker[t].busy := false;
    undefine tracker[t].block;
    tracker[t].stale := false;
  end;

  -- staging read and descriptor out; stopped at a block boundary until the walk ends
  if nborder > 0 then
    b := border[0];
    if staging[b].stale then
      if staging[b].filled then
        clear_block(b);
        pop_border();
      end;
    elsif staging[b].filled & ready & cstate = CIDLE
          & !((phase = HOLD | phase = WALK) & staging[b].sent = 0) then
      q := staging[b].q;
      assert staging[b].first + staging[b].sent = delivered[q] "descriptor out of ring order";
      delivered[q] := delivered[q] + 1;
      staging[b].sent := staging[b].sent + 1;
      if staging[b].sent = staging[b].count then
        cstate := CREAD;
        cq := q;
        cvalue := staging[b].first + staging[b].count;
        clear_block(b);
        pop_border();
      end;
    end;
  end;

  -- invalidation
  if invin then
    inv_left := inv_left - 1;
    phase := HOLD;

    -- picks that have no tag and block yet are cancelled and left pending
    if CANCEL_ON_INVALIDATE then
      if st4.valid then
        set_pending[st4.q] := true;
        clear_pending[st4.q] := false;
        clear_stage(st4);
      end;
      if st5.valid then
        set_pending[st5.q] := true;
        lock[st5.q] := FREE;
        clear_stage(st5);
      end;
      if st6.valid then
        set_pending[st6.q] := true;
        lock[st6.q] := FREE;
        clear_stage(st6);
      end;
    end;
  elsif phase = HOLD & !st4.valid & !st5.valid & !st6.valid & !wq.valid
        & !head_started() & cstate = CIDLE then
    -- compare: only window requests for a page in the range go stale
    for i: queue_t do
      if xreq[i].state = SENT then
        if in_range(i, xreq[i].page) then xreq[i].state := STALE; end;
      end;
    end;
    phase := WALK;
    wnext := 0;
  elsif phase = WAIT
        & forall i: tag_t do !(tracker[i].busy & tracker[i].stale) end then
    -- completion leaves
    for i: queue_t do
      if window[i].valid then
        assert !(window[i].old & in_range(i, window[i].page))
          "window holds an invalidated translation at the completion";
        undefine window[i].old;
      end;
      undefine xreq[i].old;
    end;
    undefine range;
    phase := IDLE;
  end;

  -- pending set: a set in the cycle of the pick's clear wins
  for i: queue_t do
    if set_pending[i] then
      pending[i] := true;
    elsif clear_pending[i] then
      pending[i] := false;
    end;
  end;
end;
end;

-- the Invalidate Request's range, one page of one ring, is chosen before the
-- next cycle
ruleset rq: queue_t; rp: page_t do
rule "range"
  phase = HOLD & isundefined(range.q)
==>
begin
  range.q := rq;
  range.page := rp;
  for i: queue_t do
    if window[i].valid then window[i].old := in_range(i, window[i].page); end;
    if xreq[i].state = SENT then xreq[i].old := in_range(i, xreq[i].page); end;
  end;
end;
end;

startstate
begin
  for q: queue_t do
    posted[q] := 0;
    delivered[q] := 0;
    shadow[q] := 0;
    pending[q] := false;
    ctx[q].fetch := 0;
    ctx[q].consumed := 0;
    lock[q] := FREE;
    clear_window(q);
    clear_xreq(q);
  end;
  inv_left := MAXINV;
  db1.valid := false;
  last_pick := NQ - 1;
  clear_stage(st4);
  clear_stage(st5);
  clear_stage(st6);
  clear_stage(wq);
  for t: tag_t do
    tracker[t].busy := false;
    tracker[t].stale := false;
  end;
  for b: block_t do
    clear_block(b);
  end;
  nborder := 0;
  cstate := CIDLE;
  phase := IDLE;
  undefine range;
  undefine wnext;
  for k: 1..3 do
    clear_walk(walk[k]);
  end;
  tick := false;
end;

-- every queue with descriptors left has a wake-up coming
invariant "queue stranded without a wake-up"
  forall q: queue_t do
    (ctx[q].fetch < posted[q] & !in_flight(q))
      -> (pending[q] | xreq[q].state != NOREQ | (db1.valid & db1.q = q)
          | phase = HOLD | phase = WALK)
  end;

-- progress: with --deadlock-detection stuttering, a state in which no input
-- changes anything must be one with no invalidation left and every posted
-- descriptor delivered; only there does the tick move
rule "quiescent"
  phase = IDLE & forall q: queue_t do delivered[q] = posted[q] end
==>
begin
  tick := !tick;
end;
