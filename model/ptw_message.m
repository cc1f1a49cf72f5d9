-- ----------------------------------------------------------------------------
-- ptw_message.m : slots, replay, AXI reads and invalidation messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and revision switches
-- ============================================================================

const
  REQUESTS      : 3;
  SLOTS         : 2;
  PAGES         : 3;
  WAYS          : 2;
  REPLAY_DEPTH  : 2;
  CREDITS       : 2;
  PIPE_DEPTH    : 2;
  EVENT_DEPTH   : 1;
  REGION_ATTACH : false;
  NO_FILL_FLAG  : false;
  REGION_WAIT   : REPLAY_DEPTH / 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  Request  : scalarset(REQUESTS);
  SlotId   : scalarset(SLOTS);
  Page     : scalarset(PAGES);
  Way      : scalarset(WAYS);
  Beat     : 0..2;
  Credit   : 0..CREDITS;
  PipeSize : 0..PIPE_DEPTH;
  PipeSpot : 0..PIPE_DEPTH-1;
  RspSize  : 0..CREDITS;
  RspSpot  : 0..CREDITS-1;
  Events   : 0..EVENT_DEPTH;

  RequestState : enum { R_IDLE, R_PIPE, R_PARKED, R_READY, R_OWNER, R_QUEUED };

  RequestEntry : record
    state  : RequestState;
    page   : Page;
    slot   : SlotId;
    replay : boolean;
  end;

  -- S_PROBE and S_WRITE hold while their pipe entry is between L1 and L3
  SlotState : enum { S_FREE, S_LOOKUP, S_TABLE, S_LEAF, S_FILL, S_PROBE,
                     S_PROBED, S_WRITE, S_FAULT, S_FAULT_QUEUED, S_DONE };

  SlotEntry : record
    state   : SlotState;
    page    : Page;
    first   : Request;
    stale   : boolean;
    issued  : boolean;
    past_l2 : boolean;
    way     : Way;
    no_fill : boolean;
  end;

  ReadEntry : record
    busy  : boolean;
    beats : Beat;
    failed : boolean;
  end;

  TlbEntry : record
    valid   : boolean;
    page    : Page;
    stale   : boolean;
  end;

  CacheEntry : record
    valid   : boolean;
    stale   : boolean;
  end;

  PipeKind : enum { P_LOOKUP, P_PROBE, P_WRITE, P_DONE, P_CLEAR };

  -- replayed tells a replay from a front-end lookup under the region switch,
  -- since only a front-end lookup attaches by region
  PipeEntry : record
    kind     : PipeKind;
    request  : Request;
    slot     : SlotId;
    hit      : boolean;
    stale    : boolean;
    way      : Way;
    marked   : boolean;
    replayed : boolean;
  end;

  -- stale is undefined for a fault response, which carries no translation
  RspEntry : record
    request : Request;
    stale   : boolean;
    marked  : boolean;
  end;

  -- stale marks a translation read before the last change of the tables, and
  -- CLEAN holds once an invalidation accepted after that change has completed
  InvState : enum { I_NONE, I_SWEEP, I_DRAIN };
  Phase    : enum { CLEAN, REMAPPED, COVERED };

-- ============================================================================
-- State
-- ============================================================================

-- The pipe holds TLB port users in port order, at most two between L1 and L3
var
  request     : array [Request] of RequestEntry;
  slot        : array [SlotId] of SlotEntry;
  axi         : array [SlotId] of ReadEntry;
  tlb         : array [Way] of TlbEntry;
  walk_cache  : array [Way] of CacheEntry;
  pipe        : array [PipeSpot] of PipeEntry;
  pipe_count  : PipeSize;
  rsp         : array [RspSpot] of RspEntry;
  rsp_count   : RspSize;
  credits     : Credit;
  events      : Events;
  inv         : InvState;
  tlb_cleared : boolean;
  wc_cleared  : boolean;
  phase       : Phase;

-- ============================================================================
-- Helpers
-- ============================================================================

function replay_used() : 0..REQUESTS;
var
  count : 0..REQUESTS;
begin
  count := 0;
  for r : Request do
    if request[r].replay then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Requests held in the replay queue, from the merge step up to the replay
function replay_waiting() : 0..REQUESTS;
var
  count : 0..REQUESTS;
begin
  count := 0;
  for r : Request do
    if request[r].state = R_PARKED | request[r].state = R_READY then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_busy(s : SlotId) : boolean;
begin
  return slot[s].state != S_FREE;
end;

-- The walk has ended with its leaf or its fault
function slot_finished(s : SlotId) : boolean;
begin
  return slot_busy(s)
       & slot[s].state != S_LOOKUP
       & slot[s].state != S_TABLE
       & slot[s].state != S_LEAF;
end;

-- A busy slot walks the page of the lookup at L3
function page_walked() : boolean;
begin
  return exists s : SlotId do
    slot_busy(s) & slot[s].page = request[pipe[0].request].page
  end;
end;

-- A slot that the lookup at L3 may join. Under the region switch a front-end
-- lookup whose page no slot walks also joins an unfinished walk past level 2,
-- while fewer than half the replay entries are held. The queue here has no
-- entry positions, so this count stands for the RTL's free entry in the lower
-- half and is the stricter rule.
function merge_candidate(s : SlotId) : boolean;
begin
  if !slot_busy(s) then
    return false;
  end;
  if slot[s].page = request[pipe[0].request].page then
    return true;
  end;
  if REGION_ATTACH then
    if !pipe[0].replayed & !page_walked() & replay_waiting() < REGION_WAIT then
      return slot[s].past_l2 & !slot_finished(s);
    end;
  end;
  return false;
end;

-- Parked on a walk of another page
function region_waiters() : 0..REQUESTS;
var
  count : 0..REQUESTS;
begin
  count := 0;
  for r : Request do
    if request[r].state = R_PARKED & !isundefined(request[r].slot) then
      if slot[request[r].slot].page != request[r].page then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function any_slot_busy() : boolean;
begin
  return exists s : SlotId do slot_busy(s) end;
end;

function fill_in_progress() : boolean;
begin
  return exists s : SlotId do
    slot[s].state = S_PROBE | slot[s].state = S_PROBED
  end;
end;

function sweep_active() : boolean;
begin
  return inv = I_SWEEP;
end;

procedure pipe_push(entry : PipeEntry);
begin
  assert pipe_count < PIPE_DEPTH "pipe overflow";
  pipe[pipe_count] := entry;
  pipe_count := pipe_count + 1;
end;

procedure pipe_pop();
begin
  for i : PipeSpot do
    if i < PIPE_DEPTH - 1 then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

procedure rsp_push(r : Request; old : boolean; m : boolean; translated : boolean);
begin
  assert rsp_count < CREDITS "response queue overflow";
  rsp[rsp_count].request := r;
  if translated then
    rsp[rsp_count].stale := old;
  end;
  rsp[rsp_count].marked := m;
  rsp_count := rsp_count + 1;
  request[r].state := R_QUEUED;
end;

procedure rsp_pop();
begin
  for i : RspSpot do
    if i < CREDITS - 1 then
      rsp[i] := rsp[i + 1];
    end;
  end;
  undefine rsp[CREDITS - 1];
  rsp_count := rsp_count - 1;
end;

procedure mark_all();
begin
  for i : PipeSpot do
    if i < pipe_count & pipe[i].kind != P_CLEAR & pipe[i].kind != P_PROBE then
      pipe[i].marked := true;
    end;
  end;
  for i : RspSpot do
    if i < rsp_count then
      rsp[i].marked := true;
    end;
  end;
end;

function pipe_credits() : PipeSize;
var
  count : PipeSize;
begin
  count := 0;
  for i : PipeSpot do
    if i < pipe_count & pipe[i].kind != P_PROBE & pipe[i].kind != P_CLEAR then
      count := count + 1;
    end;
  end;
  return count;
end;

function marked_pending() : boolean;
begin
  return (exists i : PipeSpot do i < pipe_count & pipe[i].marked end)
       | (exists i : RspSpot do i < rsp_count & rsp[i].marked end);
end;

-- Freeing a slot wakes its attached requests and every request waiting for a slot
procedure free_slot(s : SlotId);
begin
  for r : Request do
    if request[r].state = R_PARKED then
      if isundefined(request[r].slot) then
        request[r].state := R_READY;
      elsif request[r].slot = s then
        request[r].state := R_READY;
        undefine request[r].slot;
      end;
    end;
  end;
  undefine slot[s];
  slot[s].state := S_FREE;
end;

procedure start_read(s : SlotId);
begin
  assert !axi[s].busy "second read outstanding on one ID";
  axi[s].busy := true;
  axi[s].beats := 0;
  axi[s].failed := false;
  slot[s].issued := true;
end;

-- ============================================================================
-- Front end
-- ============================================================================

ruleset r : Request; p : Page do
  rule "front-end request"
    request[r].state = R_IDLE
    & credits > 0
    & pipe_count < PIPE_DEPTH
    & replay_used() < REPLAY_DEPTH
  ==>
  var
    entry : PipeEntry;
  begin
    request[r].state := R_PIPE;
    request[r].page := p;
    request[r].replay := true;
    credits := credits - 1;
    entry.kind := P_LOOKUP;
    entry.request := r;
    entry.hit := false;
    entry.marked := false;
    if REGION_ATTACH then
      entry.replayed := false;
    end;
    for w : Way do
      if tlb[w].valid & tlb[w].page = p then
        entry.hit := true;
        entry.stale := tlb[w].stale;
      end;
    end;
    pipe_push(entry);
  end;
end;

ruleset r : Request do
  rule "replay"
    request[r].state = R_READY
    & credits > 0
    & pipe_count < PIPE_DEPTH
  ==>
  var
    entry : PipeEntry;
  begin
    request[r].state := R_PIPE;
    credits := credits - 1;
    entry.kind := P_LOOKUP;
    entry.request := r;
    entry.hit := false;
    entry.marked := false;
    if REGION_ATTACH then
      entry.replayed := true;
    end;
    for w : Way do
      if tlb[w].valid & tlb[w].page = request[r].page then
        entry.hit := true;
        entry.stale := tlb[w].stale;
      end;
    end;
    pipe_push(entry);
  end;
end;

rule "response sampled"
  rsp_count > 0
==>
begin
  assert request[rsp[0].request].state = R_QUEUED "response for a request not queued";
  undefine request[rsp[0].request];
  request[rsp[0].request].state := R_IDLE;
  request[rsp[0].request].replay := false;
  rsp_pop();
  credits := credits + 1;
end;

-- ============================================================================
-- L3 of the lookup pipeline
-- ============================================================================

rule "L3 lookup"
  pipe_count > 0 & pipe[0].kind = P_LOOKUP
  & (pipe[0].hit | !exists s : SlotId do merge_candidate(s) end)
==>
var
  r      : Request;
  page   : Page;
  target : SlotId;
  found  : boolean;
begin
  r := pipe[0].request;
  page := request[r].page;
  assert request[r].state = R_PIPE "lookup for a request not in the pipe";

  if pipe[0].hit then
    request[r].replay := false;
    rsp_push(r, pipe[0].stale, pipe[0].marked, true);
  else
    credits := credits + 1;
    found := false;
    for s : SlotId do
      if !found & !slot_busy(s) then
        found := true;
        target := s;
      end;
    end;
    if found then
      slot[target].state := S_LOOKUP;
      slot[target].page := page;
      slot[target].first := r;
      slot[target].issued := false;
      slot[target].past_l2 := false;
      slot[target].no_fill := false;
      request[r].state := R_OWNER;
      request[r].slot := target;
      request[r].replay := false;
    else
      request[r].state := R_PARKED;
      undefine request[r].slot;
    end;
  end;
  pipe_pop();
end;

-- Slots have no order here, so any slot that the lookup may join is taken
ruleset s : SlotId do
  rule "L3 merge"
    pipe_count > 0 & pipe[0].kind = P_LOOKUP & !pipe[0].hit & merge_candidate(s)
  ==>
  var
    r : Request;
  begin
    r := pipe[0].request;
    assert request[r].state = R_PIPE "lookup for a request not in the pipe";
    credits := credits + 1;
    request[r].state := R_PARKED;
    request[r].slot := s;
    pipe_pop();
  end;
end;

rule "L3 probe"
  pipe_count > 0 & pipe[0].kind = P_PROBE
==>
var
  s : SlotId;
begin
  s := pipe[0].slot;
  assert slot[s].state = S_PROBE "probe for a slot not probing";
  slot[s].way := pipe[0].way;
  slot[s].state := S_PROBED;
  pipe_pop();
end;

-- The slot stays matchable until its write passes L3, so a lookup that read
-- the set before the write merges with it instead of walking again
rule "L3 write"
  pipe_count > 0 & pipe[0].kind = P_WRITE
==>
var
  s : SlotId;
begin
  s := pipe[0].slot;
  assert slot[s].state = S_WRITE "write for a slot not writing";
  rsp_push(slot[s].first, slot[s].stale, pipe[0].marked, true);
  free_slot(s);
  pipe_pop();
end;

rule "L3 fault done"
  pipe_count > 0 & pipe[0].kind = P_DONE
==>
var
  s : SlotId;
begin
  s := pipe[0].slot;
  assert slot[s].state = S_DONE "fault done for a slot not done";
  rsp_push(slot[s].first, false, pipe[0].marked, false);
  free_slot(s);
  pipe_pop();
end;

rule "L3 clear"
  pipe_count > 0 & pipe[0].kind = P_CLEAR
==>
begin
  pipe_pop();
end;

-- ============================================================================
-- Walker
-- ============================================================================

ruleset s : SlotId do
  rule "walk cache lookup"
    slot[s].state = S_LOOKUP
  ==>
  var
    hit : boolean;
  begin
    hit := false;
    if !sweep_active() then
      for w : Way do
        if walk_cache[w].valid then
          hit := true;
          slot[s].stale := walk_cache[w].stale;
        end;
      end;
    end;
    slot[s].issued := false;
    if hit then
      slot[s].past_l2 := true;
      slot[s].state := S_LEAF;
    else
      slot[s].state := S_TABLE;
    end;
  end;

  rule "AR issue"
    (slot[s].state = S_TABLE | slot[s].state = S_LEAF) & !slot[s].issued
  ==>
  begin
    start_read(s);
  end;
end;

-- A walk-cache fill probes and writes in two walker cycles with no other slot between
procedure fill_walk_cache(s : SlotId);
var
  done : boolean;
begin
  if slot[s].no_fill then
    return;
  end;
  done := false;
  for w : Way do
    if !done & walk_cache[w].valid then
      walk_cache[w].stale := false;
      done := true;
    end;
  end;
  if !done then
    for w : Way do
      if !done then
        walk_cache[w].valid := true;
        walk_cache[w].stale := false;
        done := true;
      end;
    end;
  end;
end;

ruleset s : SlotId; bad : boolean do
  rule "R beat"
    axi[s].busy
  ==>
  begin
    assert slot[s].state = S_TABLE | slot[s].state = S_LEAF "R beat for an ID without a read";
    assert slot[s].issued "R beat before AR";
    axi[s].beats := axi[s].beats + 1;
    axi[s].failed := axi[s].failed | bad;

    if axi[s].beats = 2 then
      axi[s].busy := false;
      if axi[s].failed then
        slot[s].state := S_FAULT;
      elsif slot[s].state = S_TABLE then
        fill_walk_cache(s);
        slot[s].stale := false;
        slot[s].past_l2 := true;
        slot[s].issued := false;
        slot[s].state := S_LEAF;
      else
        slot[s].state := S_FILL;
      end;
      undefine axi[s].beats;
      undefine axi[s].failed;
    end;
  end;
end;

ruleset s : SlotId do
  rule "fault event queued"
    slot[s].state = S_FAULT & events < EVENT_DEPTH
  ==>
  begin
    events := events + 1;
    slot[s].state := S_FAULT_QUEUED;
  end;

  rule "fault done enters L1"
    slot[s].state = S_FAULT_QUEUED & credits > 0 & pipe_count < PIPE_DEPTH
  ==>
  var
    entry : PipeEntry;
  begin
    credits := credits - 1;
    entry.kind := P_DONE;
    entry.slot := s;
    entry.marked := false;
    pipe_push(entry);
    slot[s].state := S_DONE;
  end;
end;

-- ============================================================================
-- TLB fill: probe read, then write
-- ============================================================================

-- The probe picks the way holding the page, else any way as victim
ruleset s : SlotId; w : Way do
  rule "fill probe enters L1"
    slot[s].state = S_FILL
    & !fill_in_progress()
    & pipe_count < PIPE_DEPTH
    & ((tlb[w].valid & tlb[w].page = slot[s].page)
       | !(exists x : Way do tlb[x].valid & tlb[x].page = slot[s].page end))
  ==>
  var
    entry : PipeEntry;
  begin
    entry.kind := P_PROBE;
    entry.slot := s;
    entry.way := w;
    entry.marked := false;
    pipe_push(entry);
    slot[s].state := S_PROBE;
  end;
end;

ruleset s : SlotId do
  rule "fill write enters L1"
    slot[s].state = S_PROBED & credits > 0 & pipe_count < PIPE_DEPTH
  ==>
  var
    entry : PipeEntry;
  begin
    credits := credits - 1;
    if !slot[s].no_fill then
      tlb[slot[s].way].valid := true;
      tlb[slot[s].way].page := slot[s].page;
      tlb[slot[s].way].stale := slot[s].stale;
    end;
    entry.kind := P_WRITE;
    entry.slot := s;

    -- a flagged walk's response is older than the invalidation
    entry.marked := NO_FILL_FLAG & slot[s].no_fill;
    pipe_push(entry);
    slot[s].state := S_WRITE;
  end;
end;

-- ============================================================================
-- Invalidation
-- ============================================================================

rule "invalidation accepted"
  inv = I_NONE & (NO_FILL_FLAG | !any_slot_busy())
==>
begin
  inv := I_SWEEP;
  tlb_cleared := false;
  wc_cleared := false;
  if phase = REMAPPED then
    phase := COVERED;
  end;
  if NO_FILL_FLAG then
    for s : SlotId do
      if slot_busy(s) then
        slot[s].no_fill := true;
      end;
    end;
  end;
end;

-- Responses to wait for are marked at the TLB clear, not at acceptance, since a
-- lookup accepted during the sweep can still read the set before its clear
rule "TLB clear enters L1"
  inv = I_SWEEP & !tlb_cleared & pipe_count < PIPE_DEPTH
==>
var
  entry : PipeEntry;
begin
  for w : Way do
    undefine tlb[w];
    tlb[w].valid := false;
  end;
  mark_all();
  entry.kind := P_CLEAR;
  entry.marked := false;
  pipe_push(entry);
  tlb_cleared := true;
  if wc_cleared then
    inv := I_DRAIN;
  end;
end;

rule "walk cache clear"
  inv = I_SWEEP & !wc_cleared
==>
begin
  for w : Way do
    undefine walk_cache[w];
    walk_cache[w].valid := false;
  end;
  wc_cleared := true;
  if tlb_cleared then
    inv := I_DRAIN;
  end;
end;

rule "completion queued"
  inv = I_DRAIN
  & !marked_pending()
  & !(NO_FILL_FLAG & exists s : SlotId do slot_busy(s) & slot[s].no_fill end)
  & events < EVENT_DEPTH
==>
begin
  events := events + 1;
  inv := I_NONE;
  undefine tlb_cleared;
  undefine wc_cleared;
  if phase = COVERED then
    phase := CLEAN;
  end;
end;

-- ============================================================================
-- Environment
-- ============================================================================

rule "event sampled"
  events > 0
==>
begin
  events := events - 1;
end;

rule "page tables remapped"
  phase = CLEAN
==>
begin
  for w : Way do
    if tlb[w].valid then
      tlb[w].stale := true;
    end;
    if walk_cache[w].valid then
      walk_cache[w].stale := true;
    end;
  end;
  for s : SlotId do
    if slot_busy(s) & !isundefined(slot[s].stale) then
      slot[s].stale := true;
    end;
  end;
  for i : PipeSpot do
    if i < pipe_count & pipe[i].kind = P_LOOKUP & pipe[i].hit then
      pipe[i].stale := true;
    end;
  end;
  for i : RspSpot do
    if i < rsp_count & !isundefined(rsp[i].stale) then
      rsp[i].stale := true;
    end;
  end;
  phase := REMAPPED;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for r : Request do
    undefine request[r];
    request[r].state := R_IDLE;
    request[r].replay := false;
  end;
  for s : SlotId do
    undefine slot[s];
    slot[s].state := S_FREE;
    undefine axi[s];
    axi[s].busy := false;
  end;
  for w : Way do
    undefine tlb[w];
    tlb[w].valid := false;
    undefine walk_cache[w];
    walk_cache[w].valid := false;
  end;
  undefine pipe;
  pipe_count := 0;
  undefine rsp;
  rsp_count := 0;
  credits := CREDITS;
  events := 0;
  inv := I_NONE;
  undefine tlb_cleared;
  undefine wc_cleared;
  phase := CLEAN;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

invariant "one walk per page"
  forall a : SlotId do forall b : SlotId do
    a = b | !slot_busy(a) | !slot_busy(b) | slot[a].page != slot[b].page
  end end;

invariant "no walk of a page the TLB holds"
  forall s : SlotId do
    !slot_busy(s) | slot[s].state = S_WRITE
    | !(exists w : Way do tlb[w].valid & tlb[w].page = slot[s].page end)
  end;

invariant "slot owned by its first requester"
  forall s : SlotId do
    !slot_busy(s)
    | (request[slot[s].first].state = R_OWNER & request[slot[s].first].slot = s)
  end;

invariant "one owner per request"
  forall r : Request do
    request[r].state != R_OWNER
    | (slot_busy(request[r].slot) & slot[request[r].slot].first = r)
  end;

invariant "read outstanding only while reading"
  forall s : SlotId do
    !axi[s].busy | ((slot[s].state = S_TABLE | slot[s].state = S_LEAF) & slot[s].issued)
  end;

-- ============================================================================
-- Data
-- ============================================================================

invariant "no page in two ways"
  forall a : Way do forall b : Way do
    a = b | !tlb[a].valid | !tlb[b].valid | tlb[a].page != tlb[b].page
  end end;

invariant "walk cache entry in one way"
  forall a : Way do forall b : Way do
    a = b | !walk_cache[a].valid | !walk_cache[b].valid
  end end;

invariant "nothing stale after completion"
  phase = CLEAN ->
    (forall w : Way do !tlb[w].valid | !tlb[w].stale end)
  & (forall w : Way do !walk_cache[w].valid | !walk_cache[w].stale end)
  & (forall i : RspSpot do
       i >= rsp_count | isundefined(rsp[i].stale) | !rsp[i].stale
     end)
  & (forall i : PipeSpot do
       i >= pipe_count | pipe[i].kind != P_LOOKUP | !pipe[i].hit
       | !pipe[i].stale
     end)
  & (forall s : SlotId do
       !slot_busy(s) | isundefined(slot[s].stale) | !slot[s].stale
     end);

-- ============================================================================
-- Credits and queues
-- ============================================================================

invariant "credits balance"
  credits + rsp_count + pipe_credits() = CREDITS;

invariant "replay room"
  replay_used() <= REPLAY_DEPTH;

invariant "region waiters hold at most half the replay queue"
  region_waiters() <= REGION_WAIT;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "every request answered"
  forall r : Request do request[r].state = R_IDLE end & inv = I_NONE;
