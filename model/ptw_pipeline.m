-- ----------------------------------------------------------------------------
-- ptw_pipeline.m : lookup pipeline L1 to L3, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOTS        : 2;
  PAGES        : 3;
  WAYS         : 2;
  REPLAY_DEPTH : 2;
  CREDITS      : 6;
  SWEEP_LENGTH : 2;
  HIT_LATENCY  : 5;
  FILL         : 0;
  REPLAY       : 1;
  SWEEP        : 2;
  FRONT        : 3;
  NOBODY       : 4;

-- ============================================================================
-- Types
-- ============================================================================

type
  SlotId   : scalarset(SLOTS);
  Page     : scalarset(PAGES);
  Way      : scalarset(WAYS);
  Entry    : scalarset(REPLAY_DEPTH);
  Credit   : 0..CREDITS;
  Queued   : 0..CREDITS;
  QueueIdx : 0..CREDITS-1;
  Sweep    : 0..SWEEP_LENGTH;
  Age      : 0..HIT_LATENCY+1;

  -- round-robin order: fill, replay, sweep, front end
  Source : 0..3;

  -- owner of one L1 cycle
  OwnerKind : enum { O_NONE, O_FRONT, O_PROBE, O_WRITE, O_REPLAY, O_SWEEP };

  Owner : record
    kind  : OwnerKind;
    slot  : SlotId;
    entry : Entry;
  end;

  -- entry is undefined for a front-end lookup
  StageKind : enum { K_NONE, K_LOOKUP, K_PROBE, K_WRITE, K_CLEAR };

  Stage : record
    kind    : StageKind;
    page    : Page;
    hit     : boolean;
    way     : Way;
    slot    : SlotId;
    entry   : Entry;
    watched : boolean;
  end;

  Intake : record
    valid   : boolean;
    page    : Page;
    watched : boolean;
  end;

  Response : record
    valid   : boolean;
    watched : boolean;
  end;

  SlotState : enum { S_FREE, S_WALK, S_FILL, S_PROBE, S_PROBED, S_WRITE };

  SlotEntry : record
    state : SlotState;
    page  : Page;
    way   : Way;
  end;

  -- slot is undefined while the entry waits for any free slot
  ReplayEntry : record
    valid   : boolean;
    page    : Page;
    slot    : SlotId;
    ready   : boolean;
    granted : boolean;
  end;

  TlbEntry : record
    valid : boolean;
    page  : Page;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  owner       : Owner;
  next        : Owner;
  turn        : Source;
  intake      : Intake;
  l2          : Stage;
  l3          : Stage;
  l4          : Response;
  queue       : array [QueueIdx] of boolean;
  queue_count : Queued;
  credits     : Credit;
  tlb         : array [Way] of TlbEntry;
  slot        : array [SlotId] of SlotEntry;
  replay      : array [Entry] of ReplayEntry;
  sweep_left  : Sweep;
  watching    : boolean;
  age         : Age;

-- ============================================================================
-- Helpers
-- ============================================================================

function slot_busy(s : SlotId) : boolean;
begin
  return slot[s].state != S_FREE;
end;

function front_lookup(stage : Stage) : boolean;
begin
  return stage.kind = K_LOOKUP & isundefined(stage.entry);
end;

-- Front-end lookups from grant to L3 each hold one replay-queue entry
function replay_used() : 0..REPLAY_DEPTH+4;
var
  count : 0..REPLAY_DEPTH+4;
begin
  count := 0;
  for e : Entry do
    if replay[e].valid then
      count := count + 1;
    end;
  end;
  if next.kind = O_FRONT then
    count := count + 1;
  end;
  if intake.valid then
    count := count + 1;
  end;
  if front_lookup(l2) then
    count := count + 1;
  end;
  if front_lookup(l3) then
    count := count + 1;
  end;
  return count;
end;

function holds_credit(kind : StageKind) : boolean;
begin
  return kind = K_LOOKUP | kind = K_WRITE;
end;

function credits_held() : 0..CREDITS+8;
var
  count : 0..CREDITS+8;
begin
  count := queue_count;
  if next.kind = O_FRONT | next.kind = O_WRITE | next.kind = O_REPLAY then
    count := count + 1;
  end;
  if intake.valid | owner.kind = O_WRITE | owner.kind = O_REPLAY then
    count := count + 1;
  end;
  if holds_credit(l2.kind) then
    count := count + 1;
  end;
  if holds_credit(l3.kind) then
    count := count + 1;
  end;
  if l4.valid then
    count := count + 1;
  end;
  return count;
end;

function fill_holds_set() : boolean;
begin
  return exists s : SlotId do slot[s].state = S_PROBE | slot[s].state = S_PROBED end;
end;

function page_in_tlb(p : Page) : boolean;
begin
  return exists w : Way do tlb[w].valid & tlb[w].page = p end;
end;

procedure drop_watch();
begin
  watching := false;
  undefine age;
  intake.watched := false;
  if l2.kind = K_LOOKUP then
    l2.watched := false;
  end;
  if l3.kind = K_LOOKUP then
    l3.watched := false;
  end;
  if l4.valid then
    l4.watched := false;
  end;
  for i : QueueIdx do
    if i < queue_count then
      queue[i] := false;
    end;
  end;
end;

procedure clear_stage(var stage : Stage);
begin
  undefine stage;
  stage.kind := K_NONE;
end;

procedure lookup_stage(var stage : Stage; p : Page);
begin
  undefine stage;
  stage.kind := K_LOOKUP;
  stage.page := p;
  stage.hit := page_in_tlb(p);
  stage.watched := false;
end;

-- ============================================================================
-- L3: hit select, merge or allocate, fill steps
-- ============================================================================

procedure park(var target : Entry);
var
  found : boolean;
begin
  if isundefined(l3.entry) then
    found := false;
    for x : Entry do
      if !found & !replay[x].valid then
        found := true;
        target := x;
      end;
    end;
    assert found "replay queue overflow";
  else
    target := l3.entry;
  end;
  undefine replay[target];
  replay[target].valid := true;
  replay[target].page := l3.page;
  replay[target].ready := false;
  replay[target].granted := false;
end;

procedure stage_three();
var
  s         : SlotId;
  e         : Entry;
  found     : boolean;
  replaying : boolean;
begin
  switch l3.kind
  case K_LOOKUP:
    replaying := !isundefined(l3.entry);
    if l3.hit then
      l4.valid := true;
      l4.watched := l3.watched;
      if replaying then
        undefine replay[l3.entry];
        replay[l3.entry].valid := false;
      end;
    else
      credits := credits + 1;
      if l3.watched then
        drop_watch();
      end;

      found := false;
      for x : SlotId do
        if !found & slot_busy(x) & slot[x].page = l3.page then
          found := true;
          s := x;
        end;
      end;

      if found then
        park(e);
        replay[e].slot := s;
      else
        for x : SlotId do
          if !found & !slot_busy(x) then
            found := true;
            s := x;
          end;
        end;
        if found then
          slot[s].state := S_WALK;
          slot[s].page := l3.page;
          if replaying then
            undefine replay[l3.entry];
            replay[l3.entry].valid := false;
          end;
        else
          park(e);
        end;
      end;
    end;

  case K_PROBE:
    assert slot[l3.slot].state = S_PROBE "probe for a slot not probing";
    slot[l3.slot].way := l3.way;
    slot[l3.slot].state := S_PROBED;

  case K_WRITE:
    assert slot[l3.slot].state = S_WRITE "write for a slot not writing";
    l4.valid := true;
    l4.watched := false;
    for e : Entry do
      if replay[e].valid & !replay[e].ready then
        if isundefined(replay[e].slot) then
          replay[e].ready := true;
        elsif replay[e].slot = l3.slot then
          replay[e].ready := true;
          undefine replay[e].slot;
        end;
      end;
    end;
    undefine slot[l3.slot];
    slot[l3.slot].state := S_FREE;

  else
  end;
end;

-- ============================================================================
-- L1: TLB port access by the owner of this cycle
-- ============================================================================

procedure stage_one();
begin
  switch owner.kind
  case O_FRONT:
    if intake.valid then
      lookup_stage(l2, intake.page);
      l2.watched := intake.watched;
    else
      clear_stage(l2);
    end;

  case O_REPLAY:
    lookup_stage(l2, replay[owner.entry].page);
    l2.entry := owner.entry;

  case O_PROBE:
    undefine l2;
    l2.kind := K_PROBE;
    l2.slot := owner.slot;
    for x : Way do
      if tlb[x].valid & tlb[x].page = slot[owner.slot].page then
        l2.way := x;
      end;
    end;

  case O_WRITE:
    tlb[slot[owner.slot].way].valid := true;
    tlb[slot[owner.slot].way].page := slot[owner.slot].page;
    undefine l2;
    l2.kind := K_WRITE;
    l2.slot := owner.slot;

  case O_SWEEP:
    for x : Way do
      undefine tlb[x];
      tlb[x].valid := false;
    end;
    clear_stage(l2);
    l2.kind := K_CLEAR;

  else
    clear_stage(l2);
  end;
end;

-- ============================================================================
-- Arbitration of the next L1 cycle
-- ============================================================================

function fill_ready(s : SlotId; budget : Credit) : boolean;
begin
  return (slot[s].state = S_PROBED & budget > 0)
       | (slot[s].state = S_FILL & !fill_holds_set());
end;

function replay_ready(e : Entry) : boolean;
begin
  return replay[e].valid & replay[e].ready & !replay[e].granted;
end;

function eligible(source : Source; budget : Credit) : boolean;
begin
  if source = FILL then
    return exists s : SlotId do fill_ready(s, budget) end;
  elsif source = REPLAY then
    return budget > 0 & exists e : Entry do replay_ready(e) end;
  elsif source = SWEEP then
    return sweep_left > 0;
  else
    return replay_used() < REPLAY_DEPTH;
  end;
end;

-- Round robin from turn: each waiting source gets L1 within four cycles
function winner(budget : Credit) : 0..NOBODY;
var
  source : Source;
begin
  for i : 0..3 do
    source := (turn + i) % 4;
    if eligible(source, budget) then
      return source;
    end;
  end;
  return NOBODY;
end;

-- The front end's credit test counts credits returned at this edge, so six
-- credits carry one lookup per cycle
procedure grant(source : 0..NOBODY; s : SlotId; e : Entry);
begin
  undefine next;
  next.kind := O_NONE;
  if source = NOBODY then
    return;
  end;
  turn := (source + 1) % 4;

  if source = FILL then
    next.slot := s;
    if slot[s].state = S_PROBED then
      next.kind := O_WRITE;
      slot[s].state := S_WRITE;
      credits := credits - 1;
    else
      next.kind := O_PROBE;
      slot[s].state := S_PROBE;
    end;
  elsif source = REPLAY then
    next.kind := O_REPLAY;
    next.entry := e;
    replay[e].granted := true;
    credits := credits - 1;
  elsif source = SWEEP then
    next.kind := O_SWEEP;
    sweep_left := sweep_left - 1;
  elsif credits > 0 then
    next.kind := O_FRONT;
    credits := credits - 1;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset request_valid : boolean; response_ready : boolean; watch : boolean;
        choice_slot : SlotId; choice_entry : Entry do
  rule "clock edge"
    !(intake.valid & isundefined(intake.page))
    & !(l2.kind = K_PROBE & isundefined(l2.way))
    & (!watch | (request_valid & response_ready & !watching & next.kind = O_FRONT))
    & (winner(credits) != FILL | fill_ready(choice_slot, credits))
    & (winner(credits) != REPLAY | replay_ready(choice_entry))
  ==>
  var
    source   : 0..NOBODY;
    accepted : boolean;
  begin
    -- Next owner from the state of this cycle
    source := winner(credits);

    -- Hit latency monitor, for a hit accepted with the response port ready
    if watching then
      if response_ready then
        assert age < HIT_LATENCY "hit latency over bound";
        age := age + 1;
      else
        drop_watch();
      end;
    end;

    -- Response port
    if queue_count > 0 & response_ready then
      if queue[0] then
        drop_watch();
      end;
      for i : QueueIdx do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      credits := credits + 1;
    end;

    -- L4 into response queue
    if l4.valid then
      assert queue_count < CREDITS "response queue overflow";
      queue[queue_count] := l4.watched;
      queue_count := queue_count + 1;
    end;
    undefine l4;
    l4.valid := false;

    stage_three();

    -- L2 to L3
    l3 := l2;

    stage_one();

    -- Front-end transfer into the intake register
    accepted := next.kind = O_FRONT & request_valid;
    if next.kind = O_FRONT & !request_valid then
      credits := credits + 1;
    end;
    undefine intake;
    intake.valid := accepted;
    intake.watched := false;
    if accepted then
      if watch then
        watching := true;
        age := 0;
        intake.watched := true;
      end;
    end;

    owner := next;
    grant(source, choice_slot, choice_entry);
  end;
end;

-- Request page and fill victim are chosen between edges
ruleset p : Page do
  rule "request page"
    intake.valid & isundefined(intake.page)
  ==>
  begin
    intake.page := p;
  end;
end;

ruleset w : Way do
  rule "probe picks a victim"
    l2.kind = K_PROBE & isundefined(l2.way)
  ==>
  begin
    l2.way := w;
  end;
end;

-- ============================================================================
-- Walker and invalidation engine
-- ============================================================================

ruleset s : SlotId do
  rule "walk completes"
    slot[s].state = S_WALK
  ==>
  begin
    slot[s].state := S_FILL;
  end;
end;

rule "sweep starts"
  sweep_left = 0
==>
begin
  sweep_left := SWEEP_LENGTH;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine owner;
  owner.kind := O_NONE;
  undefine next;
  next.kind := O_NONE;
  turn := FILL;
  undefine intake;
  intake.valid := false;
  intake.watched := false;
  clear_stage(l2);
  clear_stage(l3);
  undefine l4;
  l4.valid := false;
  undefine queue;
  queue_count := 0;
  credits := CREDITS;
  for w : Way do
    undefine tlb[w];
    tlb[w].valid := false;
  end;
  for s : SlotId do
    undefine slot[s];
    slot[s].state := S_FREE;
  end;
  for e : Entry do
    undefine replay[e];
    replay[e].valid := false;
  end;
  sweep_left := 0;
  watching := false;
  undefine age;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "credits balance"
  credits + credits_held() = CREDITS;

invariant "replay room"
  replay_used() <= REPLAY_DEPTH;

invariant "accepted request owns L1 next cycle"
  !intake.valid | owner.kind = O_FRONT;

invariant "one walk per page"
  forall a : SlotId do forall b : SlotId do
    a = b | !slot_busy(a) | !slot_busy(b) | slot[a].page != slot[b].page
  end end;

invariant "no walk of a page the TLB holds"
  forall s : SlotId do
    !slot_busy(s) | slot[s].state = S_WRITE | !page_in_tlb(slot[s].page)
  end;

invariant "no page in two ways"
  forall a : Way do forall b : Way do
    a = b | !tlb[a].valid | !tlb[b].valid | tlb[a].page != tlb[b].page
  end end;
