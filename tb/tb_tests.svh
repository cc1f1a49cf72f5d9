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
