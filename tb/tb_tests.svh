// ----------------------------------------------------------------------------
// tb_tests.svh : start-up, checks and test sequences of the bench
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Start of every test
// ----------------------------------------------------------------------------
task automatic configure_contexts();
  foreach (env.tables.contexts[index])
    for (int step = 1; step <= 4; step++)
      register_write(REG_CONTEXT_BASE + 16'(16 * env.tables.contexts[index].index + 4 * (step % 4)),
                     env.tables.context_word(env.tables.contexts[index], step % 4));
endtask

task automatic check_contexts();
  foreach (env.tables.contexts[index])
    for (int word = 0; word < 4; word++)
      expect_register(REG_CONTEXT_BASE + 16'(16 * env.tables.contexts[index].index + 4 * word),
                      env.tables.context_word(env.tables.contexts[index], word), tb_reference::context_mask(word));
endtask

task automatic warm_pages();
  stimulus.send_all_pages();
  wait_idle(200_000);
endtask

task automatic power_on();
  stimulus.build_address_spaces();
  env.set_backpressure(0, 0, 0, 0, 0);
  rst_n      = 1'b0;
  ring_rst_n = 1'b0;
  #(RESET_MINIMUM_NS + real'(env.random.below(40)));
  fork
    begin
      #(real'(env.random.below(20)));
      rst_n = 1'b1;
    end
    begin
      #(real'(env.random.below(20)));
      ring_rst_n = 1'b1;
    end
  join
  env.scoreboard.core_reset(1'b0, 12'h0);
  wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
  expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
  configure_contexts();
endtask

// Counters since the last core reset, with the block idle
task automatic check_counters();
  bit [31:0] lookups;
  bit [31:0] hits;
  bit [31:0] misses;
  bit [31:0] walks;
  bit [31:0] faults;
  register_read(REG_LOOKUPS, lookups);
  register_read(REG_HITS, hits);
  register_read(REG_MISSES, misses);
  register_read(REG_WALKS, walks);
  register_read(REG_FAULTS, faults);
  if (lookups != 32'(env.scoreboard.accepted) || faults != 32'(env.scoreboard.fault_events) ||
      hits + misses < lookups || walks > misses || walks < faults)
    fail($sformatf("counters lookups %0d hits %0d misses %0d walks %0d faults %0d after %0d requests and %0d fault records",
                   lookups, hits, misses, walks, faults, env.scoreboard.accepted, env.scoreboard.fault_events));
endtask

// Every status code and fault position must have been reached
function automatic void require_statuses(int first, int last);
  for (int status = first; status <= last; status++)
    if (env.scoreboard.status_count[status] == 0)
      fail($sformatf("scenario not reached: no response with status %0d", status));
endfunction

// ----------------------------------------------------------------------------
// Register map: every register keeps its own value
// ----------------------------------------------------------------------------
function automatic bit [31:0] register_mask(bit [15:0] address);
  if (address == REG_CONTROL)
    return 32'h1;
  if (address >= REG_CONTEXT_BASE)
    return tb_reference::context_mask(int'(address[3:2]));
  return 32'hFFFF_FFFF;
endfunction

task automatic expect_no_register(bit [1:0] operation, bit [15:0] address);
  bit [31:0] data;
  bit [1:0]  status;
  register_access(operation, address, 32'(env.random.next()), data, status);
  if (status != RING_NO_REGISTER)
    fail($sformatf("access %0d to %04h outside the map gave status %0d", operation, address, status));
endtask

// With the block idle: distinct values everywhere, read back in both orders,
// then their complements, and the contexts and counters of the test restored
task automatic check_register_map();
  bit [15:0] addresses[$];
  bit [31:0] values[$];
  bit [31:0] expected[$];

  addresses.push_back(REG_ID);
  addresses.push_back(REG_CONTROL);
  addresses.push_back(REG_STATUS);
  for (int counter = 0; counter < 6; counter++)
    addresses.push_back(REG_LOOKUPS + 16'(4 * counter));
  for (int word = 0; word < 64; word++)
    addresses.push_back(REG_CONTEXT_BASE + 16'(4 * word));
  foreach (addresses[index])
    values.push_back(32'(env.random.next()));

  for (int round = 0; round < 2; round++) begin
    expected.delete();
    foreach (addresses[index]) begin
      register_write(addresses[index], round == 0 ? values[index] : ~values[index]);
      if (addresses[index] == REG_ID)
        expected.push_back(ID_VALUE);
      else if (addresses[index] == REG_STATUS)
        expected.push_back(32'h0);
      else
        expected.push_back((round == 0 ? values[index] : ~values[index]) & register_mask(addresses[index]));
    end
    expect_no_register(RING_WRITE, 16'h000C);
    expect_no_register(RING_WRITE, 16'h0028);
    expect_no_register(RING_WRITE, 16'h00FC);
    expect_no_register(RING_WRITE, 16'h0200);
    expect_no_register(RING_WRITE, REG_CONTEXT_BASE + 16'h0006);
    foreach (addresses[index])
      expect_register(addresses[index], expected[index], 32'hFFFF_FFFF);
    if (round == 0)
      for (int index = addresses.size() - 1; index >= 0; index--)
        expect_register(addresses[index], expected[index], 32'hFFFF_FFFF);
  end

  for (int word = 0; word < 64; word++)
    register_write(REG_CONTEXT_BASE + 16'(4 * word), 32'h0);
  configure_contexts();
  register_write(REG_CONTROL, 32'h0);
  for (int counter = 0; counter < 6; counter++)
    register_write(REG_LOOKUPS + 16'(4 * counter), 32'h0);
  check_contexts();
endtask

// ----------------------------------------------------------------------------
// Reads per walk, from the read counts the specification derives
// ----------------------------------------------------------------------------
task automatic expect_walk_reads(tb_page page, int expected, string what);
  int reads_start;
  wait_idle(50_000);
  reads_start = env.reads_total;
  stimulus.send_page(page, 1'b0);
  wait_idle(50_000);
  if (env.reads_total - reads_start != expected)
    fail($sformatf("walk of page %012h of did %04h pasid %05h, %s: %0d reads, expected %0d",
                   page.gva, page.setup.did, page.setup.pasid, what, env.reads_total - reads_start, expected));
endtask

function automatic bit [47:0] region_neighbour(bit [47:0] base, int step);
  bit [47:0] gva;
  gva        = base;
  gva[20:12] = base[20:12] + 9'(37 * step);
  return gva;
endfunction

// Walks one at a time from empty walk caches; the read latency keeps every
// walk-cache fill apart from the next
task automatic check_walk_reads();
  tb_context_setup nested;
  tb_context_setup single;
  bit [47:0]       base;
  bit [63:0]       leaf;
  tb_page          page;

  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(8, 16);

  // Both stages: the four rows of the read-count table
  nested = stimulus.contexts[0];
  base   = stimulus.region_gva(nested);
  expect_walk_reads(stimulus.add_page(nested, base, "walk reads"), 24, "no walk-cache hit");
  expect_walk_reads(stimulus.add_page(nested, region_neighbour(base, 1), "walk reads"), 5,
                    "guest walk cache hit, final host translation missing");
  leaf = env.image.read_word(env.tables.guest_entry_address(nested, base, 1));
  expect_walk_reads(stimulus.alias_page(nested, region_neighbour(base, 2), leaf[39:12]), 1,
                    "guest walk cache hit, final host translation cached");
  expect_walk_reads(stimulus.twin_region_page(nested, base, base[29:21] + 9'd1), 4,
                    "every host translation cached");

  // One stage only, and none
  single = stimulus.contexts[4];
  page   = stimulus.add_page(single, stimulus.region_gva(single), "walk reads");
  expect_walk_reads(page, 4, "guest stage only");
  expect_walk_reads(stimulus.add_page(single, region_neighbour(page.gva, 1), "walk reads"), 1,
                    "guest stage only, guest walk cache hit");
  expect_walk_reads(stimulus.add_page(stimulus.contexts[3], stimulus.region_gva(stimulus.contexts[3]), "walk reads"), 4,
                    "host stage only");
  expect_walk_reads(stimulus.add_page(stimulus.contexts[5], stimulus.region_gva(stimulus.contexts[5]), "walk reads"), 0,
                    "no stage");

  // Walk caches after invalidations: entries outside the scope stay
  stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[2], base);
  expect_walk_reads(stimulus.add_page(nested, region_neighbour(base, 3), "walk reads"), 5,
                    "after an invalidation of another domain");
  stimulus.send_invalidation(SCOPE_PASID, stimulus.contexts[1], base);
  expect_walk_reads(stimulus.alias_page(nested, region_neighbour(base, 4), leaf[39:12]), 5,
                    "after an invalidation of another PASID of the domain");
  stimulus.send_invalidation(SCOPE_ADDRESS, nested, base);
  expect_walk_reads(stimulus.add_page(nested, region_neighbour(base, 5), "walk reads"), 24,
                    "after an address invalidation of the PASID");
  stimulus.send_invalidation(SCOPE_DOMAIN, single, page.gva);
  expect_walk_reads(stimulus.add_page(single, region_neighbour(page.gva, 2), "walk reads"), 4,
                    "guest stage only, after an invalidation of the domain");
endtask

// Two walks one cycle apart fill the host walk cache within a few cycles of
// each other; the fill that arrives first is the one the cache keeps
task automatic check_fill_order();
  tb_context_setup nested;
  tb_context_setup sharing;
  bit [47:0]       base;
  bit [47:0]       other;
  bit [63:0]       leaf;
  tb_page          first;
  tb_page          second;

  nested  = stimulus.contexts[0];
  sharing = stimulus.contexts[1];
  base    = stimulus.region_gva(nested);
  other   = stimulus.region_gva(sharing);
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(8, 16);
  expect_walk_reads(stimulus.add_page(nested, base, "fill order"), 20,
                    "host translation of the guest root cached");
  expect_walk_reads(stimulus.add_page(sharing, other, "fill order"), 24, "no walk-cache hit");

  first  = stimulus.add_page(nested, region_neighbour(base, 1), "fill order");
  second = stimulus.add_page(nested, region_neighbour(base, 2), "fill order");
  env.beats_in_order = 1'b1;
  env.set_latency(6, 6);
  stimulus.send_page(first, 1'b0);
  stimulus.send_page(second, 1'b0);
  wait_idle(50_000);
  env.beats_in_order = 1'b0;
  env.set_latency(8, 16);

  leaf = env.image.read_word(env.tables.guest_entry_address(nested, first.gva, 1));
  expect_walk_reads(stimulus.alias_page(sharing, region_neighbour(other, 1), leaf[39:12]), 1,
                    "guest walk cache hit, final host translation filled first of two");
endtask

// ----------------------------------------------------------------------------
// Counters against bursts whose outcome the specification fixes
// ----------------------------------------------------------------------------
task automatic read_counters(output bit [31:0] values[6]);
  for (int counter = 0; counter < 6; counter++)
    register_read(REG_LOOKUPS + 16'(4 * counter), values[counter]);
endtask

task automatic expect_counter_steps(bit [31:0] start[6], int lookups, int hits, int misses, int walks,
                                    string what);
  bit [31:0] after[6];
  read_counters(after);
  if (after[0] - start[0] != 32'(lookups) || after[1] - start[1] != 32'(hits) ||
      after[2] - start[2] != 32'(misses) || after[3] - start[3] != 32'(walks))
    fail($sformatf("%s: lookups %0d hits %0d misses %0d walks %0d, expected %0d %0d %0d %0d", what,
                   after[0] - start[0], after[1] - start[1], after[2] - start[2], after[3] - start[3],
                   lookups, hits, misses, walks));
endtask

task automatic check_miss_counts();
  bit [31:0] start[6];
  tb_page    page;
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(20, 40);
  wait_idle(50_000);

  // Distinct misses back to back each take a free slot at once
  read_counters(start);
  for (int index = 0; index < 12; index++)
    stimulus.send_page(stimulus.cold_page(stimulus.contexts[index % 5], 1'b0), 1'b0);
  wait_idle(100_000);
  expect_counter_steps(start, 12, 0, 12, 12, "twelve distinct misses");

  // Misses to one page attach to its walk and are replayed once, after the fill
  read_counters(start);
  page = stimulus.cold_page(stimulus.contexts[0], 1'b1);
  repeat (12)
    stimulus.send_page(page, 1'b0);
  wait_idle(100_000);
  expect_counter_steps(start, 12, 11, 12, 1, "twelve misses to one page");
endtask

// ----------------------------------------------------------------------------
// Invalidation sweep passes, seen as the cycles the front end gives up
// ----------------------------------------------------------------------------
// Under a stream of hits the sweep takes one front-end cycle per pass: one
// for every set and a second for every set holding an entry in the scope.
task automatic check_sweep_passes(tb_context_setup target);
  tb_page   stream[$];
  bit       scope_sets[int];
  request_t request;
  longint   accepted;
  int       completions;
  int       expected;

  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(4, 12);
  wait_idle(50_000);
  stimulus.send_invalidation(SCOPE_DOMAIN, target, 48'h0);
  wait_idle(50_000);
  foreach (stimulus.normal_pages[index])
    if (stimulus.normal_pages[index].setup.did == target.did)
      stimulus.send_page(stimulus.normal_pages[index], 1'b0);
  wait_idle(50_000);

  foreach (stimulus.normal_pages[index]) begin
    request = stimulus.request_for(stimulus.normal_pages[index].setup, stimulus.normal_pages[index].gva);
    if (request.did == target.did) begin
      scope_sets[int'(request.gva[19:12])] = 1'b1;
      if (env.scoreboard.crowded_set(request))
        fail($sformatf("scenario not reached: set %02h of page %012h holds more pages than ways",
                       request.gva[19:12], request.gva));
    end
    else if (env.scoreboard.certain_hit(request))
      stream.push_back(stimulus.normal_pages[index]);
  end
  expected = TLB_SETS + scope_sets.num();
  if (stream.size() == 0) begin
    fail("scenario not reached: no certain hit outside the domain");
    return;
  end

  for (int index = 0; index < 3000; index++)
    stimulus.send_page(stream[env.random.below(stream.size())], 1'b1);
  accepted = env.requests_accepted;
  while (env.requests_accepted < accepted + 200)
    @(posedge clk);
  completions = env.scoreboard.completions;
  stimulus.send_invalidation(SCOPE_DOMAIN, target, 48'h0);
  while (env.scoreboard.completions == completions)
    @(posedge clk);
  if (env.request_queue.size() == 0)
    fail("scenario not reached: the stream of hits ended before the completion");
  if (command_ready_low != expected)
    fail($sformatf("domain %04h swept with %0d front-end cycles given up, expected %0d for %0d sets in scope",
                   target.did, command_ready_low, expected, scope_sets.num()));
  wait_idle(50_000);
endtask

// ----------------------------------------------------------------------------
// Round robin of fault and completion records
// ----------------------------------------------------------------------------
// Faults fill the held event queue and more wait behind it, then a command
// completes; the completion may follow at most one of the waiting faults.
task automatic check_event_fairness();
  tb_page faults[$];
  bit     used[int];
  int     pick;
  int     first;
  int     responses;
  int     waited;
  int     position;

  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(2, 20);
  wait_idle(100_000);
  while (faults.size() < 2 * EVENT_QUEUE_DEPTH) begin
    pick = int'(env.random.below(stimulus.fault_pages.size()));
    if (!used.exists(pick)) begin
      used[pick] = 1'b1;
      faults.push_back(stimulus.fault_pages[pick]);
    end
  end

  env.event_hold = 1'b1;
  responses      = env.scoreboard.responses;
  foreach (faults[index])
    stimulus.send_page(faults[index], 1'b0);
  waited = 0;
  while (env.scoreboard.responses < responses + faults.size() && waited < 20_000) begin
    @(posedge clk);
    waited++;
  end
  cycles(100);
  first = env.scoreboard.event_kinds.size();
  stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[2], 48'h0);
  cycles(6000);
  env.event_hold = 1'b0;
  wait_idle(50_000);

  position = -1;
  for (int index = first; index < env.scoreboard.event_kinds.size() && position < 0; index++)
    if (env.scoreboard.event_kinds[index] == EVENT_INVALIDATION)
      position = index - first;
  if (position < 0 || position > EVENT_QUEUE_DEPTH + 1)
    fail($sformatf("completion record delivered as record %0d behind %0d waiting faults, expected at most %0d",
                   position, faults.size(), EVENT_QUEUE_DEPTH + 1));
endtask

// ----------------------------------------------------------------------------
// Shortest ring resets against the bridge toggles
// ----------------------------------------------------------------------------
// The core half must stay in reset until the ring half's cleared request
// toggle has crossed, so the held write to LOOKUPS is never performed again
// over the lookups counted after it.
task automatic check_short_ring_resets(int trials);
  int lookups;
  for (int trial = 0; trial < trials; trial++) begin
    repeat (1 + env.random.below(2))
      register_write(REG_LOOKUPS, 32'h0);
    lookups = 1 + int'(env.random.below(4));
    repeat (lookups)
      stimulus.send_page(stimulus.pick(stimulus.normal_pages), 1'b1);
    wait_idle(20_000);
    ring_cycles(env.random.below(3));
    #(real'(env.random.below(10000)) / 1000.0);
    ring_reset_pulse(RESET_SHORT_NS + real'(env.random.below(4000)) / 1000.0);
    ring_cycles(40);
    expect_register(REG_LOOKUPS, 32'(lookups), 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h1, 32'h1);
  end
endtask

// ----------------------------------------------------------------------------
// Bridge holds at the fastest core clock
// ----------------------------------------------------------------------------
// At the fastest clk the core half's hold is shortest in time, and a pulse that
// falls just after a ring edge clears the ring half's request toggle as late as
// it can. Every pulse falls with the toggle high, left so by a write to
// LOOKUPS; that write must not be taken for a new request and performed again
// after the reset. Ring resets come first, so that the translations they count
// still find their contexts.
task automatic check_fast_clock_resets(int trials);
  int        accesses;
  int        lookups;
  bit        core_side;
  real       length_ns;
  bit [31:0] value;
  real       normal_period_ns;

  wait_idle(50_000);
  normal_period_ns = core_period_ns;
  @(posedge clk);
  core_period_ns = CORE_PERIOD_FASTEST_NS;
  ring_reset_pulse(RESET_SPECIFIED_NS);
  ring_cycles(40);

  // Each access served since the last reset flips the request toggle
  accesses = 0;
  for (int trial = 0; trial < trials; trial++) begin
    core_side = trial >= trials / 2;
    length_ns = (trial % 2 == 0) ? RESET_SHORT_NS + real'(env.random.below(4000)) / 1000.0 : RESET_SPECIFIED_NS;
    value     = 32'(env.random.next()) | 32'h100;
    if (accesses % 2 == 1) begin
      register_write(REG_CONTROL, 32'h1);
      accesses++;
    end
    register_write(REG_LOOKUPS, value);
    accesses++;
    lookups = 0;
    if (!core_side) begin
      lookups = 1 + int'(env.random.below(3));
      repeat (lookups)
        stimulus.send_page(stimulus.pick(stimulus.normal_pages), 1'b1);
      wait_idle(20_000);
    end

    @(posedge ring_clk);
    #(0.1 + real'(env.random.below(2400)) / 1000.0);
    if (core_side)
      core_reset_pulse(length_ns);
    else
      ring_reset_pulse(length_ns);
    ring_cycles(40);
    if (core_side)
      wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
    expect_register(REG_LOOKUPS, core_side ? 32'h0 : value + 32'(lookups), 32'hFFFF_FFFF);
    accesses = 1;
  end

  @(posedge clk);
  core_period_ns = normal_period_ns;
  configure_contexts();
  register_write(REG_CONTROL, 32'h1);
endtask

// ----------------------------------------------------------------------------
// Translation: hits, misses, merges and every fault kind
// ----------------------------------------------------------------------------
task automatic test_translate();
  tb_page page;
  watchdog_ns = 400_000.0;
  power_on();
  check_contexts();
  check_register_map();
  check_walk_reads();
  check_fill_order();
  check_miss_counts();
  env.set_backpressure(10, 10, 10, 10, 10);
  env.set_latency(2, 30);

  // Every fault alone, then all together
  foreach (stimulus.fault_pages[index]) begin
    stimulus.send_page(stimulus.fault_pages[index], 1'b0);
    wait_idle(20_000);
  end
  foreach (stimulus.fault_pages[index])
    stimulus.send_page(stimulus.fault_pages[index], 1'b1);
  wait_idle(50_000);

  // Fills, then hits with every access type
  warm_pages();
  stimulus.send_hits(600, 16'h0, 1'b0);
  wait_idle(50_000);

  // Merges of back-to-back misses, faulting ones included
  env.set_backpressure(0, 10, 10, 10, 10);
  for (int burst = 0; burst < 24; burst++) begin
    page = (burst % 4 == 3) ? stimulus.pick(stimulus.fault_pages) : stimulus.cold_page(stimulus.contexts[env.random.below(5)], 1'b0);
    repeat (2 + env.random.below(7))
      stimulus.send_page(page, 1'b1);
  end
  wait_idle(100_000);

  // Mixed traffic
  env.set_backpressure(15, 15, 15, 15, 15);
  stimulus.send_mixed(2500, 10, 4, 6);
  wait_idle(300_000);

  expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
  check_counters();
  require_statuses(0, 7);
endtask

// ----------------------------------------------------------------------------
// Invalidation by every scope, ordering against responses, walk caches
// ----------------------------------------------------------------------------
task automatic test_invalidate();
  tb_page          page;
  tb_page          targets[$];
  tb_context_setup setup;
  bit [47:0]       gva;
  bit [27:0]       gpa;
  bit [63:0]       entry;
  request_t        request;
  bit [31:0]       count;
  watchdog_ns = 600_000.0;
  power_on();
  stimulus.add_shared_sets(24, 3);
  env.set_backpressure(10, 10, 10, 10, 10);
  env.set_latency(2, 20);
  warm_pages();
  check_sweep_passes(stimulus.contexts[0]);
  env.set_backpressure(10, 10, 10, 10, 10);
  env.set_latency(2, 20);

  // Each scope during hit traffic, then during mixed traffic
  for (int scope = 0; scope < 4; scope++) begin
    page = stimulus.pick(stimulus.normal_pages);
    stimulus.send_hits(300, 16'h0, 1'b0);
    cycles(40 + env.random.below(100));
    stimulus.send_invalidation(2'(scope), page.setup, page.gva);
    wait_idle(50_000);
    warm_pages();
  end
  for (int scope = 0; scope < 4; scope++) begin
    page = stimulus.pick(stimulus.normal_pages);
    stimulus.send_mixed(300, 5, 2, 5);
    cycles(40 + env.random.below(200));
    stimulus.send_invalidation(2'(scope), page.setup, page.gva);
    wait_idle(100_000);
  end
  warm_pages();

  // Hits queued behind a held response port when the command is accepted,
  // and hits that read their set just before the sweep reaches it
  env.set_backpressure(0, 0, 0, 0, 0);
  targets.delete();
  foreach (stimulus.normal_pages[index])
    if (stimulus.normal_pages[index].setup.did == 16'h0011)
      targets.push_back(stimulus.normal_pages[index]);
  foreach (targets[index])
    stimulus.retarget_leaf(targets[index]);
  env.response_hold = 1'b1;
  for (int index = 0; index < 8; index++)
    stimulus.send_page(targets[index], 1'b1);
  cycles(30);
  stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[0], 48'h0);
  cycles(600);
  env.response_hold = 1'b0;
  wait_idle(50_000);
  warm_pages();

  foreach (targets[index])
    stimulus.retarget_leaf(targets[index]);
  env.response_stall_pct = 50;
  count = 32'(env.invalidations_accepted);
  stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[0], 48'h0);
  while (32'(env.invalidations_accepted) == count)
    @(posedge clk);
  for (int index = 0; index < 400; index++)
    stimulus.send_page(targets[env.random.below(targets.size())], 1'b1);
  cycles(200 + env.random.below(80));
  env.response_hold = 1'b1;
  cycles(300);
  env.response_hold      = 1'b0;
  env.response_stall_pct = 0;
  wait_idle(50_000);

  // Pages in flux: address scope on a changed leaf, then the page is strict
  warm_pages();
  for (int trial = 0; trial < 6; trial++) begin
    page = stimulus.pick(stimulus.normal_pages);
    if (page.setup.did == 16'h0055 || !page.setup.guest_enable) begin
      trial--;
      continue;
    end
    stimulus.retarget_leaf(page);
    stimulus.send_page(page, 1'b1);
    wait_idle(20_000);
    stimulus.send_invalidation(SCOPE_ADDRESS, page.setup, page.gva);
    wait_idle(20_000);
    request        = stimulus.random_access(stimulus.request_for(page.setup, page.gva));
    request.strict = 1'b1;
    stimulus.send(request);
    wait_idle(20_000);
  end

  // A walk that starts during the sweep must not use a walk-cache entry of
  // the swept scope: guest walk cache first, then host walk cache
  for (int trial = 0; trial < 3; trial++) begin
    setup = stimulus.contexts[trial % 2];
    gva   = stimulus.region_gva(setup);
    targets.delete();
    for (int index = 0; index < 6; index++) begin
      gva[20:12] = 9'(index * 37 + 3);
      targets.push_back(stimulus.add_page(setup, gva, "walk cache"));
    end
    stimulus.send_page(targets[0], 1'b0);
    wait_idle(20_000);
    stimulus.retarget_table(setup, gva);
    stimulus.send_invalidation((trial == 2) ? SCOPE_PASID : SCOPE_DOMAIN, setup, gva);
    while (env.invalidation_held || env.invalidation_queue.size() != 0)
      @(posedge clk);
    for (int index = 1; index < 6; index++) begin
      request        = stimulus.random_access(stimulus.request_for(setup, targets[index].gva));
      request.strict = 1'b1;
      stimulus.send(request);
    end
    wait_idle(50_000);
  end
  for (int trial = 0; trial < 3; trial++) begin
    setup = stimulus.contexts[0];
    gva   = stimulus.region_gva(setup);
    page  = stimulus.add_page(setup, gva, "host cache");
    entry = env.image.read_word(env.tables.guest_entry_address(setup, gva, 1));
    gpa   = entry[39:12];
    targets.delete();
    for (int index = 0; index < 4; index++) begin
      gva[20:12] = 9'(index * 53 + 7);
      env.tables.guest_map(setup, gva, gpa, 1, 64'h7);
      targets.push_back(stimulus.new_page(setup, gva, "alias"));
    end
    stimulus.send_page(page, 1'b0);
    wait_idle(20_000);
    stimulus.retarget_host(setup, gpa);
    stimulus.send_invalidation(SCOPE_DOMAIN, setup, gva);
    while (env.invalidation_held || env.invalidation_queue.size() != 0)
      @(posedge clk);
    foreach (targets[index]) begin
      request        = stimulus.random_access(stimulus.request_for(setup, targets[index].gva));
      request.strict = 1'b1;
      stimulus.send(request);
    end
    wait_idle(50_000);
  end

  // Walks in flight at acceptance: loose until a drained command follows
  env.set_latency(40, 120);
  env.set_backpressure(10, 10, 10, 10, 10);
  for (int trial = 0; trial < 3; trial++) begin
    for (int index = 0; index < 12; index++)
      stimulus.send_page(stimulus.cold_page(stimulus.contexts[env.random.below(3)], 1'b0), 1'b1);
    page = stimulus.pick(stimulus.normal_pages);
    if (page.setup.guest_enable && page.setup.did != 16'h0055)
      stimulus.retarget_leaf(page);
    cycles(100);
    stimulus.send_invalidation(2'(env.random.below(4)), page.setup, page.gva);
    stimulus.send_mixed(100, 5, 2, 5);
    wait_idle(100_000);
    stimulus.send_invalidation(SCOPE_DOMAIN, page.setup, page.gva);
    wait_idle(20_000);
  end

  // Command counter
  env.set_latency(2, 20);
  register_read(REG_INVALIDATIONS, count);
  if (count != 32'(env.invalidations_accepted))
    fail($sformatf("INVALIDATIONS reads %0d after %0d commands", count, env.invalidations_accepted));
  if (env.scoreboard.strict_completions < 8)
    fail($sformatf("scenario not reached: only %0d drained invalidations", env.scoreboard.strict_completions));
endtask

// ----------------------------------------------------------------------------
// Backpressure on every port, full queues and held events
// ----------------------------------------------------------------------------
task automatic test_backpressure();
  int accepted_before;
  watchdog_ns = 600_000.0;
  power_on();
  warm_pages();
  check_event_fairness();

  // Random backpressure everywhere
  env.set_backpressure(40, 60, 70, 50, 40);
  env.set_latency(5, 60);
  stimulus.send_mixed(1200, 10, 3, 5);
  wait_idle(300_000);

  // Walks complete while the response port is held
  env.set_backpressure(0, 0, 0, 10, 10);
  env.set_latency(5, 40);
  env.response_hold = 1'b1;
  for (int index = 0; index < 60; index++) begin
    if (index % 2 == 0)
      stimulus.send_page(stimulus.cold_page(stimulus.contexts[env.random.below(5)], 1'b0), 1'b1);
    else
      stimulus.send_page(stimulus.pick(stimulus.normal_pages), 1'b1);
  end
  cycles(3000);
  accepted_before = int'(env.requests_accepted);
  cycles(200);
  if (int'(env.requests_accepted) != accepted_before)
    fail("requests still accepted with the response port held for 3000 cycles");
  env.response_hold = 1'b0;
  wait_idle(50_000);

  // Faulting walks while the event port is held
  env.event_hold = 1'b1;
  for (int index = 0; index < 30; index++) begin
    stimulus.send_page(stimulus.pick(stimulus.fault_pages), 1'b1);
    stimulus.send_page(stimulus.pick(stimulus.normal_pages), 1'b1);
  end
  cycles(4000);
  if (evt_valid !== 1'b1)
    fail("no event waiting after faults with the event port held");
  env.event_hold = 1'b0;
  wait_idle(100_000);

  // More distinct misses than walk slots, long memory latency
  env.set_latency(150, 300);
  for (int index = 0; index < 48; index++)
    stimulus.send_page(stimulus.cold_page(stimulus.contexts[env.random.below(5)], 1'b0), 1'b1);
  stimulus.send_hits(100, 16'h0, 1'b0);
  wait_idle(200_000);

  // Everything held at once, then released
  env.set_latency(5, 60);
  env.response_hold = 1'b1;
  env.event_hold    = 1'b1;
  stimulus.send_mixed(200, 20, 5, 10);
  cycles(2000);
  env.response_hold = 1'b0;
  cycles(500);
  env.event_hold = 1'b0;
  wait_idle(200_000);
  env.set_backpressure(30, 30, 30, 30, 30);
  stimulus.send_mixed(500, 10, 3, 5);
  wait_idle(200_000);
endtask

// ----------------------------------------------------------------------------
// Fills against a stream of hits, one walk for each page
// ----------------------------------------------------------------------------
// Only a page whose set never held more pages than ways cannot have been
// evicted, so only its walks are counted
function automatic bit never_evicted(tb_page page);
  request_t request;
  request = stimulus.request_for(page.setup, page.gva);
  return !env.scoreboard.crowded_set(request);
endfunction

task automatic test_fill_race();
  tb_page    pages[$];
  int        reads;
  int        checked_pages;
  bit [39:0] leaf_line;
  watchdog_ns = 600_000.0;
  power_on();
  stimulus.add_shared_sets(24, 3);
  warm_pages();

  // Back-to-back hits with fills among them; every hit within the bound.
  // Misses that fill nothing keep the sets of later pages to themselves.
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(3, 30);
  for (int index = 0; index < 3000; index++) begin
    if (index % 150 == 75)
      stimulus.send_page(stimulus.cold_page(stimulus.contexts[env.random.below(5)], 1'b0), 1'b1);
    else if (env.random.chance(3))
      stimulus.send_page(stimulus.pick(stimulus.fault_pages), 1'b1);
    else
      stimulus.send_page(stimulus.pick(stimulus.normal_pages), 1'b1);
  end
  wait_idle(100_000);
  if (env.scoreboard.timed_hits < 2000)
    fail($sformatf("scenario not reached: only %0d timed hits", env.scoreboard.timed_hits));

  // Misses to one page back to back, and again around its fill
  for (int round = 0; round < 3; round++) begin
    pages.delete();
    env.set_latency(round == 2 ? 0 : 4, round == 2 ? 1 : 12);
    env.set_backpressure(0, round * 10, 0, 0, 0);
    for (int index = 0; index < 12; index++)
      pages.push_back(stimulus.cold_page(stimulus.contexts[index % 5], 1'b1));
    foreach (pages[index]) begin
      repeat (4 + env.random.below(8))
        stimulus.send_page(pages[index], 1'b1);
      repeat (env.random.below(6))
        stimulus.send_page(stimulus.pick(stimulus.normal_pages), 1'b1);
    end
    for (int spread = 0; spread < 400; spread++) begin
      if (env.random.chance(20))
        stimulus.send_page(pages[env.random.below(pages.size())], 1'b1);
      else
        stimulus.send_page(stimulus.pick(stimulus.normal_pages), 1'b1);
    end
    wait_idle(100_000);
    foreach (pages[index]) begin
      if (pages[index].setup.guest_enable)
        leaf_line = env.tables.guest_entry_address(pages[index].setup, pages[index].gva, 1);
      else
        leaf_line = env.tables.host_entry_address(pages[index].setup.did, pages[index].gva[39:12], 1);
      reads = env.line_read_count(leaf_line);
      if (!never_evicted(pages[index]))
        continue;
      checked_pages++;
      if (pages[index].setup.host_enable || pages[index].setup.guest_enable)
        if (reads != 1)
          fail($sformatf("page %012h of did %04h walked %0d times (reads of line %010h), expected one walk",
                         pages[index].gva, pages[index].setup.did, reads, leaf_line));
    end
  end

  // A second request around the completion of the first one's walk
  env.set_latency(6, 6);
  env.set_backpressure(0, 0, 0, 0, 0);
  for (int trial = 0; trial < 24; trial++) begin
    pages.delete();
    pages.push_back(stimulus.cold_page(stimulus.contexts[trial % 3], 1'b1));
    stimulus.send_page(pages[0], 1'b1);
    repeat (20 + env.random.below(160))
      stimulus.send_page(stimulus.pick(stimulus.normal_pages), 1'b1);
    stimulus.send_page(pages[0], 1'b1);
    stimulus.send_page(pages[0], 1'b1);
    wait_idle(20_000);
    leaf_line = env.tables.guest_entry_address(pages[0].setup, pages[0].gva, 1);
    reads     = env.line_read_count(leaf_line);
    if (!never_evicted(pages[0]))
      continue;
    checked_pages++;
    if (reads != 1)
      fail($sformatf("page %012h walked %0d times around its fill (reads of line %010h)", pages[0].gva, reads, leaf_line));
  end
  if (checked_pages < 40)
    fail($sformatf("scenario not reached: walks counted for only %0d pages", checked_pages));
endtask

// ----------------------------------------------------------------------------
// Starved sources, PAT in large leaves, sweep against fill
// ----------------------------------------------------------------------------

// A test of this group powers on when it runs first in a run. Otherwise it
// starts from a core reset, so that nothing an earlier test left in the TLB,
// the walk caches or the queues reaches it.
task automatic fresh_start(real budget_ns);
  watchdog_ns = $realtime + budget_ns;
  if (env.tables.contexts.size() == 0) begin
    power_on();
    return;
  end
  env.response_hold     = 1'b0;
  env.event_hold        = 1'b0;
  env.beats_in_order    = 1'b0;
  env.invalidation_wait = 1'b1;
  env.held_lines.delete();
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(2, 20);
  wait_idle(200_000);
  core_reset_pulse(RESET_MINIMUM_NS);
  wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
  configure_contexts();
endtask

function automatic void watch(tb_context_setup setup, bit [47:0] gva);
  watch_keys[{setup.did, gva}] = 1'b1;
endfunction

// Latest acceptance of a watched request
function automatic int watched_index(tb_context_setup setup, bit [47:0] gva);
  for (int index = watched.size() - 1; index >= 0; index--)
    if (watched[index].did == setup.did && watched[index].gva == gva)
      return index;
  return -1;
endfunction

function automatic void send_watched(tb_page page);
  watch(page.setup, page.gva);
  stimulus.send_page(page, 1'b0);
endfunction

// ----------------------------------------------------------------------------
// Fill writes, fault passes and replays under a stream of hits
// ----------------------------------------------------------------------------
// The specification gives no cycle count for one read of a walk, so each walk
// is first timed with an idle front end, in another domain whose walk caches
// go through the same states. Under the stream a response may then come
// later only by the round-robin wait of each L1 pass it needs, at most four
// cycles each.
localparam int STARVE_LATENCY = 5;
localparam int STARVE_STREAM  = 4000;
localparam int STARVE_TURN    = 4;

typedef struct {
  int latency;
  int event_latency;
  int reads;
} starve_timing_t;

// Four requests: a walk fault and one attached to it, a fill and one
// attached to it. An attached request is timed from the first response.
function automatic void starve_timing(tb_page absent, tb_page mapped, output starve_timing_t timing[4],
                                      output bit attached);
  int     index[4];
  int     seen[4];
  tb_page pages[4];
  pages    = '{absent, absent, mapped, mapped};
  attached = 1'b1;
  foreach (seen[slot]) begin
    seen[slot]  = 0;
    index[slot] = -1;
  end
  foreach (watched[position])
    for (int slot = 0; slot < 4; slot++)
      if (watched[position].did == pages[slot].setup.did && watched[position].gva == pages[slot].gva) begin
        if (seen[slot] == slot % 2)
          index[slot] = position;
        seen[slot]++;
      end
  for (int slot = 0; slot < 4; slot++) begin
    timing[slot] = '{default: -1};
    if (index[slot] < 0 || !watched[index[slot]].responded)
      continue;
    if (slot % 2 == 0) begin
      timing[slot].latency       = int'(watched[index[slot]].response_cycle - watched[index[slot]].accept_cycle);
      timing[slot].event_latency = int'(watched[index[slot]].event_cycle - watched[index[slot]].accept_cycle);
      timing[slot].reads         = watched[index[slot]].reads_at_response - watched[index[slot]].reads_at_accept;
    end
    else if (index[slot - 1] >= 0 && watched[index[slot - 1]].responded) begin
      timing[slot].latency = int'(watched[index[slot]].response_cycle - watched[index[slot - 1]].response_cycle);
      timing[slot].event_latency = int'(watched[index[slot]].event_cycle - watched[index[slot - 1]].response_cycle);
      timing[slot].reads   = watched[index[slot]].reads_at_response - watched[index[slot - 1]].reads_at_response;
      if (watched[index[slot]].accept_cycle >= watched[index[slot - 1]].response_cycle)
        attached = 1'b0;
    end
  end
endfunction

// A walk fault and a fill, each with a request attached while it walks
task automatic send_starve_pair(tb_page absent, tb_page mapped);
  send_watched(absent);
  cycles(15);
  send_watched(absent);
  wait_idle(20_000);
  send_watched(mapped);
  cycles(15);
  send_watched(mapped);
  wait_idle(20_000);
endtask

// With fe_rsp_ready low, held responses keep all credits but one and the
// front end is idle. A fill write, and then a replay, must still take L1.
task automatic check_idle_front_end(tb_page pool[$], int held);
  tb_page    page;
  longint    accepted;
  bit [31:0] hits_before;
  bit [31:0] hits_after;
  bit [31:0] status;
  bit        attached;

  attached = held < 5;
  wait_idle(50_000);
  register_read(REG_HITS, hits_before);
  env.response_hold = 1'b1;
  accepted = env.requests_accepted;
  for (int index = 0; index < held; index++)
    stimulus.send_page(pool[index], 1'b0);
  while (env.requests_accepted < accepted + held)
    @(posedge clk);
  page = stimulus.cold_page(stimulus.contexts[4], 1'b1);
  stimulus.send_page(page, 1'b0);
  if (attached)
    stimulus.send_page(page, 1'b0);
  cycles(400);
  if (fe_req_valid !== 1'b0 || fe_rsp_valid !== 1'b1)
    fail("scenario not reached: front end not idle with responses held");
  register_read(REG_STATUS, status);
  register_read(REG_HITS, hits_after);
  $display("STARVE idle front end, %0d responses held: STATUS %08h, hits %0d", held, status, hits_after - hits_before);
  if (status[12:8] != 5'd0)
    fail($sformatf("idle front end, %0d responses held: STATUS reads %0d busy slots, the fill write of page %012h has not passed L3",
                   held, status[12:8], page.gva));
  if (attached && hits_after - hits_before != 32'(held + 1))
    fail($sformatf("idle front end, %0d responses held: %0d hits counted, expected %0d with the replay of page %012h",
                   held, hits_after - hits_before, held + 1, page.gva));
  env.response_hold = 1'b0;
  wait_idle(50_000);
endtask

task automatic test_credit_starvation();
  tb_page          pool[$];
  tb_page          absent;
  tb_page          mapped;
  starve_timing_t  idle[4];
  starve_timing_t  stream[4];
  bit              attached;
  string           names[4];
  int              passes[4];
  int              bound;
  longint          accepted;
  longint          first_accept;
  int              lost;
  int              stream_cycles;
  fresh_start(300_000.0);
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(STARVE_LATENCY, STARVE_LATENCY);
  names  = '{"walk fault", "request attached to the walk fault", "fill", "request attached to the fill"};
  passes = '{1, 2, 2, 1};

  // Sixty pages of two address spaces in the TLB
  foreach (stimulus.normal_pages[position])
    if (stimulus.normal_pages[position].setup == stimulus.contexts[4] ||
        stimulus.normal_pages[position].setup == stimulus.contexts[5])
      pool.push_back(stimulus.normal_pages[position]);
  while (pool.size() < 60)
    pool.push_back(stimulus.cold_page(stimulus.contexts[4 + pool.size() % 2], 1'b0));
  foreach (pool[position])
    stimulus.send_page(pool[position], 1'b0);
  wait_idle(50_000);
  foreach (pool[position])
    if (!env.scoreboard.certain_hit(stimulus.request_for(pool[position].setup, pool[position].gva)))
      fail($sformatf("scenario not reached: page %012h of did %04h is not a certain hit",
                     pool[position].gva, pool[position].setup.did));

  // The four requests with an idle front end, in domain 0x0011
  absent = stimulus.new_page(stimulus.contexts[0], stimulus.region_gva(stimulus.contexts[0]), "absent");
  mapped = stimulus.add_page(stimulus.contexts[0], stimulus.region_gva(stimulus.contexts[0]), "fill");
  send_starve_pair(absent, mapped);
  starve_timing(absent, mapped, idle, attached);
  if (!attached)
    fail("scenario not reached: a second request was not accepted while the first one walked, front end idle");

  // The same in domain 0x0022 among back-to-back hits
  absent = stimulus.new_page(stimulus.contexts[2], stimulus.region_gva(stimulus.contexts[2]), "absent");
  mapped = stimulus.add_page(stimulus.contexts[2], stimulus.region_gva(stimulus.contexts[2]), "fill");
  watch(absent.setup, absent.gva);
  watch(mapped.setup, mapped.gva);
  for (int position = 0; position < STARVE_STREAM; position++) begin
    case (position)
      200:     stimulus.send_page(absent, 1'b0);
      215:     stimulus.send_page(absent, 1'b0);
      1500:    stimulus.send_page(mapped, 1'b0);
      1515:    stimulus.send_page(mapped, 1'b0);
      default: ;
    endcase
    stimulus.send_page(pool[env.random.below(pool.size())], 1'b1);
  end

  // Front-end cycles lost while the stream runs
  accepted = env.requests_accepted;
  while (env.requests_accepted == accepted)
    @(posedge clk);
  first_accept  = env.cycle;
  lost          = 0;
  stream_cycles = 0;
  while (env.request_queue.size() > 0) begin
    @(posedge clk);
    stream_cycles++;
    if (fe_req_valid === 1'b1 && fe_req_ready !== 1'b1)
      lost++;
  end
  wait_idle(50_000);
  accepted = env.requests_accepted - accepted;
  $display("STARVE stream of %0d requests from edge %0d: %0d cycles, %0d with fe_req_ready low", accepted,
           first_accept, stream_cycles, lost);
  starve_timing(absent, mapped, stream, attached);
  if (!attached)
    fail("scenario not reached: a second request was not accepted while the first one walked, under hits");

  // Each response while the stream still runs, within the idle time plus
  // four cycles for each L1 pass
  for (int slot = 0; slot < 4; slot++) begin
    bound = idle[slot].latency + STARVE_TURN * passes[slot];
    $display("STARVE %s: %0d cycles under hits, %0d idle, bound %0d, reads %0d and %0d", names[slot],
             stream[slot].latency, idle[slot].latency, bound, stream[slot].reads, idle[slot].reads);
    if (stream[slot].latency < 0)
      fail($sformatf("%s under hits: no response", names[slot]));
    else if (stream[slot].latency > bound)
      fail($sformatf("%s under hits: response %0d cycles after %s, %0d with an idle front end, over the bound of %0d",
                     names[slot], stream[slot].latency, (slot % 2) ? "the first response" : "acceptance",
                     idle[slot].latency, bound));
    if (stream[slot].reads != idle[slot].reads)
      fail($sformatf("scenario not reached: %s took %0d reads under hits and %0d idle", names[slot],
                     stream[slot].reads, idle[slot].reads));
    if (slot < 2 && stream[slot].event_latency > idle[slot].event_latency + STARVE_TURN)
      fail($sformatf("%s under hits: fault record %0d cycles after %s, %0d with an idle front end",
                     names[slot], stream[slot].event_latency, slot ? "the first response" : "acceptance",
                     idle[slot].event_latency));
  end
  foreach (watched[position])
    if (watched[position].did == absent.setup.did && watched[position].queued_at_response == 0)
      fail($sformatf("response of tag %03h sampled at edge %0d after the stream of hits had ended",
                     watched[position].tag, watched[position].response_cycle));

  // Six passes of other sources: fill probe and write, two fault passes and
  // two replays. Each costs the front end one cycle, and a turn whose credit
  // test fails may cost one more.
  if (lost > 12)
    fail($sformatf("stream of hits lost %0d cycles to other sources, expected at most 12 for six passes", lost));

  check_idle_front_end(pool, 5);
  check_idle_front_end(pool, 4);
endtask

// ----------------------------------------------------------------------------
// Large leaves with PAT set, and misaligned ones
// ----------------------------------------------------------------------------
localparam bit [63:0] PTE_PAT = 64'h1 << 12;

// A 2 MB (level 2) or 1 GB (level 3) leaf in the guest or the host stage,
// with extra bits set in it, and the other stage in 4 KB pages. Returns
// count pages inside the leaf.
function automatic void add_leaf_pages(tb_context_setup setup, bit host_side, int level, bit [63:0] extra,
                                       int count, string kind, bit [3:0] status, ref tb_page pages[$]);
  tb_page_tables tables;
  bit [47:0]     gva;
  bit [47:0]     other;
  bit [63:0]     entry;
  bit [27:0]     gpa;
  bit [27:0]     region;
  bit [27:0]     host_base;
  tb_page        page;
  tables = env.tables;
  gva    = stimulus.region_gva(setup);
  for (int index = 0; index < count; index++) begin
    other = gva;
    if (index > 0)
      other[20:12] = gva[20:12] + 9'(61 * index);
    if (index > 0 && level == 3 && !host_side)
      other[29:21] = gva[29:21] + 9'(5 * index);

    // Leaf and the other stage
    if (!host_side) begin
      if (index == 0) begin
        tables.map_page(setup, gva, 64'h7 | extra, 64'h2, level, 1);
      end
      else begin
        entry = env.image.read_word(tables.guest_entry_address(setup, gva, level));
        gpa   = (level == 3) ? {entry[39:30], other[29:12]} : {entry[39:21], other[20:12]};
        tables.host_map(setup.did, gpa, tables.random_host_page(), 1, 64'h2);
      end
    end
    else if (level == 2) begin
      if (index == 0) begin
        tables.map_page(setup, gva, 64'h7, 64'h2 | extra, 1, 2);
      end
      else begin
        entry = env.image.read_word(tables.guest_entry_address(setup, gva, 1));
        tables.guest_map(setup, other, {entry[39:21], 9'(37 * index)}, 1, 64'h7);
      end
    end
    else begin
      if (index == 0) begin
        region    = tables.new_gpa_region(setup.did);
        host_base = tables.random_host_page();
        host_base[17:0] = 18'h0;
        tables.host_map(setup.did, region, host_base, 3, 64'h2 | extra);
      end
      tables.guest_map(setup, other, region | 28'(env.random.below(1 << 18)), 1, 64'h7);
    end

    stimulus.mapped[{4'(setup.index), other[47:12]}] = 1'b1;
    page         = stimulus.new_page(setup, other, kind);
    page.checked = 1'b1;
    page.status  = status;
    page.stage   = host_side && status != STATUS_OK;
    page.level   = (status == STATUS_OK) ? 2'd0 : 2'(level - 1);
    pages.push_back(page);
  end
endfunction

task automatic test_large_leaf_pat();
  tb_page      pages[$];
  tb_reference reference;
  result_t     result;
  bit [63:0]   misaligned;
  int          index;
  bit [3:0]    status;
  bit [1:0]    level;
  bit          stage;
  fresh_start(200_000.0);
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(2, 12);

  // PAT leaves in both nested address spaces, then misaligned leaves with
  // and without PAT
  for (int space = 0; space < 2; space++)
    for (int host_side = 0; host_side < 2; host_side++)
      for (int leaf = 2; leaf <= 3; leaf++)
        add_leaf_pages(stimulus.contexts[2 * space], 1'(host_side), leaf, PTE_PAT, 3,
                       $sformatf("%s %s leaf with PAT", host_side ? "host" : "guest", leaf == 2 ? "2 MB" : "1 GB"),
                       STATUS_OK, pages);
  for (int variant = 0; variant < 2; variant++)
    for (int host_side = 0; host_side < 2; host_side++)
      for (int leaf = 2; leaf <= 3; leaf++) begin
        misaligned = 64'h1 << (13 + env.random.below(leaf == 3 ? 17 : 8));
        add_leaf_pages(stimulus.contexts[2 * variant], 1'(host_side), leaf, misaligned | (variant ? PTE_PAT : 64'h0), 1,
                       $sformatf("%s %s leaf with bit %0d set%s", host_side ? "host" : "guest", leaf == 2 ? "2 MB" : "1 GB",
                                 $clog2(misaligned), variant ? " and PAT" : ""),
                       host_side ? STATUS_HOST_FORMAT : STATUS_GUEST_FORMAT, pages);
      end

  // The reference model must agree with the outcome each page was built for
  reference = new();
  foreach (env.tables.contexts[position])
    for (int word = 0; word < 4; word++)
      reference.write_register(REG_CONTEXT_BASE + 16'(16 * env.tables.contexts[position].index + 4 * word),
                               env.tables.context_word(env.tables.contexts[position], word));
  foreach (pages[position]) begin
    result = reference.translate(env.image, stimulus.request_for(pages[position].setup, pages[position].gva));
    if (result.status != pages[position].status || result.stage != pages[position].stage ||
        result.level != pages[position].level)
      fail($sformatf("bench tables: %s page %012h of did %04h gives %s, built for status %0d stage %0d level %0d",
                     pages[position].kind, pages[position].gva, pages[position].setup.did, describe_result(result),
                     pages[position].status, pages[position].stage, pages[position].level));
  end

  // One walk at a time
  foreach (pages[position]) begin
    send_watched(pages[position]);
    wait_idle(20_000);
    index = watched_index(pages[position].setup, pages[position].gva);
    if (index < 0 || !watched[index].responded) begin
      fail($sformatf("%s page %012h: no response", pages[position].kind, pages[position].gva));
      continue;
    end
    result = reference.translate(env.image, stimulus.request_for(pages[position].setup, pages[position].gva));
    status = watched[index].response[47:44];
    if (status != pages[position].status)
      fail($sformatf("%s page %012h of did %04h: response status %0d, expected %0d",
                     pages[position].kind, pages[position].gva, pages[position].setup.did, status, pages[position].status));
    else if (status == STATUS_OK && watched[index].response[39:12] != result.page)
      fail($sformatf("%s page %012h of did %04h: host page %07h, expected %07h",
                     pages[position].kind, pages[position].gva, pages[position].setup.did,
                     watched[index].response[39:12], result.page));
    if (pages[position].status == STATUS_OK && watched[index].event_seen)
      fail($sformatf("%s page %012h of did %04h: fault record %032h", pages[position].kind, pages[position].gva,
                     pages[position].setup.did, watched[index].fault));
    if (pages[position].status != STATUS_OK) begin
      stage = watched[index].fault[8];
      level = watched[index].fault[10:9];
      if (!watched[index].event_seen)
        fail($sformatf("%s page %012h of did %04h: no fault record", pages[position].kind, pages[position].gva,
                       pages[position].setup.did));
      else if (watched[index].fault[7:4] != pages[position].status || stage != pages[position].stage ||
               level != pages[position].level)
        fail($sformatf("%s page %012h of did %04h: fault record status %0d stage %0d level %0d, expected %0d %0d %0d",
                       pages[position].kind, pages[position].gva, pages[position].setup.did, watched[index].fault[7:4],
                       stage, level, pages[position].status, pages[position].stage, pages[position].level));
    end
  end
endtask

// ----------------------------------------------------------------------------
// Invalidation sweep against a fill of the same TLB set
// ----------------------------------------------------------------------------
// Both stages are disabled, so a walk reads nothing and its fill follows the
// miss within a few cycles. Four pages of one domain fill set S, a domain
// command for it is accepted at edge A, and a page of another domain misses
// in set S at one edge of a window around A + 5 S, where the sweep reaches
// set S with an idle front end. The other domain's page must then hit, seen
// as a response sampled within the hit bound of an idle pipeline, where even
// a walk without reads takes longer. The roles of the two domains swap in
// each trial, so that set S again holds exactly four pages of the domain to
// be swept and the other domain has none left.
localparam int SWEEP_SET_CYCLES = 5;
localparam int SWEEP_WINDOW_LOW = -70;
localparam int SWEEP_WINDOW_HIGH = 40;

task automatic test_sweep_fill_race();
  tb_context_setup spaces[2];
  bit [47:0]       pages[2][4];
  tb_page          page;
  int              set;
  int              owner;
  int              other;
  int              index;
  int              commands;
  longint          reach;
  int              offset;
  bit              presented[int];
  bit              accepted[int];
  int              walked;
  longint          latency;
  fresh_start(800_000.0);
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(2, 12);

  // Two domains with both stages disabled
  spaces[0] = stimulus.contexts[5];
  spaces[1] = null;
  foreach (env.tables.contexts[position])
    if (env.tables.contexts[position].index == 8)
      spaces[1] = env.tables.contexts[position];
  if (spaces[1] == null)
    spaces[1] = env.tables.add_context(8, 1'b1, 1'b0, 1'b0, 16'h0088, 20'h00800);
  for (int step = 1; step <= 4; step++)
    register_write(REG_CONTEXT_BASE + 16'(16 * spaces[1].index + 4 * (step % 4)),
                   env.tables.context_word(spaces[1], step % 4));

  set = 40 + int'(env.random.below(41));
  for (int space = 0; space < 2; space++)
    for (int way = 0; way < 4; way++)
      pages[space][way] = {8'h0, 8'(env.random.next()), 8'(16 * space + way + 1), 4'h0, 8'(set), 12'h0};

  walked = 0;
  for (int trial = 0; trial <= SWEEP_WINDOW_HIGH - SWEEP_WINDOW_LOW; trial++) begin
    owner = trial % 2;
    other = 1 - owner;

    // Set S holds four pages of the owner, and they hit
    for (int way = 0; way < 4; way++)
      stimulus.send(stimulus.request_for(spaces[owner], pages[owner][way]));
    wait_idle(20_000);
    for (int way = 0; way < 4; way++) begin
      page = stimulus.new_page(spaces[owner], pages[owner][way], "owner");
      send_watched(page);
      wait_idle(20_000);
      index = watched_index(page.setup, page.gva);
      if (index < 0 || watched[index].response_cycle - watched[index].accept_cycle > HIT_LATENCY_BOUND)
        fail($sformatf("scenario not reached: page %012h of did %04h does not hit in set %0d before the command",
                       page.gva, page.setup.did, set));
    end

    // The command, then the other domain's miss at its edge of the window
    commands = commands_seen;
    stimulus.send_invalidation(SCOPE_DOMAIN, spaces[owner], 48'h0);
    while (commands_seen == commands)
      @(posedge clk);
    reach = command_accept_cycle + SWEEP_SET_CYCLES * set + SWEEP_WINDOW_LOW + trial;
    while (env.cycle < reach - 1)
      @(posedge clk);
    page = stimulus.new_page(spaces[other], pages[other][(trial / 2) % 4], "filled during the sweep");
    send_watched(page);
    @(posedge clk);
    if (fe_req_valid !== 1'b1)
      fail("scenario not reached: the miss was not presented at its edge");
    offset = int'(env.cycle - command_accept_cycle) - SWEEP_SET_CYCLES * set;
    presented[offset] = 1;
    wait_idle(20_000);
    index = watched_index(page.setup, page.gva);
    accepted[int'(watched[index].accept_cycle - command_accept_cycle) - SWEEP_SET_CYCLES * set] = 1;

    // The next request for that page must hit
    send_watched(page);
    wait_idle(20_000);
    index   = watched_index(page.setup, page.gva);
    latency = watched[index].response_cycle - watched[index].accept_cycle;
    if (latency > HIT_LATENCY_BOUND) begin
      walked++;
      fail($sformatf("page %012h of did %04h presented %0d edges from A + 5 S (set %0d) while did %04h was swept: next request walked, response %0d cycles after acceptance",
                     page.gva, page.setup.did, offset, set, spaces[owner].did, latency));
    end
  end
  $display("SWEEP set %0d: misses presented at %0d offsets and accepted at %0d, %0d pages walked again", set,
           presented.num(), accepted.num(), walked);
  if (presented.num() != SWEEP_WINDOW_HIGH - SWEEP_WINDOW_LOW + 1)
    fail($sformatf("scenario not reached: misses presented at only %0d offsets", presented.num()));
endtask

// ----------------------------------------------------------------------------
// Owed credit: replay among fills, fill held by the sweep
// ----------------------------------------------------------------------------
// Credits return one at a time while a replay and a backlog of fill writes
// wait, so the first of them to fail the credit test takes the next credit
// and the other the one after. Either is granted by the third credit returned
// after it wanted L1, and its response then leaves behind the five responses
// granted before it. Which source a returned credit meets depends on the
// round-robin phase, so the pulses of fe_rsp_ready start in each of three
// phases in turn, 12 cycles apart so that every pulse finds the queue full.
localparam int ORDER_CREDITS      = 6;
localparam int ORDER_CREDIT_TURNS = 3;
localparam int ORDER_WALKS        = 10;
localparam int ORDER_LATENCY      = 30;
localparam int ORDER_PULSE_GAP    = 12;
localparam int ORDER_PHASES       = 3;
localparam int ORDER_FRONT_WAIT   = 3;
localparam int ORDER_WATCH_CYCLES = 40;
localparam int ORDER_SWEEP_OFFSET = 4;

// Pulse at whose edge a watched response was sampled, 0 if at none
function automatic int pulse_position(longint pulses[$], int index);
  if (index < 0 || !watched[index].responded)
    return -1;
  foreach (pulses[position])
    if (pulses[position] == watched[index].response_cycle)
      return position + 1;
  return 0;
endfunction

task automatic check_replay_among_fills(tb_page hits[$], int phase, output tb_page walks[$]);
  longint pulses[$];
  int     first;
  int     expected;
  int     position;
  int     replay;
  int     fill;
  int     bound;
  int     quiet;
  bit     missed;
  string  order;
  for (int index = 0; index < ORDER_WALKS; index++) begin
    walks.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
    watch(walks[index].setup, walks[index].gva);
  end

  // Held port: five hits, a walk with a request attached, and later walks
  env.response_hold = 1'b1;
  cycles(2);
  first    = watched.size();
  expected = ORDER_CREDITS + ORDER_WALKS;
  foreach (hits[index])
    stimulus.send_page(hits[index], 1'b0);
  stimulus.send_page(walks[0], 1'b0);
  stimulus.send_page(walks[0], 1'b0);
  while (watched.size() < first + ORDER_CREDITS + 1)
    @(posedge clk);
  cycles(ORDER_LATENCY);
  for (int index = 1; index < ORDER_WALKS; index++)
    stimulus.send_page(walks[index], 1'b0);

  // Every walk has read its leaf once no read is outstanding for two latencies
  quiet = 0;
  for (int waited = 0; waited < 5_000 && quiet < 2 * ORDER_LATENCY; waited++) begin
    @(posedge clk);
    if (watched.size() == first + expected && env.reads_outstanding == 0)
      quiet++;
    else
      quiet = 0;
  end
  cycles(phase);
  if (watched.size() != first + expected || env.reads_outstanding != 0 || fe_rsp_valid !== 1'b1)
    fail($sformatf("scenario not reached: %0d of %0d requests accepted and %0d reads outstanding with responses held",
                   watched.size() - first, expected, env.reads_outstanding));

  // One response sampled in each pulse of fe_rsp_ready
  for (int pulse = 0; pulse < 2 * expected && env.scoreboard.outstanding.size() > 0; pulse++) begin
    env.response_hold = 1'b0;
    @(posedge clk);
    pulses.push_back(env.cycle);
    env.response_hold = 1'b1;
    cycles(ORDER_PULSE_GAP - 1);
  end
  env.response_hold = 1'b0;
  wait_idle(20_000);

  // Hits and the first fill held, then the replay and the other fills
  replay = -1;
  fill   = -1;
  missed = 1'b0;
  order  = "";
  for (int index = first; index < watched.size(); index++) begin
    position = pulse_position(pulses, index);
    order    = {order, $sformatf(" %0d", position)};
    if (position <= 0)
      missed = 1'b1;
    if (index < first + ORDER_CREDITS && position > ORDER_CREDITS)
      fail($sformatf("scenario not reached: held response of tag %03h sampled at pulse %0d, after the first %0d",
                     watched[index].tag, position, ORDER_CREDITS));
    if (index == first + ORDER_CREDITS)
      replay = position;
    if (index > first + ORDER_CREDITS && (fill < 0 || position < fill))
      fill = position;
  end
  $display("ORDER phase %0d: replay waiting with %0d fill writes, responses at pulses%s", phase, ORDER_WALKS - 1,
           order);
  if (missed)
    fail("scenario not reached: a response was not sampled at a pulse of fe_rsp_ready");

  bound = ORDER_CREDIT_TURNS + ORDER_CREDITS;
  if (replay > bound)
    fail($sformatf("replay of page %012h waiting with %0d fill writes, phase %0d: response sampled at pulse %0d, so granted with credit %0d, expected by credit %0d (pulse %0d)",
                   walks[0].gva, ORDER_WALKS - 1, phase, replay, replay - ORDER_CREDITS, ORDER_CREDIT_TURNS,
                   bound));
  if (fill > bound)
    fail($sformatf("fill writes waiting with a replay, phase %0d: first response sampled at pulse %0d, so granted with credit %0d, expected by credit %0d (pulse %0d)",
                   phase, fill, fill - ORDER_CREDITS, ORDER_CREDIT_TURNS, bound));
endtask

// A fill write fails its credit test with the response port held, and the
// domain sweep of another domain then reads the fill's set, which holds the
// fill. From the edge at which fe_rsp_ready rises the held fill is owed
// nothing, so a stream of hits may wait at most three cycles at a time.
task automatic check_fill_held_by_sweep(tb_page pool[$]);
  tb_page    swept;
  tb_page    filled;
  bit [47:0] gva;
  int        set;
  int        commands;
  int        index;
  int        run;
  int        longest;
  int        overtaken;
  longint    accepted;
  longint    reach;
  longint    rise;
  longint    run_start;
  longint    unheld;
  set = 48 + int'(env.random.below(32));

  // Set S holds one page of DID 0x0033, and a page of DID 0x0044 walks to it
  gva        = stimulus.region_gva(stimulus.contexts[3]);
  gva[19:12] = 8'(set);
  swept      = stimulus.add_page(stimulus.contexts[3], gva, "swept");
  gva        = stimulus.region_gva(stimulus.contexts[4]);
  gva[19:12] = 8'(set);
  filled     = stimulus.add_page(stimulus.contexts[4], gva, "held fill");
  stimulus.send_page(swept, 1'b0);
  wait_idle(20_000);
  if (!env.scoreboard.certain_hit(stimulus.request_for(swept.setup, swept.gva)))
    fail($sformatf("scenario not reached: page %012h of did %04h is not in set %0d", swept.gva, swept.setup.did,
                   set));

  // The walk, then hits that take every credit and keep a request presented
  env.response_hold = 1'b1;
  cycles(2);
  accepted = env.requests_accepted;
  send_watched(filled);
  for (int count = 0; count < ORDER_CREDITS + 2 * ORDER_WATCH_CYCLES; count++)
    stimulus.send_page(pool[count % pool.size()], 1'b0);
  while (env.requests_accepted < accepted + 1 + ORDER_CREDITS)
    @(posedge clk);

  // The command, and fe_rsp_ready high from inside the sweep's hold of set S
  commands = commands_seen;
  stimulus.send_invalidation(SCOPE_DOMAIN, swept.setup, 48'h0);
  while (commands_seen == commands)
    @(posedge clk);
  reach = command_accept_cycle + SWEEP_SET_CYCLES * set + ORDER_SWEEP_OFFSET;
  while (env.cycle < reach - 1)
    @(posedge clk);
  if (env.reads_outstanding != 0 || env.requests_accepted != accepted + 1 + ORDER_CREDITS || fe_req_valid !== 1'b1)
    fail($sformatf("scenario not reached: %0d reads outstanding and %0d requests accepted at edge %0d",
                   env.reads_outstanding, env.requests_accepted - accepted, reach - 1));
  env.response_hold = 1'b0;
  @(posedge clk);
  rise = env.cycle;

  // Longest run of fe_req_ready low under a presented request
  longest   = 0;
  run       = 0;
  run_start = rise;
  for (int count = 0; count < ORDER_WATCH_CYCLES; count++) begin
    @(posedge clk);
    if (fe_req_valid === 1'b1 && fe_req_ready !== 1'b1) begin
      run++;
      if (run > longest) begin
        longest   = run;
        run_start = env.cycle - run + 1;
      end
    end
    else
      run = 0;
  end
  wait_idle(50_000);

  index     = watched_index(filled.setup, filled.gva);
  overtaken = 0;
  foreach (watched[position])
    if (watched[position].accept_cycle >= rise && watched[position].responded &&
        watched[position].response_cycle < watched[index].response_cycle)
      overtaken++;
  $display("ORDER fill held by the sweep in set %0d: fe_rsp_ready high from edge %0d (A + 5S + %0d), fill sampled at edge %0d with %0d later hits ahead of it, fe_req_ready low for at most %0d edges in a row",
           set, rise, int'(rise - command_accept_cycle) - SWEEP_SET_CYCLES * set, watched[index].response_cycle,
           overtaken, longest);
  if (longest > ORDER_FRONT_WAIT)
    fail($sformatf("fill held by the sweep in set %0d: fe_req_ready low for %0d edges in a row from edge %0d with fe_rsp_ready high from edge %0d, expected at most %0d",
                   set, longest, run_start, rise, ORDER_FRONT_WAIT));

  // Owed and not held at the rise, the fill would be granted by the fourth
  // edge and sampled six edges after its grant, ahead of every later hit
  unheld = rise + STARVE_TURN - 1 + HIT_LATENCY_BOUND + 1;
  if (watched[index].response_cycle <= unheld && overtaken == 0)
    fail($sformatf("scenario not reached: fill of page %012h sampled at edge %0d, ahead of every later hit and in time for a fill not held at edge %0d",
                   filled.gva, watched[index].response_cycle, rise));
endtask

task automatic test_credit_order();
  tb_page hits[$];
  tb_page walks[$];
  fresh_start(400_000.0);
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(ORDER_LATENCY, ORDER_LATENCY);

  // Five pages of DID 0x0055 in the TLB
  for (int index = 0; index < ORDER_CREDITS - 1; index++) begin
    hits.push_back(stimulus.cold_page(stimulus.contexts[5], 1'b0));
    stimulus.send_page(hits[index], 1'b0);
  end
  wait_idle(20_000);
  foreach (hits[index]) begin
    if (!env.scoreboard.certain_hit(stimulus.request_for(hits[index].setup, hits[index].gva)))
      fail($sformatf("scenario not reached: page %012h of did %04h is not a certain hit", hits[index].gva,
                     hits[index].setup.did));
    watch(hits[index].setup, hits[index].gva);
  end

  for (int phase = 0; phase < ORDER_PHASES; phase++) begin
    walks.delete();
    check_replay_among_fills(hits, phase, walks);
  end
  check_fill_held_by_sweep(walks);
endtask

// ----------------------------------------------------------------------------
// Core reset alone: in mid-traffic, reads outstanding, every set after it
// ----------------------------------------------------------------------------
task automatic test_core_reset();
  tb_page    sweep_pages[$];
  bit [47:0] gva;
  bit [31:0] data;
  bit [1:0]  status;
  watchdog_ns = 800_000.0;
  power_on();
  warm_pages();

  // Mid-traffic resets with reads outstanding and commands held
  for (int trial = 0; trial < 4; trial++) begin
    env.set_backpressure(10, 20, 20, 10, 10);
    env.set_latency(20, 80);
    stimulus.send_mixed(400, 10, 3, 10);
    stimulus.send_invalidation(2'(env.random.below(4)), stimulus.contexts[0], 48'h0);
    while (env.reads_outstanding < 4)
      @(posedge clk);
    cycles(env.random.below(200));
    #(real'(env.random.below(1000)) / 1000.0);
    core_reset_pulse(RESET_MINIMUM_NS);
    stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[1], 48'h0);
    wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
    env.request_queue.delete();
    wait_idle(50_000);
    configure_contexts();
    stimulus.send_mixed(300, 10, 3, 5);
    wait_idle(100_000);
  end

  // Register ring during a core reset answers not ready
  env.set_latency(2, 10);
  fork
    core_reset_pulse(600.0);
    begin
      #(100.0);
      register_access(RING_READ, REG_ID, 32'h0, data, status);
    end
  join
  wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
  if (status != RING_OK)
    fail($sformatf("register read after the core reset ended gave status %0d", status));
  configure_contexts();

  // Every set holds a page of the old tables; after the reset each lookup
  // from the first free cycle on must miss
  gva = stimulus.region_gva(stimulus.contexts[0]);
  for (int set = 0; set < 256; set++) begin
    gva[20:12] = {1'b0, 8'(set)};
    sweep_pages.push_back(stimulus.add_page(stimulus.contexts[0], gva, "every set"));
  end
  env.set_backpressure(0, 0, 0, 0, 0);
  foreach (sweep_pages[index])
    stimulus.send_page(sweep_pages[index], 1'b0);
  wait_idle(100_000);
  for (int round = 0; round < 2; round++) begin
    fork
      core_reset_pulse(RESET_MINIMUM_NS);
      begin
        #(20.0);
        foreach (sweep_pages[index])
          stimulus.retarget_leaf(sweep_pages[index]);
        foreach (sweep_pages[index])
          stimulus.send_page(sweep_pages[index], 1'b0);
      end
    join
    wait_idle(200_000);
    configure_contexts();
    foreach (sweep_pages[index])
      stimulus.send_page(sweep_pages[index], 1'b0);
    wait_idle(100_000);
  end
endtask

// ----------------------------------------------------------------------------
// Register bridge: each reset alone in every cycle of a transfer
// ----------------------------------------------------------------------------
localparam bit [15:0] SCRATCH_A = REG_LOOKUPS;
localparam bit [15:0] SCRATCH_B = REG_INVALIDATIONS;

task automatic bridge_trial(bit core_side, real offset_ns, bit write_transfer,
                            inout bit [31:0] value_a, inout bit [31:0] value_b);
  tb_ring_access access;
  bit [31:0]     written;
  bit [31:0]     data;
  bit [31:0]     expected;
  bit [31:0]     fresh;

  // The transfer, and a reset at an offset from its first byte
  written                = 32'(env.random.next());
  access                 = new(8'h0, {6'h0, write_transfer ? RING_WRITE : RING_READ}, SCRATCH_A, written);
  access.timeout_cycles  = 60;
  env.ring_stray_allowed = 1'b1;
  @(posedge ring_clk);
  fork
    begin
      if (offset_ns < 0.0)
        #(-offset_ns);
      ring_transfer(access);
    end
    begin
      if (offset_ns > 0.0)
        #(offset_ns);
      if (core_side)
        core_reset_pulse(RESET_MINIMUM_NS);
      else
        ring_reset_pulse(RESET_MINIMUM_NS);
    end
  join

  // The reply, as far as the reset lets one through
  if (!access.replied && core_side)
    fail($sformatf("bridge trial, core reset at %0.3f ns: no reply to %s", offset_ns, access.describe()));
  if (access.replied) begin
    if (!reply_well_formed(access, write_transfer ? RING_WRITE : RING_READ) || access.reply_status() > RING_NOT_READY)
      fail($sformatf("bridge trial at %0.3f ns: reply %016h to %s", offset_ns, access.reply, access.describe()));
    else if (access.reply_status() == RING_OK && !write_transfer && access.reply_data() != value_a &&
             !(core_side && access.reply_data() == 32'h0))
      fail($sformatf("bridge trial at %0.3f ns: read returned %08h, register held %08h",
                     offset_ns, access.reply_data(), value_a));
  end
  ring_cycles(12);
  env.ring_stray_allowed = 1'b0;
  if (core_side)
    wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);

  // Contents after the reset: a write answered not-ready, or lost with the
  // core reset, must never appear afterwards
  if (core_side)
    expected = (write_transfer && access.replied && access.reply_status() == RING_OK) ? written : 32'h0;
  else if (write_transfer && access.replied)
    expected = (access.reply_status() == RING_OK) ? written : value_a;
  else
    expected = value_a;
  register_read(SCRATCH_A, data);
  if (data != expected && !(data == 32'h0 && core_side) &&
      !(data == written && write_transfer && !core_side && !access.replied))
    fail($sformatf("bridge trial, %s reset at %0.3f ns: register reads %08h, expected %08h after reply %0d status %0d",
                   core_side ? "core" : "ring", offset_ns, data, expected, access.replied, access.reply_status()));
  if (core_side)
    value_b = 32'h0;
  expect_register(SCRATCH_B, value_b, 32'hFFFF_FFFF);

  // The bridge works again, and nothing is replayed over a later write
  fresh = 32'(env.random.next());
  register_write(SCRATCH_A, fresh);
  ring_cycles(20);
  expect_register(SCRATCH_A, fresh, 32'hFFFF_FFFF);
  value_a = fresh;
endtask

task automatic test_bridge_reset();
  tb_ring_access access;
  realtime       start;
  real           window_ns;
  real           step_ns;
  real           offset_ns;
  bit [31:0]     value_a;
  bit [31:0]     value_b;
  watchdog_ns = 3_000_000.0;
  power_on();

  // Length of one transfer, from its first byte to the end of its reply
  access = new(8'h0, {6'h0, RING_WRITE}, SCRATCH_A, 32'h1234_5678);
  @(negedge ring_clk);
  start = $realtime;
  ring_transfer(access);
  window_ns = $realtime - start + 20.0;
  step_ns   = core_period_ns;
  $display("BRIDGE transfer window %0.1f ns, reset every %0.3f ns", window_ns, step_ns);

  value_a = 32'(env.random.next());
  value_b = ~value_a;
  register_write(SCRATCH_A, value_a);
  register_write(SCRATCH_B, value_b);
  offset_ns = -RESET_MINIMUM_NS;
  while (offset_ns < window_ns) begin
    bridge_trial(1'b1, offset_ns, env.random.chance(80), value_a, value_b);
    bridge_trial(1'b0, offset_ns, env.random.chance(80), value_a, value_b);
    offset_ns += step_ns;
  end
endtask

// ----------------------------------------------------------------------------
// Both resets together, and the ring reset alone in mid-traffic
// ----------------------------------------------------------------------------
task automatic test_reset_both();
  tb_ring_access access;
  bit [31:0]     data;
  bit [1:0]      status;
  watchdog_ns = 1_500_000.0;
  power_on();
  warm_pages();

  for (int trial = 0; trial < 5; trial++) begin
    env.set_backpressure(10, 20, 20, 10, 10);
    env.set_latency(10, 60);
    register_write(REG_CONTROL, 32'h1);
    stimulus.send_mixed(300, 10, 3, 10);
    stimulus.send_invalidation(2'(env.random.below(4)), stimulus.contexts[2], 48'h0);
    cycles(200 + env.random.below(600));
    env.ring_stray_allowed = 1'b1;
    access                 = new(8'h0, {6'h0, RING_WRITE}, REG_CONTROL, 32'h1);
    access.timeout_cycles  = 60;
    fork
      ring_transfer(access);
      begin
        #(real'(env.random.below(200000)) / 1000.0);
        fork
          core_reset_pulse(RESET_MINIMUM_NS);
          begin
            #(real'(env.random.below(3000)) / 1000.0);
            ring_reset_pulse(RESET_MINIMUM_NS);
          end
        join
      end
    join
    env.request_queue.delete();
    wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
    ring_cycles(30);
    env.ring_stray_allowed = 1'b0;
    expect_register(REG_CONTROL, 32'h0, 32'h1);
    wait_idle(50_000);
    configure_contexts();
    stimulus.send_mixed(200, 10, 3, 5);
    wait_idle(100_000);
  end

  // The ring reset alone leaves translation traffic untouched
  register_write(REG_CONTROL, 32'h1);
  for (int trial = 0; trial < 4; trial++) begin
    stimulus.send_mixed(400, 10, 3, 5);
    cycles(100 + env.random.below(400));
    env.ring_stray_allowed = 1'b1;
    access                 = new(8'h0, {6'h0, RING_READ}, REG_CONTROL, 32'h0);
    access.timeout_cycles  = 60;
    fork
      ring_transfer(access);
      begin
        #(real'(env.random.below(150000)) / 1000.0);
        ring_reset_pulse(RESET_MINIMUM_NS);
      end
    join

    ring_cycles(30);
    env.ring_stray_allowed = 1'b0;
    expect_register(REG_CONTROL, 32'h1, 32'h1);

    // A packet in the first ring cycle after the ring domain leaves reset
    @(negedge ring_clk);
    ring_reset_pulse(RESET_MINIMUM_NS);
    ring_cycles(RING_RELEASE_EDGES);
    register_access(RING_READ, REG_CONTROL, 32'h0, data, status);
    if (status != RING_OK || data[0] != 1'b1)
      fail($sformatf("CONTROL read in the first cycle after a ring reset: status %0d data %08h", status, data));
    wait_idle(100_000);
  end
  check_short_ring_resets(16);
  check_fast_clock_resets(16);
  check_contexts();

  // Ring forwarding: a request for a node further on, and a response
  access = new(8'h2, {6'h0, RING_READ}, REG_ID, 32'h0);
  ring_transfer(access);
  if (!access.replied || access.reply_byte(0) != 8'h1 || access.reply_byte(1) != access.command ||
      access.reply_byte(2) != access.address[7:0])
    fail($sformatf("ring request with hop 2 not forwarded with hop 1: %016h", access.reply));
  access = new(8'h0, 8'h81, REG_ID, 32'hCAFE_F00D);
  ring_transfer(access);
  if (!access.replied || access.reply_byte(1) != 8'h81 || access.reply_data() != 32'hCAFE_F00D || access.reply_byte(0) != 8'h0)
    fail($sformatf("ring response not forwarded unchanged: %016h", access.reply));
  register_access(RING_READ, 16'h0FF0, 32'h0, data, status);
  if (status != RING_NO_REGISTER)
    fail($sformatf("read of an unmapped register gave status %0d", status));
  register_access(RING_READ, REG_CONTROL + 16'h2, 32'h0, data, status);
  if (status != RING_NO_REGISTER)
    fail($sformatf("unaligned read gave status %0d", status));
  register_access(2'd3, REG_CONTROL, 32'h0, data, status);
  if (status != RING_NO_REGISTER)
    fail($sformatf("operation 3 gave status %0d", status));

  // Read-only registers ignore writes, unlisted bits read 0
  register_write(REG_ID, 32'h0);
  expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
  register_write(REG_CONTROL, 32'hFFFF_FFFF);
  expect_register(REG_CONTROL, 32'h1, 32'hFFFF_FFFF);
  for (int word = 1; word < 4; word++) begin
    register_write(REG_CONTEXT_BASE + 16'h0F0 + 16'(4 * word), 32'hFFFF_FFFF);
    expect_register(REG_CONTEXT_BASE + 16'h0F0 + 16'(4 * word), tb_reference::context_mask(word), 32'hFFFF_FFFF);
    register_write(REG_CONTEXT_BASE + 16'h0F0 + 16'(4 * word), 32'h0);
  end
endtask

// ----------------------------------------------------------------------------
// Interleaved read data of several IDs with error responses
// ----------------------------------------------------------------------------
task automatic test_axi_errors();
  tb_page errors[$];
  watchdog_ns = 400_000.0;
  power_on();

  // Walks of several address spaces in step from empty walk caches, so that
  // walk-cache fills meet, then walks that use what those fills left
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(3, 3);
  for (int wave = 0; wave < 4; wave++) begin
    for (int index = 0; index < 12; index++)
      stimulus.send_page(stimulus.cold_page(stimulus.contexts[index % 4], wave % 2 == 0), 1'b0);
    wait_idle(50_000);
  end

  foreach (stimulus.fault_pages[index])
    if (stimulus.fault_pages[index].status == STATUS_BUS_ERROR)
      errors.push_back(stimulus.fault_pages[index]);
  env.set_backpressure(0, 5, 5, 20, 30);
  env.set_latency(1, 40);
  for (int round = 0; round < 8; round++) begin
    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 0)
        stimulus.send_page(stimulus.pick(errors), 1'b1);
      else
        stimulus.send_page(stimulus.cold_page(stimulus.contexts[env.random.below(5)], 1'b0), 1'b1);
    end
    wait_idle(100_000);
  end
  stimulus.send_mixed(800, 15, 2, 5);
  wait_idle(200_000);
  if (env.interleaved_beats < 20)
    fail($sformatf("scenario not reached: only %0d interleaved beats", env.interleaved_beats));
  if (env.scoreboard.status_count[STATUS_BUS_ERROR] < 40)
    fail("scenario not reached: too few bus errors");
  check_walks_go_on();
endtask

// ----------------------------------------------------------------------------
// Walks that go on from the beat holding their entry
// ----------------------------------------------------------------------------
// Every slot walks a page of the guest-only context whose leaf entry lies in
// beat 0 of its line, and the second beat of each leaf line is withheld. A
// walk needs nothing after its leaf entry, so every response must leave while
// those beats are still due. The long read latency keeps all slots busy at once.
task automatic check_walks_go_on();
  tb_context_setup setup;
  tb_page          pages[$];
  bit [47:0]       gva;
  bit [39:0]       leaf;
  int              responses;
  int              waited;

  setup = stimulus.contexts[4];
  env.set_backpressure(0, 0, 0, 0, 0);
  env.set_latency(40, 60);
  wait_idle(50_000);
  for (int index = 0; index < WALK_SLOTS; index++) begin
    gva     = stimulus.region_gva(setup);
    gva[14] = 1'b0;
    pages.push_back(stimulus.add_page(setup, gva, "first beat"));
    leaf = env.tables.guest_entry_address(setup, gva, 1);
    env.held_lines[leaf[39:6]] = 1'b1;
  end

  responses = env.scoreboard.responses;
  foreach (pages[index])
    stimulus.send_page(pages[index], 1'b1);
  waited = 0;
  while (env.scoreboard.responses < responses + pages.size() && waited < 5000) begin
    @(posedge clk);
    waited++;
  end
  if (env.scoreboard.responses < responses + pages.size())
    fail($sformatf("%0d of %0d walks ended while the second beats of their leaf lines were withheld",
                   env.scoreboard.responses - responses, pages.size()));
  else if (env.beats_withheld != pages.size())
    fail($sformatf("scenario not reached: %0d second beats withheld at the last response, expected %0d",
                   env.beats_withheld, pages.size()));
  env.held_lines.delete();
  wait_idle(50_000);
endtask

// ----------------------------------------------------------------------------
// Sustained mixed workload with the throughput window
// ----------------------------------------------------------------------------
task automatic test_workload();
  longint window_start;
  longint accepted_start;
  longint window_cycles;
  longint accepted;
  bit [31:0] data;
  watchdog_ns = 1_000_000.0;
  power_on();
  stimulus.add_shared_sets(24, 3);

  // Mixed traffic with every unit active; the response port is never
  // stalled, so every hit of the run counts towards the latency figure
  env.set_backpressure(5, 0, 5, 5, 5);
  env.set_latency(10, 40);
  warm_pages();
  for (int phase = 0; phase < 6; phase++) begin
    stimulus.send_mixed(1500, 4, 1, 3);
    cycles(300);
    stimulus.send_invalidation(2'(env.random.below(4)), stimulus.contexts[env.random.below(6)], stimulus.pick(stimulus.normal_pages).gva);
    register_read(REG_HITS, data);
    wait_idle(200_000);
  end

  // Throughput window: back-to-back hits, nothing else pending
  warm_pages();
  env.set_backpressure(0, 0, 0, 0, 0);
  accepted_start = env.requests_accepted;
  stimulus.send_hits(8000, 16'h0, 1'b0);
  while (env.requests_accepted == accepted_start)
    @(posedge clk);
  cycles(100);
  window_start   = env.cycle;
  accepted_start = env.requests_accepted;
  cycles(5000);
  window_cycles  = env.cycle - window_start;
  accepted       = env.requests_accepted - accepted_start;
  wait_idle(100_000);
  $display("FIGURE lookup_rate_pct %0d", (accepted * 100) / window_cycles);

  // Sustained traffic again
  env.set_backpressure(5, 0, 5, 5, 5);
  stimulus.send_mixed(3000, 4, 1, 3);
  wait_idle(200_000);
  $display("FIGURE hit_latency_max_cycles %0d", env.scoreboard.hit_latency_max);
  if (env.scoreboard.timed_hits < 5000)
    fail($sformatf("scenario not reached: only %0d timed hits", env.scoreboard.timed_hits));
endtask

// ----------------------------------------------------------------------------
// Everything at random
// ----------------------------------------------------------------------------
task automatic test_random();
  tb_page page;
  watchdog_ns = 1_000_000.0;
  power_on();
  warm_pages();
  for (int phase = 0; phase < 12; phase++) begin
    env.set_backpressure(env.random.below(50), env.random.below(50), env.random.below(60),
                         env.random.below(40), env.random.below(40));
    env.set_latency(1 + env.random.below(10), 10 + env.random.below(100));
    env.invalidation_wait = env.random.chance(50);
    stimulus.send_mixed(600, 10, 3, 5);
    repeat (env.random.below(3)) begin
      page = stimulus.pick(stimulus.normal_pages);
      if (page.setup.did != 16'h0055 && env.random.chance(50))
        stimulus.retarget_leaf(page);
      cycles(env.random.below(300));
      stimulus.send_invalidation(2'(env.random.below(4)), page.setup, page.gva);
    end
    wait_idle(300_000);
  end
  env.invalidation_wait = 1'b1;
  page = stimulus.pick(stimulus.normal_pages);
  stimulus.send_invalidation(SCOPE_DOMAIN, page.setup, page.gva);
  wait_idle(20_000);
  require_statuses(0, 7);
endtask
