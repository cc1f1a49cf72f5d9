diff -ruN eco1/tb/tb.sv review/tb/tb.sv
--- eco1/tb/tb.sv
+++ review/tb/tb.sv
@@ -494,6 +494,8 @@
       "region_fault_replay": test_region_fault_replay();
       "region_replay_walk":  test_region_replay_walk();
       "region_drain":        test_region_drain();
+      "region_event_hold":   test_region_event_hold();
+      "region_stream":       test_region_stream();
       "region_invalidate":   test_region_invalidate();
       "region_full":         test_region_full();
       "region_reset":        test_region_reset();
diff -ruN eco1/tb/tb_tests.svh review/tb/tb_tests.svh
--- eco1/tb/tb_tests.svh
+++ review/tb/tb_tests.svh
@@ -1768,6 +1768,22 @@
   return env.scoreboard.response_cycles[key].size();
 endfunction
 
+// Ordinary pages in sets that never held more pages than ways, filled now,
+// so that each of them hits
+task automatic certain_hits(int count, output tb_page hits[$]);
+  hits.delete();
+  foreach (stimulus.normal_pages[index])
+    if (hits.size() < count && !env.scoreboard.crowded_set(page_request(stimulus.normal_pages[index])))
+      hits.push_back(stimulus.normal_pages[index]);
+  foreach (hits[index])
+    stimulus.send_page(hits[index], 1'b0);
+  wait_idle(50_000);
+  foreach (hits[index])
+    if (!env.scoreboard.certain_hit(page_request(hits[index])))
+      fail($sformatf("scenario not reached: page %012h of did %04h is not a certain hit",
+                     hits[index].gva, hits[index].setup.did));
+endtask
+
 // Pages that have a response more than the count taken before
 function automatic int pages_answered(tb_page pages[$], int answered_before[$]);
   int answered;
@@ -1778,6 +1794,146 @@
   return answered;
 endfunction
 
+// A walk that ends in a guest leaf at level 2 (2 MB) or at level 3 (1 GB)
+// leaves no guest walk-cache entry for the region, so a request for another
+// page behind the same leaf starts its own walk at once
+task automatic region_large_leaf(tb_context_setup setup, int leaf_level);
+  bit [47:0] base;
+  bit [47:0] gva;
+  bit [63:0] leaf;
+  bit [27:0] gpa;
+  tb_page    first;
+  tb_page    second;
+  longint    first_response;
+  longint    second_start;
+
+  base = stimulus.region_gva(setup);
+  gva  = region_member(base, 0);
+  stimulus.mapped[{4'(setup.index), gva[47:12]}] = 1'b1;
+  env.tables.map_page(setup, gva, 64'h7, 64'h2, leaf_level, 1);
+  first = stimulus.new_page(setup, gva, "region leaf");
+
+  gva  = region_member(base, 1);
+  leaf = env.image.read_word(guest_line(first, leaf_level));
+  gpa  = (leaf_level == 3) ? {leaf[39:30], gva[29:12]} : {leaf[39:21], gva[20:12]};
+  stimulus.mapped[{4'(setup.index), gva[47:12]}] = 1'b1;
+  env.tables.host_map(setup.did, gpa, env.tables.random_host_page(), 1, 64'h2);
+  second = stimulus.new_page(setup, gva, "region leaf");
+
+  stimulus.send_page(first, 1'b0);
+  wait_line_read(guest_line(first, leaf_level), "of the first walk's guest leaf");
+  wait_reads(1);
+  stimulus.send_page(second, 1'b0);
+  wait_idle(50_000);
+
+  first_response = env.scoreboard.response_cycle(page_request(first));
+  second_start   = env.last_read_cycle(guest_line(second, 4));
+  if (second_start < 0 || second_start >= first_response)
+    fail($sformatf("region %07h, guest leaf at level %0d: second walk's level 4 guest read at edge %0d, not before the first response at %0d",
+                   base[47:21], leaf_level, second_start, first_response));
+endtask
+
+// With the event queue full and its port held, the first walk of a region
+// faults at level 1 after passing level 2 and keeps its slot. A miss for
+// every other page of the region and four hits elsewhere must all be
+// answered while the port stays held.
+task automatic region_event_hold();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          pages[$];
+  tb_page          hits[$];
+  int              answered_before[$];
+  int              first_before;
+  int              waited;
+
+  setup = stimulus.contexts[0];
+  certain_hits(4, hits);
+  base  = stimulus.region_gva(setup);
+  first = region_page(setup, base, 0);
+  for (int index = 1; index <= WALK_SLOTS; index++)
+    pages.push_back(region_page(setup, base, index));
+  env.tables.set_entry_bits(guest_line(first, 1), 64'h0, 64'h1);
+  foreach (hits[index])
+    pages.push_back(hits[index]);
+  foreach (pages[index])
+    answered_before.push_back(page_responses(pages[index]));
+  first_before = page_responses(first);
+
+  hold_low_slots(0);
+  stimulus.send_page(first, 1'b0);
+  wait_line_read(guest_line(first, 1), "of the first walk's level 1 guest entry");
+  cycles(2 * REGION_LATENCY);
+  foreach (pages[index])
+    stimulus.send_page(pages[index], 1'b0);
+
+  waited = 0;
+  while (pages_answered(pages, answered_before) < pages.size() && waited < 4000) begin
+    @(posedge clk);
+    waited++;
+  end
+  if (pages_answered(pages, answered_before) < pages.size())
+    fail($sformatf("region %07h: %0d of %0d requests answered within 4000 cycles while the faulting walk holds its slot",
+                   base[47:21], pages_answered(pages, answered_before), pages.size()));
+  if (page_responses(first) != first_before)
+    fail($sformatf("scenario not reached: the faulting walk of region %07h was answered with the event port held", base[47:21]));
+  env.event_hold = 1'b0;
+  wait_idle(50_000);
+endtask
+
+// 24 misses to other pages of a region arrive back to back once its walk
+// has passed level 2, and 8 hits follow them. Only half the replay queue
+// takes region waiters, so fe_req_ready is never low for long and the hits
+// are answered before the walk ends.
+localparam int STREAM_READY_LOW_MAXIMUM = 16;
+
+task automatic region_stream();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          hits[$];
+  int              low;
+  int              longest;
+  longint          start;
+  longint          first_response;
+  longint          last_hit;
+
+  setup = stimulus.contexts[0];
+  certain_hits(8, hits);
+  base  = stimulus.region_gva(setup);
+  first = region_page(setup, base, 0);
+  stimulus.send_page(first, 1'b0);
+  wait_past_level2(first, 1);
+  for (int index = 1; index <= WALK_SLOTS; index++)
+    stimulus.send_page(region_page(setup, base, index), 1'b0);
+  foreach (hits[index])
+    stimulus.send_page(hits[index], 1'b0);
+
+  start   = env.cycle;
+  low     = 0;
+  longest = 0;
+  while (env.request_queue.size() != 0 || env.request_held) begin
+    @(posedge clk);
+    low     = (fe_req_ready === 1'b1) ? 0 : low + 1;
+    longest = (low > longest) ? low : longest;
+  end
+  wait_idle(50_000);
+
+  first_response = env.scoreboard.response_cycle(page_request(first));
+  last_hit       = 0;
+  foreach (hits[index])
+    if (env.scoreboard.response_cycle(page_request(hits[index]), page_responses(hits[index]) - 1) > last_hit)
+      last_hit = env.scoreboard.response_cycle(page_request(hits[index]), page_responses(hits[index]) - 1);
+  $display("  region stream: fe_req_ready low for at most %0d cycles, last hit %0d cycles and first response %0d cycles after the stream began",
+           longest, last_hit - start, first_response - start);
+  if (longest > STREAM_READY_LOW_MAXIMUM)
+    fail($sformatf("region %07h: fe_req_ready low for %0d cycles in a row under 24 misses of the region, at most %0d allowed",
+                   base[47:21], longest, STREAM_READY_LOW_MAXIMUM));
+  if (last_hit >= first_response)
+    fail($sformatf("region %07h: last hit behind the misses answered at edge %0d, not before the region walk's response at %0d",
+                   base[47:21], last_hit, first_response));
+endtask
+
 // The region's last-level guest table moves and the domain is invalidated
 // while a request waits on the region walk. Its own walk starts after the
 // command, so it must read the moved table and get the new translation.
@@ -1926,6 +2082,8 @@
   region_after_step(stimulus.contexts[4], 3);
   region_after_step(stimulus.contexts[4], 4);
   region_host_only();
+  region_large_leaf(stimulus.contexts[0], 2);
+  region_large_leaf(stimulus.contexts[0], 3);
   region_every_slot();
 endtask
 
@@ -1960,6 +2118,16 @@
   region_drain();
 endtask
 
+task automatic test_region_event_hold();
+  region_start();
+  region_event_hold();
+endtask
+
+task automatic test_region_stream();
+  region_start();
+  region_stream();
+endtask
+
 task automatic test_region_invalidate();
   region_start();
   region_invalidate();
@@ -1983,6 +2151,8 @@
   test_region_fault_replay();
   test_region_replay_walk();
   test_region_drain();
+  test_region_event_hold();
+  test_region_stream();
   test_region_invalidate();
   test_region_full();
   test_region_reset();
