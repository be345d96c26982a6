-- Message model of descriptor fetch, ATS translation and invalidation

const
  NQ: 2;
  NTAG: 2;
  NXT: 1;
  NBLK: 2;
  NITAG: 2;
  IQDEPTH: 2;
  PAGE: 2;
  NPAGE: 3;
  TOTAL: 5;
  TOTAL1: 2;
  LINK: 3;
  MAXINV: 1;
  MAXERR: 1;
  MAXPROG: 0;

  -- sanity switches, each set to true breaks one rule of the plan
  BREAK_STALE: false;
  BREAK_TAG: false;

type
  queue_t: 0..NQ-1;
  tag_t: 0..NTAG-1;
  xtag_t: 0..NXT-1;
  block_t: 0..NBLK-1;
  itag_t: 0..NITAG-1;
  index_t: 0..TOTAL;
  page_t: 0..NPAGE-1;
  slot_t: 0..1;
  beat_t: 0..PAGE-1;
  count_t: 0..PAGE;
  epoch_t: 0..MAXINV;
  gen_t: 0..MAXPROG;
  kind_t: enum { BEAT, XCPL, INVREQ };
  link_t: 0..LINK-1;
  xstale_t: enum { FRESH, STALE_INV, STALE_PROG, STALE_PROG_INV };
  phase_t: enum { IDLE, DRAIN, WAIT };

  payload_t: record
    q: queue_t;
    index: index_t;
    gen: gen_t;
    good: boolean;
  end;

  message_t: record
    kind: kind_t;
    tag: tag_t;
    beat: beat_t;
    last: boolean;
    failed: boolean;
    data: payload_t;
    xtag: xtag_t;
    epoch: epoch_t;
    itag: itag_t;
    q: queue_t;
    page: page_t;
  end;

  host_read_t: record
    busy: boolean;
    q: queue_t;
    first: index_t;
    count: count_t;
    sent: count_t;
    gen: gen_t;
    page: page_t;
    epoch: epoch_t;
  end;

  host_xreq_t: record
    busy: boolean;
    epoch: epoch_t;
  end;

  host_inv_t: record
    busy: boolean;
    q: queue_t;
    page: page_t;
    epoch: epoch_t;
  end;

  context_t: record
    stopped: boolean;
    pending: boolean;
    fetch: index_t;
    consumed: index_t;
    shadow: index_t;
    gen: gen_t;
  end;

  window_t: record
    valid: boolean;
    page: page_t;
    epoch: epoch_t;
  end;

  xreq_t: record
    busy: boolean;
    q: queue_t;
    page: page_t;
    stale: xstale_t;
    held: boolean;
    kept: boolean;
  end;

  tracker_t: record
    busy: boolean;
    q: queue_t;
    first: index_t;
    count: count_t;
    beats: count_t;
    block: block_t;
    page: page_t;
    epoch: epoch_t;
    stale: boolean;
  end;

  staging_t: record
    busy: boolean;
    q: queue_t;
    first: index_t;
    count: count_t;
    gen: gen_t;
    page: page_t;
    epoch: epoch_t;
    got: count_t;
    done: boolean;
    sent: count_t;
    stale: boolean;
    failed: boolean;
    data: array [beat_t] of payload_t;
  end;

  iqentry_t: record
    itag: itag_t;
    q: queue_t;
    page: page_t;
    epoch: epoch_t;
  end;

var
  -- host link, host to engine, in send order
  link: array [0..LINK-1] of message_t;
  nlink: 0..LINK;

  -- host side
  hread: array [tag_t] of host_read_t;
  hxreq: array [xtag_t] of host_xreq_t;
  hinv: array [itag_t] of host_inv_t;
  horder: array [0..NITAG-1] of itag_t;
  nhorder: 0..NITAG;
  hepoch: array [queue_t] of array [page_t] of epoch_t;
  hdone: array [queue_t] of array [page_t] of epoch_t;
  delivered: array [queue_t] of index_t;

  -- engine
  ctx: array [queue_t] of context_t;
  window: array [queue_t] of array [slot_t] of window_t;
  xreq: array [xtag_t] of xreq_t;
  tracker: array [tag_t] of tracker_t;
  staging: array [block_t] of staging_t;
  border: array [0..NBLK-1] of block_t;
  nborder: 0..NBLK;
  iq: array [0..IQDEPTH-1] of iqentry_t;
  niq: 0..IQDEPTH;
  phase: phase_t;

  -- budgets that bound the run
  inv_left: 0..MAXINV;
  err_left: 0..MAXERR;
  prog_left: 0..MAXPROG;

-- common functions

-- queue 0 crosses pages, the others stay on their first page
function total(q: queue_t): index_t;
begin
  if q = 0 then return TOTAL; else return TOTAL1; end;
end;

function min(a: index_t; b: index_t): index_t;
begin
  if a < b then return a; else return b; end;
end;

procedure push_link(m: message_t);
begin
  assert nlink < LINK "link overflow";
  link[nlink] := m;
  nlink := nlink + 1;
end;

procedure pop_link(i: link_t);
begin
  for j: 0..LINK-2 do
    if j >= i & j + 1 < nlink then
      link[j] := link[j + 1];
    end;
  end;
  nlink := nlink - 1;
  undefine link[nlink];
end;

procedure pop_border();
begin
  for j: 0..NBLK-2 do
    if j + 1 < nborder then
      border[j] := border[j + 1];
    end;
  end;
  nborder := nborder - 1;
  undefine border[nborder];
end;

procedure pop_iq();
begin
  for j: 0..IQDEPTH-1 do
    if j + 1 < niq then
      iq[j] := iq[j + 1];
    end;
  end;
  niq := niq - 1;
  undefine iq[niq];
end;

function window_hit(q: queue_t; p: page_t): boolean;
begin
  return window[q][p % 2].valid & window[q][p % 2].page = p;
end;

function xreq_live(x: xtag_t): boolean;
begin
  return xreq[x].busy & xreq[x].stale != STALE_PROG & xreq[x].stale != STALE_PROG_INV;
end;

function xreq_for(q: queue_t; p: page_t): boolean;
begin
  return exists x: xtag_t do
    xreq_live(x) & xreq[x].q = q & xreq[x].page = p
  end;
end;

function free_xreq(): boolean;
begin
  return exists x: xtag_t do !xreq[x].busy end;
end;

function free_tag(): boolean;
begin
  return exists t: tag_t do !tracker[t].busy end;
end;

function free_block(): boolean;
begin
  return exists b: block_t do !staging[b].busy end;
end;

procedure send_xreq(q: queue_t; p: page_t);
var done: boolean;
begin
  done := false;
  for x: xtag_t do
    if !done & !xreq[x].busy then
      xreq[x].busy := true;
      xreq[x].q := q;
      xreq[x].page := p;
      xreq[x].stale := FRESH;
      xreq[x].held := false;
      xreq[x].kept := false;
      -- the translation agent may answer from the mapping it sees now
      hxreq[x].busy := true;
      hxreq[x].epoch := hepoch[q][p];
      done := true;
    end;
  end;
  assert done "no translation request slot";
end;

procedure clear_tracker(t: tag_t);
begin
  tracker[t].busy := false;
  undefine tracker[t].q;
  undefine tracker[t].first;
  undefine tracker[t].count;
  undefine tracker[t].beats;
  undefine tracker[t].block;
  undefine tracker[t].page;
  undefine tracker[t].epoch;
  tracker[t].stale := false;
end;

procedure clear_block(b: block_t);
begin
  staging[b].busy := false;
  undefine staging[b].q;
  undefine staging[b].first;
  undefine staging[b].count;
  undefine staging[b].gen;
  undefine staging[b].page;
  undefine staging[b].epoch;
  staging[b].got := 0;
  staging[b].done := false;
  staging[b].sent := 0;
  staging[b].stale := false;
  staging[b].failed := false;
  undefine staging[b].data;
end;

procedure clear_xreq(x: xtag_t);
begin
  xreq[x].busy := false;
  undefine xreq[x].q;
  undefine xreq[x].page;
  undefine xreq[x].stale;
  undefine xreq[x].held;
  undefine xreq[x].kept;
end;

-- a request whose answer was dropped goes out again, but not while an
-- invalidation holds the engine
procedure resend_xreq(x: xtag_t);
begin
  xreq[x].kept := false;
  if phase = DRAIN then
    xreq[x].held := true;
  else
    xreq[x].held := false;
    hxreq[x].busy := true;
    hxreq[x].epoch := hepoch[xreq[x].q][xreq[x].page];
  end;
end;

-- the block being delivered, if it has started and not ended
function head_started(): boolean;
var b: block_t;
begin
  if nborder = 0 then return false; end;
  b := border[0];
  return staging[b].sent > 0 & staging[b].sent < staging[b].count
         & !staging[b].stale & !staging[b].failed;
end;

-- driver

ruleset q: queue_t do
  rule "doorbell"
    ctx[q].shadow < total(q)
  ==>
  begin
    ctx[q].shadow := total(q);
    ctx[q].pending := true;
  end;
end;

-- pick, context read, window check, read issue

-- a pick that would change nothing waits instead
function pick_blocked(q: queue_t): boolean;
var p: page_t;
begin
  if ctx[q].stopped | ctx[q].fetch = ctx[q].shadow then return false; end;
  p := ctx[q].fetch / PAGE;
  if window_hit(q, p) then
    return !(free_tag() & free_block());
  else
    return !xreq_for(q, p) & !free_xreq();
  end;
end;

ruleset q: queue_t do
  rule "pick"
    ctx[q].pending & phase != DRAIN & !pick_blocked(q)
  ==>
  var p: page_t;
      n: index_t;
      t: tag_t;
      b: block_t;
      found: boolean;
  begin
    if ctx[q].stopped | ctx[q].fetch = ctx[q].shadow then
      ctx[q].pending := false;
    else
      p := ctx[q].fetch / PAGE;
      if window_hit(q, p) then
        if free_tag() & free_block() then
          n := min(ctx[q].shadow - ctx[q].fetch, PAGE - ctx[q].fetch % PAGE);

          -- tag and block
          found := false;
          for i: tag_t do
            if !found & !tracker[i].busy then t := i; found := true; end;
          end;
          found := false;
          for i: block_t do
            if !found & !staging[i].busy then b := i; found := true; end;
          end;

          -- a tag goes to one read at a time
          assert !hread[t].busy "tag reused while the link still owes beats";
          for i: 0..LINK-1 do
            if i < nlink then
              assert !(link[i].kind = BEAT & link[i].tag = t) "tag reused while its beats are in the link";
            end;
          end;

          tracker[t].busy := true;
          tracker[t].q := q;
          tracker[t].first := ctx[q].fetch;
          tracker[t].count := n;
          tracker[t].beats := 0;
          tracker[t].block := b;
          tracker[t].page := p;
          tracker[t].epoch := window[q][p % 2].epoch;
          tracker[t].stale := false;

          staging[b].busy := true;
          staging[b].q := q;
          staging[b].first := ctx[q].fetch;
          staging[b].count := n;
          staging[b].gen := ctx[q].gen;
          staging[b].page := p;
          staging[b].epoch := window[q][p % 2].epoch;
          border[nborder] := b;
          nborder := nborder + 1;

          hread[t].busy := true;
          hread[t].q := q;
          hread[t].first := ctx[q].fetch;
          hread[t].count := n;
          hread[t].sent := 0;
          hread[t].gen := ctx[q].gen;
          hread[t].page := p;
          hread[t].epoch := window[q][p % 2].epoch;

          ctx[q].fetch := ctx[q].fetch + n;
          ctx[q].pending := ctx[q].fetch < ctx[q].shadow;

          -- next page's translation
          if p + 1 < NPAGE then
            if !window_hit(q, p + 1) & !xreq_for(q, p + 1) & free_xreq() then
              send_xreq(q, p + 1);
            end;
          end;
        end;
      elsif xreq_for(q, p) then
        ctx[q].pending := false;
      elsif free_xreq() then
        send_xreq(q, p);
        ctx[q].pending := false;
      end;
    end;
  end;
end;

-- host: read completions

ruleset t: tag_t; bad: boolean; early: boolean do
  rule "host sends a completion beat"
    hread[t].busy & nlink < LINK & (bad | !early) & (!bad | err_left > 0)
  ==>
  var m: message_t;
  begin
    m.kind := BEAT;
    m.tag := t;
    m.beat := hread[t].sent;
    m.failed := bad;
    m.last := (bad & early) | hread[t].sent + 1 = hread[t].count;
    if !bad then
      m.data.q := hread[t].q;
      m.data.index := hread[t].first + hread[t].sent;
      m.data.gen := hread[t].gen;
      -- memory behind a retired translation may already hold anything
      m.data.good := hread[t].epoch >= hdone[hread[t].q][hread[t].page];
    else
      err_left := err_left - 1;
    end;
    push_link(m);
    hread[t].sent := hread[t].sent + 1;
    if m.last then
      hread[t].busy := false;
      undefine hread[t].q;
      undefine hread[t].first;
      undefine hread[t].count;
      undefine hread[t].gen;
      undefine hread[t].page;
      undefine hread[t].epoch;
      hread[t].sent := 0;
    end;
  end;
end;

-- host: translation completions

ruleset x: xtag_t do
  rule "host sends a translation completion"
    hxreq[x].busy & nlink < LINK
  ==>
  var m: message_t;
  begin
    m.kind := XCPL;
    m.xtag := x;
    m.epoch := hxreq[x].epoch;
    push_link(m);
    hxreq[x].busy := false;
    undefine hxreq[x].epoch;
  end;
end;

-- host: invalidate requests (the mapping moves on when the request is sent)

ruleset q: queue_t; p: page_t; i: itag_t do
  rule "host sends an invalidate request"
    inv_left > 0 & !hinv[i].busy & nlink < LINK & p * PAGE < total(q)
    & forall j: itag_t do j < i -> hinv[j].busy end
  ==>
  var m: message_t;
  begin
    inv_left := inv_left - 1;
    hepoch[q][p] := hepoch[q][p] + 1;
    hinv[i].busy := true;
    hinv[i].q := q;
    hinv[i].page := p;
    hinv[i].epoch := hepoch[q][p];
    horder[nhorder] := i;
    nhorder := nhorder + 1;
    m.kind := INVREQ;
    m.itag := i;
    m.q := q;
    m.page := p;
    m.epoch := hepoch[q][p];
    push_link(m);
  end;
end;

-- engine takes a message; a completion never passes an earlier invalidate request

function takeable(i: link_t): boolean;
begin
  if i >= nlink then return false; end;
  for j: 0..LINK-1 do
    if j < i then
      if link[j].kind = INVREQ then return false; end;
      if link[i].kind = BEAT & link[j].kind = BEAT then
        if link[j].tag = link[i].tag then return false; end;
      end;
    end;
  end;
  if link[i].kind = INVREQ then return niq < IQDEPTH; end;
  return true;
end;

ruleset i: link_t do
  rule "engine takes a message"
    takeable(i)
  ==>
  var m: message_t;
      t: tag_t;
      b: block_t;
      x: xtag_t;
      q: queue_t;
  begin
    m := link[i];
    pop_link(i);

    if m.kind = BEAT then
      t := m.tag;
      assert tracker[t].busy "beat for a tag with no read";
      assert m.beat = tracker[t].beats "beat out of order";
      b := tracker[t].block;
      if m.failed then
        staging[b].failed := true;

        -- the queue stops at once, and nothing after the errored read is kept
        q := tracker[t].q;
        if !tracker[t].stale then
          ctx[q].stopped := true;
          ctx[q].pending := false;
          for o: tag_t do
            if tracker[o].busy then
              if tracker[o].q = q & tracker[o].first > tracker[t].first then
                tracker[o].stale := true;
              end;
            end;
          end;
          for o: block_t do
            if staging[o].busy then
              if staging[o].q = q & staging[o].first > tracker[t].first then
                staging[o].stale := true;
              end;
            end;
          end;
        end;
      else
        staging[b].data[m.beat] := m.data;
      end;
      staging[b].got := staging[b].got + 1;
      tracker[t].beats := tracker[t].beats + 1;
      if m.last | (BREAK_TAG & m.failed) then
        assert m.failed | tracker[t].beats = tracker[t].count "last beat early without an error";
        staging[b].done := true;
        clear_tracker(t);
      end;

    elsif m.kind = XCPL then
      x := m.xtag;
      assert xreq[x].busy & !xreq[x].held "translation completion with no request";
      q := xreq[x].q;
      cover "window request outside the range fills during an invalidation"
        xreq[x].kept & phase != IDLE;
      if xreq[x].stale = STALE_PROG then
        clear_xreq(x);
      elsif xreq[x].stale = STALE_PROG_INV then
        -- asked once more, and that answer is dropped as well
        xreq[x].stale := STALE_PROG;
        resend_xreq(x);
      elsif xreq[x].stale = STALE_INV & !BREAK_STALE then
        xreq[x].stale := FRESH;
        resend_xreq(x);
      else
        window[q][xreq[x].page % 2].valid := true;
        window[q][xreq[x].page % 2].page := xreq[x].page;
        window[q][xreq[x].page % 2].epoch := m.epoch;
        clear_xreq(x);
        if !ctx[q].stopped & ctx[q].fetch < ctx[q].shadow then
          ctx[q].pending := true;
        end;
      end;

    else
      iq[niq].itag := m.itag;
      iq[niq].q := m.q;
      iq[niq].page := m.page;
      iq[niq].epoch := m.epoch;
      niq := niq + 1;
    end;
  end;
end;

-- staging read and descriptor out, one descriptor a step

rule "deliver a descriptor"
  nborder > 0
  & staging[border[0]].sent < staging[border[0]].got
  & !staging[border[0]].stale & !staging[border[0]].failed
  & !(phase = DRAIN & staging[border[0]].sent = 0)
==>
var b: block_t;
    d: payload_t;
    q: queue_t;
begin
  b := border[0];
  q := staging[b].q;
  d := staging[b].data[staging[b].sent];
  assert d.good "descriptor read through a retired translation";
  assert d.q = q & d.gen = ctx[q].gen "descriptor of another read or ring";
  assert d.index = delivered[q] "descriptor out of ring order";
  delivered[q] := delivered[q] + 1;
  staging[b].sent := staging[b].sent + 1;
  if staging[b].sent = staging[b].count then
    ctx[q].consumed := staging[b].first + staging[b].count;
    clear_block(b);
    pop_border();
  end;
end;

ruleset x: xtag_t do
  rule "held translation request goes out"
    xreq[x].busy & xreq[x].held & phase != DRAIN
  ==>
  begin
    resend_xreq(x);
  end;
end;

rule "skip a discarded block"
  nborder > 0
  & (staging[border[0]].stale | staging[border[0]].failed)
  & staging[border[0]].done
==>
var b: block_t;
begin
  b := border[0];
  clear_block(b);
  pop_border();
end;

-- invalidation: one at a time

rule "invalidation starts"
  phase = IDLE & niq > 0
==>
begin
  phase := DRAIN;
end;

rule "invalidation walk"
  phase = DRAIN & !head_started()
==>
var q: queue_t;
    p: page_t;
    hit: boolean;
begin
  q := iq[0].q;
  p := iq[0].page;

  -- compare
  hit := window_hit(q, p);
  for t: tag_t do
    if tracker[t].busy then
      if tracker[t].q = q & tracker[t].page = p then hit := true; end;
    end;
  end;
  for b: block_t do
    if staging[b].busy then
      if staging[b].q = q & staging[b].page = p then hit := true; end;
    end;
  end;
  -- only window requests in flight for a page in the range
  for x: xtag_t do
    if xreq[x].busy & !xreq[x].held then
      if xreq[x].q = q & xreq[x].page = p then
        if xreq[x].stale = FRESH then
          xreq[x].stale := STALE_INV;
        elsif xreq[x].stale = STALE_PROG then
          xreq[x].stale := STALE_PROG_INV;
        end;
      elsif xreq[x].stale = FRESH then
        xreq[x].kept := true;
      end;
    end;
  end;

  -- windows
  if window_hit(q, p) then
    window[q][p % 2].valid := false;
    undefine window[q][p % 2].page;
    undefine window[q][p % 2].epoch;
  end;

  -- rewind the affected queue
  if hit & !ctx[q].stopped then
    assert delivered[q] = ctx[q].consumed "rewind point is not the delivered point";
    for t: tag_t do
      if tracker[t].busy then
        if tracker[t].q = q then tracker[t].stale := true; end;
      end;
    end;
    for b: block_t do
      if staging[b].busy then
        if staging[b].q = q then staging[b].stale := true; end;
      end;
    end;
    ctx[q].fetch := ctx[q].consumed;
    ctx[q].pending := true;
  elsif hit then
    for t: tag_t do
      if tracker[t].busy then
        if tracker[t].q = q then tracker[t].stale := true; end;
      end;
    end;
    for b: block_t do
      if staging[b].busy then
        if staging[b].q = q then staging[b].stale := true; end;
      end;
    end;
  end;

  phase := WAIT;
end;

rule "invalidation completes"
  phase = WAIT
  & forall t: tag_t do !(tracker[t].busy & tracker[t].stale) end
==>
var i: itag_t;
begin
  -- host receives the posted completion
  i := iq[0].itag;
  assert nhorder > 0 & horder[0] = i "invalidation completions out of order";
  hdone[hinv[i].q][hinv[i].page] := hinv[i].epoch;
  hinv[i].busy := false;
  undefine hinv[i].q;
  undefine hinv[i].page;
  undefine hinv[i].epoch;
  for j: 0..NITAG-2 do
    if j + 1 < nhorder then horder[j] := horder[j + 1]; end;
  end;
  nhorder := nhorder - 1;
  undefine horder[nhorder];

  pop_iq();
  phase := IDLE;
end;

-- ring programming, between picks

ruleset q: queue_t do
  rule "program the ring"
    prog_left > 0 & ctx[q].gen < MAXPROG
  ==>
  begin
    prog_left := prog_left - 1;
    ctx[q].pending := false;
    for t: tag_t do
      if tracker[t].busy then
        if tracker[t].q = q then tracker[t].stale := true; end;
      end;
    end;
    for b: block_t do
      if staging[b].busy then
        if staging[b].q = q then staging[b].stale := true; end;
      end;
    end;
    -- a request that was never sent is simply dropped
    for x: xtag_t do
      if xreq[x].busy then
        if xreq[x].q = q & xreq[x].held then
          clear_xreq(x);
        elsif xreq[x].q = q & xreq[x].stale != STALE_PROG_INV then
          xreq[x].stale := STALE_PROG;
        end;
      end;
    end;
    for s: slot_t do
      window[q][s].valid := false;
      undefine window[q][s].page;
      undefine window[q][s].epoch;
    end;
    ctx[q].shadow := 0;
    ctx[q].gen := ctx[q].gen + 1;
    ctx[q].fetch := 0;
    ctx[q].consumed := 0;
    ctx[q].stopped := false;
    delivered[q] := 0;
  end;
end;

startstate
begin
  undefine link;
  nlink := 0;
  for t: tag_t do
    hread[t].busy := false;
    hread[t].sent := 0;
    clear_tracker(t);
  end;
  for x: xtag_t do
    hxreq[x].busy := false;
    clear_xreq(x);
  end;
  for i: itag_t do
    hinv[i].busy := false;
  end;
  nhorder := 0;
  for q: queue_t do
    for p: page_t do
      hepoch[q][p] := 0;
      hdone[q][p] := 0;
    end;
    delivered[q] := 0;
    ctx[q].stopped := false;
    ctx[q].pending := false;
    ctx[q].fetch := 0;
    ctx[q].consumed := 0;
    ctx[q].shadow := 0;
    ctx[q].gen := 0;
    for s: slot_t do
      window[q][s].valid := false;
    end;
  end;
  for b: block_t do
    clear_block(b);
  end;
  nborder := 0;
  niq := 0;
  phase := IDLE;
  inv_left := MAXINV;
  err_left := MAXERR;
  prog_left := MAXPROG;
end;

-- data: nothing the engine holds outlives the invalidation of its translation

invariant "window holds a retired translation"
  forall q: queue_t do forall s: slot_t do
    window[q][s].valid -> window[q][s].epoch >= hdone[q][window[q][s].page]
  end end;

invariant "live read through a retired translation"
  forall t: tag_t do
    (tracker[t].busy & !tracker[t].stale)
      -> tracker[t].epoch >= hdone[tracker[t].q][tracker[t].page]
  end;

invariant "staged block from a retired translation"
  forall b: block_t do
    (staging[b].busy & !staging[b].stale & staging[b].sent < staging[b].count)
      -> staging[b].epoch >= hdone[staging[b].q][staging[b].page]
  end;

-- a queue with descriptors left always has a wake-up coming

invariant "queue stranded without a wake-up"
  forall q: queue_t do
    (!ctx[q].stopped & ctx[q].fetch < ctx[q].shadow)
      -> (ctx[q].pending | exists x: xtag_t do xreq_live(x) & xreq[x].q = q end)
  end;

-- progress: with --deadlock-detection stuck, a state where nothing can move
-- must be one where every invalidation has completed and every available
-- descriptor of a running queue has been delivered

rule "quiescent"
  niq = 0 & nhorder = 0 & nlink = 0
  & forall q: queue_t do ctx[q].stopped | delivered[q] = ctx[q].shadow end
==>
begin
end;
