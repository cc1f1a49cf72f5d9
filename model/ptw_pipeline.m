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
  HIT_LATENCY  : 5;

  -- Edges with a credit by which a due source is granted. The owed source
  -- wins within four of them. A replay can pass two before the fill is owed,
  -- four while the fill is owed and four while the replay is. The fill
  -- reaches only nine, because with two replay entries the replay can't be
  -- due again at the first edge after the fill is owed.
  OWED_BOUND   : 4;
  FILL_BOUND   : 9;
  REPLAY_BOUND : 10;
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
  Age      : 0..HIT_LATENCY+1;
  FillWait   : 0..FILL_BOUND;
  ReplayWait : 0..REPLAY_BOUND;
  OwedWait   : 0..OWED_BOUND;

  -- round-robin order: fill, replay, sweep, front end
  Source : 0..3;

  OwedSource : enum { OWED_NONE, OWED_FILL, OWED_REPLAY };

  -- owner of one L1 cycle
  OwnerKind : enum { O_NONE, O_FRONT, O_PROBE, O_WRITE, O_FAULT, O_REPLAY,
                     O_SWEEP_READ, O_SWEEP_WRITE };

  Owner : record
    kind  : OwnerKind;
    slot  : SlotId;
    entry : Entry;
  end;

  -- entry is undefined for a front-end lookup
  StageKind : enum { K_NONE, K_LOOKUP, K_PROBE, K_WRITE, K_FAULT, K_SWEEP };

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

  SlotState : enum { S_FREE, S_WALK, S_FILL, S_PROBE, S_PROBED, S_WRITE,
                     S_FAULTED, S_FAULT };

  -- The TLB has a single set, so every fill shares the sweep's set
  SweepState : enum { SW_IDLE, SW_READ_WAIT, SW_READ_FLIGHT, SW_WRITE_WAIT,
                      SW_WRITE_FLIGHT };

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
  sweep_state : SweepState;
  sweep_page  : Page;
  sweep_mask  : array [Way] of boolean;
  owed        : OwedSource;
  watching    : boolean;
  age         : Age;
  fill_wait   : FillWait;
  replay_wait : ReplayWait;
  owed_wait   : OwedWait;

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
  return kind = K_LOOKUP | kind = K_WRITE | kind = K_FAULT;
end;

function response_pass(kind : OwnerKind) : boolean;
begin
  return kind = O_WRITE | kind = O_FAULT | kind = O_REPLAY;
end;

function credits_held() : 0..CREDITS+8;
var
  count : 0..CREDITS+8;
begin
  count := queue_count;
  if next.kind = O_FRONT | response_pass(next.kind) then
    count := count + 1;
  end;
  if intake.valid | response_pass(owner.kind) then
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

-- The fill engine takes one completed walk at a time
function fill_engine_busy() : boolean;
begin
  return exists s : SlotId do
    slot[s].state = S_PROBE | slot[s].state = S_PROBED | slot[s].state = S_FAULTED
  end;
end;

function sweep_holds_fill_set() : boolean;
begin
  return sweep_state = SW_READ_FLIGHT | sweep_state = SW_WRITE_WAIT;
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

procedure end_sweep();
begin
  sweep_state := SW_IDLE;
  undefine sweep_page;
  undefine sweep_mask;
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

-- Write or fault pass leaving L3
procedure finish_walk();
begin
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
    finish_walk();

  case K_FAULT:
    assert slot[l3.slot].state = S_FAULT "fault pass for a slot not faulting";
    finish_walk();

  case K_SWEEP:
    assert sweep_state = SW_READ_FLIGHT "sweep read out of turn";
    if exists w : Way do sweep_mask[w] end then
      sweep_state := SW_WRITE_WAIT;
    else
      end_sweep();
    end;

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

  case O_FAULT:
    undefine l2;
    l2.kind := K_FAULT;
    l2.slot := owner.slot;

  -- The mask is kept from the read on, although the RTL registers it at L3,
  -- because nothing reads it before the sweep leaves SW_READ_FLIGHT
  case O_SWEEP_READ:
    for x : Way do
      sweep_mask[x] := tlb[x].valid & tlb[x].page = sweep_page;
    end;
    clear_stage(l2);
    l2.kind := K_SWEEP;

  case O_SWEEP_WRITE:
    for x : Way do
      if sweep_mask[x] then
        undefine tlb[x];
        tlb[x].valid := false;
      end;
    end;
    end_sweep();
    clear_stage(l2);

  else
    clear_stage(l2);
  end;
end;

-- ============================================================================
-- Arbitration of the next L1 cycle
-- ============================================================================

-- A fill write waits while the sweep has read the set and not written it,
-- since the sweep's write clears the ways found by that read
function fill_ready(s : SlotId) : boolean;
begin
  return (slot[s].state = S_FILL & !fill_engine_busy())
       | (slot[s].state = S_PROBED & !sweep_holds_fill_set())
       | slot[s].state = S_FAULTED;
end;

function replay_ready(e : Entry) : boolean;
begin
  return replay[e].valid & replay[e].ready & !replay[e].granted;
end;

function fill_due() : boolean;
begin
  return exists s : SlotId do
    fill_ready(s) & slot[s].state != S_FILL
  end;
end;

function replay_waiting() : boolean;
begin
  return exists e : Entry do replay_ready(e) end;
end;

-- No replay is granted in two cycles in a row
function replay_due() : boolean;
begin
  return next.kind != O_REPLAY & replay_waiting();
end;

-- While a credit is owed, only the owed source takes one
function may_take(source : 0..NOBODY) : boolean;
begin
  if source = FILL then
    return owed != OWED_REPLAY;
  elsif source = REPLAY then
    return owed != OWED_FILL;
  else
    return owed = OWED_NONE;
  end;
end;

function eligible(source : Source) : boolean;
begin
  if source = FILL then
    return exists s : SlotId do fill_ready(s) end;
  elsif source = REPLAY then
    return replay_due();
  elsif source = SWEEP then
    return sweep_state = SW_READ_WAIT | sweep_state = SW_WRITE_WAIT;
  else
    return replay_used() < REPLAY_DEPTH;
  end;
end;

-- Round robin from turn, on the state of this cycle alone
function winner() : 0..NOBODY;
var
  source : Source;
begin
  for i : 0..3 do
    source := (turn + i) % 4;
    if eligible(source) then
      return source;
    end;
  end;
  return NOBODY;
end;

-- A pass with a response needs a credit held or returned at this edge that
-- it may take. A winner that fails this test leaves L1 idle and still moves
-- the turn on.
procedure grant(source : 0..NOBODY; s : SlotId; e : Entry; credit : boolean);
begin
  undefine next;
  next.kind := O_NONE;
  if source = NOBODY then
    return;
  end;
  turn := (source + 1) % 4;

  if source = FILL then
    if slot[s].state = S_FILL then
      next.kind := O_PROBE;
      next.slot := s;
      slot[s].state := S_PROBE;
    elsif credit then
      next.slot := s;
      credits := credits - 1;
      if slot[s].state = S_PROBED then
        next.kind := O_WRITE;
        slot[s].state := S_WRITE;
      else
        next.kind := O_FAULT;
        slot[s].state := S_FAULT;
      end;
    end;
  elsif source = REPLAY then
    if credit then
      next.kind := O_REPLAY;
      next.entry := e;
      replay[e].granted := true;
      credits := credits - 1;
    end;
  elsif source = SWEEP then
    if sweep_state = SW_READ_WAIT then
      next.kind := O_SWEEP_READ;
      sweep_state := SW_READ_FLIGHT;
    else
      next.kind := O_SWEEP_WRITE;
      sweep_state := SW_WRITE_FLIGHT;
    end;
  elsif credit then
    next.kind := O_FRONT;
    credits := credits - 1;
  end;
end;

-- Edges with a credit held or returned that pass over a due source
procedure count_fill(due : boolean; granted : boolean; credit : boolean);
begin
  if !due | granted then
    fill_wait := 0;
  elsif credit then
    fill_wait := fill_wait + 1;
  end;
end;

procedure count_replay(due : boolean; granted : boolean; credit : boolean);
begin
  if !due | granted then
    replay_wait := 0;
  elsif credit then
    replay_wait := replay_wait + 1;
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
    & (winner() != FILL | fill_ready(choice_slot))
    & (winner() != REPLAY | replay_ready(choice_entry))
  ==>
  var
    source         : 0..NOBODY;
    accepted       : boolean;
    credit         : boolean;
    allowed        : boolean;
    response       : boolean;
    denied         : boolean;
    replay_waited  : boolean;
    fill_was_due   : boolean;
    replay_was_due : boolean;
    fill_granted   : boolean;
    owed_before    : OwedSource;
  begin
    -- Next owner from the state of this cycle
    source := winner();
    response       := source = REPLAY
                    | (source = FILL & slot[choice_slot].state != S_FILL);
    allowed        := may_take(source);
    replay_waited  := replay_waiting();
    owed_before    := owed;
    fill_was_due   := fill_due();
    replay_was_due := replay_due();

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

    -- Credits returned at this edge are in the count by now
    credit := credits > 0;
    owner := next;
    grant(source, choice_slot, choice_entry, credit & allowed);
    denied := response & !(credit & allowed);
    fill_granted := next.kind = O_WRITE | next.kind = O_FAULT;

    -- Owed to the first fill or replay denied, until its pass or its wait ends
    switch owed
    case OWED_FILL:
      if !fill_was_due | fill_granted then
        owed := OWED_NONE;
      end;
    case OWED_REPLAY:
      if !replay_waited | next.kind = O_REPLAY then
        owed := OWED_NONE;
      end;
    else
      if denied then
        owed := (source = FILL) ? OWED_FILL : OWED_REPLAY;
      end;
    end;

    -- Credit monitors
    assert owed_before = OWED_NONE | next.kind != O_FRONT
      "front end granted while a credit is owed";
    assert !response_ready | owed_before != OWED_NONE | !denied
      "winner denied with the response port ready";
    count_fill(fill_was_due, fill_granted, credit);
    count_replay(replay_was_due, next.kind = O_REPLAY, credit);
    if owed_before = OWED_NONE | owed = OWED_NONE then
      owed_wait := 0;
    elsif credit then
      owed_wait := owed_wait + 1;
    end;
  end;
end;

-- Request page, fill victim and sweep scope are chosen between edges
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

  rule "walk faults"
    slot[s].state = S_WALK
  ==>
  begin
    slot[s].state := S_FAULTED;
  end;
end;

ruleset p : Page do
  rule "sweep starts"
    sweep_state = SW_IDLE
  ==>
  begin
    sweep_state := SW_READ_WAIT;
    sweep_page := p;
  end;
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
  undefine sweep_page;
  undefine sweep_mask;
  sweep_state := SW_IDLE;
  owed := OWED_NONE;
  watching := false;
  undefine age;
  fill_wait := 0;
  replay_wait := 0;
  owed_wait := 0;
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

invariant "sweep clears only entries in scope"
  forall w : Way do
    isundefined(sweep_mask[w]) | !sweep_mask[w] | !tlb[w].valid
    | tlb[w].page = sweep_page
  end;

invariant "owed keeps the front end out"
  owed = OWED_NONE | next.kind != O_FRONT;

invariant "owed source granted by the fourth credit"
  owed_wait < OWED_BOUND;

invariant "fill write or fault pass granted in bound"
  fill_wait < FILL_BOUND;

invariant "replay granted in bound"
  replay_wait < REPLAY_BOUND;
