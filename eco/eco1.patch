diff --git a/design.json b/design.json
index 1ea9ee8..98ed671 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=translate +seed=1",
       "+test=invalidate +seed=2",
       "+test=backpressure +seed=3",
-      "+test=fill_race +seed=4",
+      "+test=fill_race,region_merge +seed=4",
       "+test=core_reset +seed=5",
       "+test=bridge_reset +seed=6",
       "+test=reset_both +seed=7",
diff --git a/rtl/djembe_ptw.sv b/rtl/djembe_ptw.sv
index fc2b7fc..845b883 100644
--- a/rtl/djembe_ptw.sv
+++ b/rtl/djembe_ptw.sv
@@ -129,6 +129,7 @@ module djembe_ptw
   request_t                              compare_request;
   logic                                  decide_valid;
   logic                                  decide_miss;
+  logic                                  decide_replay;
   logic                                  merge_valid;
   logic [SLOT_BITS-1:0]                  merge_index;
   logic                                  park_valid;
@@ -249,6 +250,7 @@ module djembe_ptw
     .compare_request         (compare_request),
     .decide_valid            (decide_valid),
     .decide_miss             (decide_miss),
+    .decide_replay           (decide_replay),
     .complete_valid          (complete_valid),
     .complete_request        (complete_request),
     .complete_outcome        (complete_outcome),
@@ -277,6 +279,7 @@ module djembe_ptw
     .compare_request         (compare_request),
     .decide_valid            (decide_valid),
     .decide_miss             (decide_miss),
+    .decide_replay           (decide_replay),
     .merge_valid             (merge_valid),
     .merge_index             (merge_index),
     .park_valid              (park_valid),
diff --git a/rtl/ptw_lookup.sv b/rtl/ptw_lookup.sv
index b5c2ffa..08968b4 100644
--- a/rtl/ptw_lookup.sv
+++ b/rtl/ptw_lookup.sv
@@ -32,6 +32,7 @@ module ptw_lookup
   output request_t             compare_request,
   output logic                 decide_valid,
   output logic                 decide_miss,
+  output logic                 decide_replay,
 
   input  logic                 complete_valid,
   input  request_t             complete_request,
@@ -561,10 +562,11 @@ module ptw_lookup
 
   assign l3_response_data = l3_lookup ? lookup_response : fill_response_q;
 
-  assign decide_valid = l3_lookup;
-  assign decide_miss  = !l3_hit;
-  assign count_hit    = l3_lookup && l3_hit;
-  assign count_miss   = l3_lookup && !l3_hit;
+  assign decide_valid  = l3_lookup;
+  assign decide_miss   = !l3_hit;
+  assign decide_replay = (l3_kind_q == PASS_REPLAY);
+  assign count_hit     = l3_lookup && l3_hit;
+  assign count_miss    = l3_lookup && !l3_hit;
 
   // Probe result: the way that holds the page, else an empty way, else the victim
   logic [1:0] probe_way;
diff --git a/rtl/ptw_slot_table.sv b/rtl/ptw_slot_table.sv
index e7772fb..2359296 100644
--- a/rtl/ptw_slot_table.sv
+++ b/rtl/ptw_slot_table.sv
@@ -13,6 +13,7 @@ module ptw_slot_table
   input  request_t                         compare_request,
   input  logic                             decide_valid,
   input  logic                             decide_miss,
+  input  logic                             decide_replay,
   output logic                             merge_valid,
   output logic [SLOT_BITS-1:0]             merge_index,
   output logic                             park_valid,
@@ -223,10 +224,11 @@ module ptw_slot_table
   end
 
   // ---------------------------------------------------------------------------
-  // L3: exact-first merge, else allocate, else park
+  // L3: exact-first merge, else region merge, else allocate, else park
   // ---------------------------------------------------------------------------
 
   logic [WALK_SLOTS-1:0] exact_match;
+  logic [WALK_SLOTS-1:0] region_attach;
 
   (* keep *) logic [WALK_SLOTS-1:0] slot_region_match;
   (* keep *) logic [WALK_SLOTS-1:0] slot_page_match;
@@ -237,14 +239,24 @@ module ptw_slot_table
     assign slot_page_match[s]            = page_q[s] || ahead_page_q[s];
     assign slot_guest_past_level2_net[s] = slot_guest_past_level2[s];
     assign exact_match[s]                = slot_region_match[s] && slot_page_match[s];
+    assign region_attach[s]              = slot_region_match[s] && slot_guest_past_level2_net[s];
   end
 
   logic       exact_found;
   logic [5:0] exact_first;
+  logic       region_found;
+  logic [5:0] region_first;
+  logic       merge_found;
 
   assign exact_first = first_set(32'(exact_match));
   assign exact_found = exact_first[5];
-  assign merge_index = exact_first[4:0];
+
+  // A replay never attaches by region, so that it starts its own walk
+  assign region_first = first_set(32'(region_attach));
+  assign region_found = region_first[5] && !decide_replay;
+
+  assign merge_found = exact_found || region_found;
+  assign merge_index = exact_found ? exact_first[4:0] : region_first[4:0];
 
   // Only the allocation one stage ahead can take the first free slot
   logic use_first;
@@ -253,9 +265,9 @@ module ptw_slot_table
 
   assign use_first  = |first_onehot_q && !(|(first_onehot_q & ahead_bypass));
   assign free_found = use_first || second_found_q;
-  assign decide_new = decide_valid && decide_miss && !exact_found;
+  assign decide_new = decide_valid && decide_miss && !merge_found;
 
-  assign merge_valid  = decide_valid && decide_miss && exact_found;
+  assign merge_valid  = decide_valid && decide_miss && merge_found;
   assign alloc_valid  = decide_new && free_found;
   assign park_valid   = decide_new && !free_found;
   assign alloc_onehot = {WALK_SLOTS{alloc_valid}} & (use_first ? first_onehot_q : second_onehot_q);
diff --git a/tb/tb.sv b/tb/tb.sv
index c4cf8ff..d04fefc 100644
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -64,6 +64,7 @@ module tb;
   longint unsigned seed           = 1;
   string           test_name      = "translate";
   real             watchdog_ns    = 2_000_000.0;
+  bit              block_powered;
 
   bit              settings_ready;
 
@@ -474,22 +475,45 @@ module tb;
   // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
+  task automatic run_test(string name);
+    case (name)
+      "translate":           test_translate();
+      "invalidate":          test_invalidate();
+      "backpressure":        test_backpressure();
+      "fill_race":           test_fill_race();
+      "core_reset":          test_core_reset();
+      "bridge_reset":        test_bridge_reset();
+      "reset_both":          test_reset_both();
+      "axi_errors":          test_axi_errors();
+      "workload":            test_workload();
+      "random":              test_random();
+      "region_level2":       test_region_level2();
+      "region_space":        test_region_space();
+      "region_exact_first":  test_region_exact_first();
+      "region_fault_order":  test_region_fault_order();
+      "region_fault_replay": test_region_fault_replay();
+      "region_replay_walk":  test_region_replay_walk();
+      "region_drain":        test_region_drain();
+      "region_invalidate":   test_region_invalidate();
+      "region_full":         test_region_full();
+      "region_reset":        test_region_reset();
+      "region_merge":        test_region_merge();
+      default:               fail($sformatf("no test named %s", name));
+    endcase
+  endtask
+
+  // A run may name several tests, separated by commas, which run in turn after
+  // one power-on. Only the first of them may be a test that powers on itself.
   initial begin
+    int start;
     wait (settings_ready);
     $display("TEST %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
-    case (test_name)
-      "translate":    test_translate();
-      "invalidate":   test_invalidate();
-      "backpressure": test_backpressure();
-      "fill_race":    test_fill_race();
-      "core_reset":   test_core_reset();
-      "bridge_reset": test_bridge_reset();
-      "reset_both":   test_reset_both();
-      "axi_errors":   test_axi_errors();
-      "workload":     test_workload();
-      "random":       test_random();
-      default:        fail($sformatf("no test named %s", test_name));
-    endcase
+    start = 0;
+    for (int index = 0; index <= test_name.len(); index++)
+      if (index == test_name.len() || test_name[index] == ",") begin
+        run_test(test_name.substr(start, index - 1));
+        start = index + 1;
+      end
     finish_run();
   end
 
diff --git a/tb/tb_axi_memory.sv b/tb/tb_axi_memory.sv
index 0ddff6f..7a888e6 100644
--- a/tb/tb_axi_memory.sv
+++ b/tb/tb_axi_memory.sv
@@ -95,8 +95,12 @@ module tb_axi_memory (
         env.reads_outstanding++;
         if (env.line_reads.exists(axi_araddr[39:6]))
           env.line_reads[axi_araddr[39:6]]++;
-        else
-          env.line_reads[axi_araddr[39:6]] = 1;
+        else begin
+          env.line_reads[axi_araddr[39:6]]      = 1;
+          env.line_first_read[axi_araddr[39:6]] = env.cycle;
+          env.line_first_id[axi_araddr[39:6]]   = int'(axi_arid);
+        end
+        env.line_last_read[axi_araddr[39:6]] = env.cycle;
       end
 
       if (presenting && axi_rready === 1'b1) begin
diff --git a/tb/tb_env.svh b/tb/tb_env.svh
index a19159b..605841e 100644
--- a/tb/tb_env.svh
+++ b/tb/tb_env.svh
@@ -49,6 +49,9 @@ class tb_env;
   int              line_reads [bit [33:0]];
   bit              held_lines [bit [33:0]];   // second beat withheld while listed
   int              beats_withheld;
+  longint          line_first_read [bit [33:0]];
+  longint          line_last_read [bit [33:0]];
+  int              line_first_id [bit [33:0]];
 
   // Register ring
   tb_ring_access   ring_queue[$];
@@ -88,4 +91,24 @@ class tb_env;
     return 0;
   endfunction
 
+  // Cycle of the first and of the latest read of a line, -1 if never read
+  function longint first_read_cycle(bit [39:0] address);
+    if (line_first_read.exists(address[39:6]))
+      return line_first_read[address[39:6]];
+    return -1;
+  endfunction
+
+  function longint last_read_cycle(bit [39:0] address);
+    if (line_last_read.exists(address[39:6]))
+      return line_last_read[address[39:6]];
+    return -1;
+  endfunction
+
+  // Read ID, and so the walk slot, of the first read of a line
+  function int first_read_id(bit [39:0] address);
+    if (line_first_id.exists(address[39:6]))
+      return line_first_id[address[39:6]];
+    return -1;
+  endfunction
+
 endclass
diff --git a/tb/tb_pkg.sv b/tb/tb_pkg.sv
index 906c38b..4e7044f 100644
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -61,6 +61,7 @@ package tb_pkg;
   localparam int    TLB_SETS                  = 256;
   localparam int    TLB_WAYS                  = 4;
   localparam int    EVENT_QUEUE_DEPTH         = 4;
+  localparam int    RESPONSE_CREDITS          = 6;
   localparam int    WALK_SLOTS                = 24;
   localparam real   RESET_MINIMUM_NS          = 80.0;
   localparam real   RING_PERIOD_NS            = 10.0;
diff --git a/tb/tb_scoreboard.svh b/tb/tb_scoreboard.svh
index 6b85dc5..70af555 100644
--- a/tb/tb_scoreboard.svh
+++ b/tb/tb_scoreboard.svh
@@ -75,6 +75,10 @@ class tb_scoreboard;
   bit [11:0]      hit_watch[$];
   bit [3:0]       event_kinds[$];
 
+  // Edges at which the responses and fault records of each page were sampled
+  longint         response_cycles [bit [71:0]][$];
+  longint         event_cycles [bit [71:0]][$];
+
   // Statistics
   int             status_count [16];
   int             fault_seen [8][2][4];
@@ -101,6 +105,19 @@ class tb_scoreboard;
     return {request.did, request.pasid, request.gva[47:20]};
   endfunction
 
+  // The n-th response or fault record of a page, -1 if there was none
+  function longint response_cycle(request_t request, int index = 0);
+    if (!response_cycles.exists(page_key(request)) || response_cycles[page_key(request)].size() <= index)
+      return -1;
+    return response_cycles[page_key(request)][index];
+  endfunction
+
+  function longint event_cycle(request_t request, int index = 0);
+    if (!event_cycles.exists(page_key(request)) || event_cycles[page_key(request)].size() <= index)
+      return -1;
+    return event_cycles[page_key(request)][index];
+  endfunction
+
   // --------------------------------------------------------------------------
   // Tags
   // --------------------------------------------------------------------------
@@ -272,6 +289,7 @@ class tb_scoreboard;
     else if (matched > 0)
       old_results++;
     status_count[status]++;
+    response_cycles[page_key(entry.request)].push_back(cycle);
     entry.responded       = 1'b1;
     entry.response_status = status;
     entry.response_cycle  = cycle;
@@ -336,13 +354,13 @@ class tb_scoreboard;
       fail($sformatf("event %032h has bits 127:115 set", data));
     event_kinds.push_back(data[3:0]);
     case (data[3:0])
-      EVENT_WALK_FAULT:   fault_event(data);
+      EVENT_WALK_FAULT:   fault_event(data, cycle);
       EVENT_INVALIDATION: completion(data, cycle);
       default:            fail($sformatf("event %032h has kind %0d", data, data[3:0]));
     endcase
   endfunction
 
-  function void fault_event(bit [127:0] data);
+  function void fault_event(bit [127:0] data, longint cycle);
     bit [11:0]     tag;
     bit [3:0]      status;
     tb_outstanding entry;
@@ -373,6 +391,7 @@ class tb_scoreboard;
       fail($sformatf("fault event for %s: seen status %0d stage %0d level %0d, expected %s",
                      describe_request(entry.request), status, data[8], data[10:9], describe_result(list[0])));
     fault_seen[status[2:0]][data[8]][data[10:9]]++;
+    event_cycles[page_key(entry.request)].push_back(cycle);
 
     if (entry.responded) begin
       if (entry.response_status != status)
diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
index 47b5854..6d3089b 100644
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -44,6 +44,7 @@ task automatic power_on();
   wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
   expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
   configure_contexts();
+  block_powered = 1'b1;
 endtask
 
 // Counters since the last core reset, with the block idle
@@ -1325,3 +1326,664 @@ task automatic test_random();
   wait_idle(20_000);
   require_statuses(0, 7);
 endtask
+
+// ----------------------------------------------------------------------------
+// Merge by 2 MB region
+// ----------------------------------------------------------------------------
+// Each case walks in a region of its own, which no walk cache holds yet, with
+// nothing else in flight and a fixed read latency, so that the step a walk
+// has reached is seen at the read port.
+localparam int REGION_LATENCY = 40;
+
+task automatic region_start();
+  if (!block_powered)
+    power_on();
+  watchdog_ns = $realtime + 400_000.0;
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(REGION_LATENCY, REGION_LATENCY);
+  wait_idle(200_000);
+endtask
+
+function automatic request_t page_request(tb_page page);
+  return stimulus.request_for(page.setup, page.gva);
+endfunction
+
+// Pages of one region lie 40 entries apart, so each has a level 1 guest
+// entry line of its own
+function automatic bit [47:0] region_member(bit [47:0] base, int index);
+  bit [47:0] gva;
+  gva        = base;
+  gva[20:12] = 9'(5 + 40 * index);
+  return gva;
+endfunction
+
+function automatic tb_page region_page(tb_context_setup setup, bit [47:0] base, int index);
+  return stimulus.add_page(setup, region_member(base, index), "region");
+endfunction
+
+function automatic bit [39:0] guest_line(tb_page page, int level);
+  return env.tables.guest_entry_address(page.setup, page.gva, level);
+endfunction
+
+function automatic bit [39:0] host_line(tb_page page, int level);
+  return env.tables.host_entry_address(page.setup.did, page.gva[39:12], level);
+endfunction
+
+task automatic wait_line_read(bit [39:0] address, string what);
+  int count;
+  int waited;
+  count  = env.line_read_count(address);
+  waited = 0;
+  while (env.line_read_count(address) == count && waited < 20_000) begin
+    @(posedge clk);
+    waited++;
+  end
+  if (waited >= 20_000)
+    fail($sformatf("scenario not reached: no read of line %010h %s", address, what));
+endtask
+
+task automatic wait_reads(int count);
+  int start;
+  int waited;
+  start  = env.reads_total;
+  waited = 0;
+  while (env.reads_total < start + count && waited < 20_000) begin
+    @(posedge clk);
+    waited++;
+  end
+  if (waited >= 20_000)
+    fail($sformatf("scenario not reached: fewer than %0d reads", count));
+endtask
+
+// Both walks of a region have checked their level 2 entry once each of them
+// has issued the read that follows it
+task automatic wait_past_level2(tb_page page, int walks);
+  int count;
+  count = env.line_read_count(guest_line(page, 2));
+  while (env.line_read_count(guest_line(page, 2)) < count + walks)
+    wait_line_read(guest_line(page, 2), "of the level 2 guest entry");
+  wait_reads(walks);
+endtask
+
+// With the event port held the block is not idle, so only the two pages are
+// waited for
+task automatic wait_answered(tb_page first, tb_page second);
+  int waited;
+  waited = 0;
+  while ((env.scoreboard.response_cycle(page_request(first)) < 0 ||
+          env.scoreboard.response_cycle(page_request(second)) < 0) && waited < 20_000) begin
+    @(posedge clk);
+    waited++;
+  end
+  if (waited >= 20_000)
+    fail($sformatf("pages %012h and %012h not answered within %0d cycles", first.gva, second.gva, waited));
+endtask
+
+// Slots 0 to count-1 are held by walks of a DID and PASID that no context
+// matches. Their fault records wait behind four that fill the event queue,
+// whose port is held, so the next walk takes slot count.
+task automatic hold_low_slots(int count);
+  tb_context_setup absent;
+  bit [47:0]       gva;
+  absent         = stimulus.absent_contexts[0];
+  env.event_hold = 1'b1;
+  for (int round = 0; round < 2; round++) begin
+    for (int index = 0; index < ((round == 0) ? EVENT_QUEUE_DEPTH : count); index++) begin
+      gva        = 48'h0;
+      gva[21:12] = 10'(32 * round + index);
+      stimulus.send(stimulus.request_for(absent, gva));
+    end
+    cycles(100);
+  end
+endtask
+
+// A page walked in a region of its own, whose guest physical page a later
+// walk can name so that its final host translation hits the host walk cache
+task automatic cached_gpa(tb_context_setup setup, output bit [27:0] gpa);
+  tb_page    warm;
+  bit [63:0] leaf;
+  warm = region_page(setup, stimulus.region_gva(setup), 0);
+  stimulus.send_page(warm, 1'b0);
+  wait_idle(50_000);
+  leaf = env.image.read_word(guest_line(warm, 1));
+  gpa  = leaf[39:12];
+endtask
+
+// A second request to the region, sent when the first walk has reached a
+// step: 0 back to back, 1 after its level 4 guest read, 2 after its level 3
+// read, 3 after its level 2 read has left and before the data returns, 4
+// once it has checked the level 2 entry, 5 after its first read when a
+// walk of the region has filled the guest walk cache before. A first_slot
+// of 0 or more means that the slots below it are held, so the first walk
+// must take that slot and only the two pages are waited for.
+task automatic region_after_step(tb_context_setup setup, int step, int first_slot = -1);
+  bit [47:0] base;
+  tb_page    first;
+  tb_page    second;
+  bit [39:0] top_line;
+  int        top_reads;
+  int        reads;
+  longint    first_response;
+  longint    second_response;
+  longint    second_leaf;
+  bit        attach;
+
+  base   = stimulus.region_gva(setup);
+  first  = region_page(setup, base, 0);
+  second = region_page(setup, base, 1);
+  attach = step >= 4;
+  if (step == 5) begin
+    stimulus.send_page(region_page(setup, base, 2), 1'b0);
+    wait_idle(50_000);
+  end
+  top_line  = guest_line(first, 3);
+  top_reads = env.line_read_count(top_line);
+
+  stimulus.send_page(first, 1'b0);
+  if (step == 5)
+    wait_reads(1);
+  if (step >= 1 && step <= 4)
+    wait_line_read(guest_line(first, 4), "of the first walk's level 4 guest entry");
+  if (step >= 2 && step <= 4)
+    wait_line_read(guest_line(first, 3), "of the first walk's level 3 guest entry");
+  if (step >= 3 && step <= 4)
+    wait_line_read(guest_line(first, 2), "of the first walk's level 2 guest entry");
+  if (step == 4)
+    wait_reads(1);
+  stimulus.send_page(second, 1'b0);
+  if (first_slot >= 0)
+    wait_answered(first, second);
+  else
+    wait_idle(50_000);
+  if (first_slot >= 0 && env.first_read_id(top_line) != first_slot)
+    fail($sformatf("scenario not reached: first walk of region %07h in slot %0d, not %0d", base[47:21],
+                   env.first_read_id(top_line), first_slot));
+
+  first_response  = env.scoreboard.response_cycle(page_request(first));
+  second_response = env.scoreboard.response_cycle(page_request(second));
+  second_leaf     = env.first_read_cycle(guest_line(second, 1));
+  reads           = env.line_read_count(top_line) - top_reads;
+  if (attach && (reads != ((step == 5) ? 0 : 1) || second_leaf <= first_response || second_response <= first_response))
+    fail($sformatf("did %04h region %07h, second request at step %0d must wait on the first walk: level 3 reads %0d, first response at edge %0d, second walk's level 1 read at %0d, second response at %0d",
+                   setup.did, base[47:21], step, reads, first_response, second_leaf, second_response));
+  if (!attach && reads != 2)
+    fail($sformatf("did %04h region %07h, second request at step %0d must start its own walk: level 3 line read %0d times, expected 2",
+                   setup.did, base[47:21], step, reads));
+endtask
+
+// With the guest stage disabled a walk never passes level 2, so a request of
+// its region starts its own walk at any step
+task automatic region_host_only();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          second;
+  longint          first_response;
+  longint          second_start;
+
+  setup  = stimulus.contexts[3];
+  base   = stimulus.region_gva(setup);
+  first  = region_page(setup, base, 0);
+  second = region_page(setup, base, 1);
+  stimulus.send_page(first, 1'b0);
+  wait_line_read(host_line(first, 3), "of the first walk's level 3 host entry");
+  stimulus.send_page(second, 1'b0);
+  wait_idle(50_000);
+
+  first_response = env.scoreboard.response_cycle(page_request(first));
+  second_start   = env.last_read_cycle(host_line(second, 4));
+  if (second_start >= first_response)
+    fail($sformatf("host-only region %07h: second walk's first read at edge %0d, after the first response at %0d",
+                   base[47:21], second_start, first_response));
+endtask
+
+// Requests of the region under another PASID of the domain and under another
+// domain start their own walks, while one of the same address space waits
+task automatic region_other_spaces();
+  tb_context_setup nested;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          same;
+  tb_page          others[2];
+  longint          first_response;
+  longint          start;
+
+  nested    = stimulus.contexts[0];
+  base      = stimulus.region_gva(nested);
+  first     = region_page(nested, base, 0);
+  same      = region_page(nested, base, 1);
+  others[0] = region_page(stimulus.contexts[1], base, 2);
+  others[1] = region_page(stimulus.contexts[2], base, 3);
+
+  stimulus.send_page(first, 1'b0);
+  wait_past_level2(first, 1);
+  stimulus.send_page(others[0], 1'b0);
+  stimulus.send_page(others[1], 1'b0);
+  stimulus.send_page(same, 1'b0);
+  wait_idle(50_000);
+
+  first_response = env.scoreboard.response_cycle(page_request(first));
+  foreach (others[index]) begin
+    start = env.last_read_cycle(guest_line(others[index], 4));
+    if (start < 0 || start >= first_response)
+      fail($sformatf("did %04h pasid %05h, region %07h of did %04h pasid %05h: walk started at edge %0d, not before the first response at %0d",
+                     others[index].setup.did, others[index].setup.pasid, base[47:21], nested.did, nested.pasid,
+                     start, first_response));
+  end
+  if (env.first_read_cycle(guest_line(same, 1)) <= first_response)
+    fail($sformatf("region %07h: request of the same address space walked at edge %0d, before the first response at %0d",
+                   base[47:21], env.first_read_cycle(guest_line(same, 1)), first_response));
+endtask
+
+// Two walks of one region, the lower slot with the longer walk. A request for
+// the page of the upper slot matches it exactly and the lower one by region,
+// and must wait on the upper one.
+task automatic region_exact_first();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  bit [27:0]       gpa;
+  tb_page          long_walk;
+  tb_page          short_walk;
+  longint          long_response;
+  longint          short_response;
+  longint          repeat_response;
+
+  setup = stimulus.contexts[0];
+  cached_gpa(setup, gpa);
+  base       = stimulus.region_gva(setup);
+  long_walk  = region_page(setup, base, 0);
+  short_walk = stimulus.alias_page(setup, region_member(base, 1), gpa);
+  stimulus.send_page(long_walk, 1'b0);
+  stimulus.send_page(short_walk, 1'b0);
+  wait_past_level2(long_walk, 2);
+  stimulus.send_page(short_walk, 1'b1);
+  wait_idle(50_000);
+
+  long_response   = env.scoreboard.response_cycle(page_request(long_walk));
+  short_response  = env.scoreboard.response_cycle(page_request(short_walk), 0);
+  repeat_response = env.scoreboard.response_cycle(page_request(short_walk), 1);
+  if (repeat_response < 0 || repeat_response <= short_response || repeat_response >= long_response)
+    fail($sformatf("region %07h: exact match answered at edge %0d, expected after its walk at %0d and before the region match's walk at %0d",
+                   base[47:21], repeat_response, short_response, long_response));
+  if (env.line_read_count(guest_line(short_walk, 1)) != 1)
+    fail($sformatf("region %07h: page of the exact match walked %0d times", base[47:21],
+                   env.line_read_count(guest_line(short_walk, 1))));
+endtask
+
+// A request attached by region, with a fault in the first walk, in its own
+// walk, or in both: 0 the attached page faults, 1 the first walk faults and a
+// request for its page attaches exactly, 2 both fault
+task automatic region_fault_order(int kind);
+  tb_context_setup setup;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          second;
+  bit              first_faults;
+  bit              second_faults;
+  int              top_reads;
+  longint          first_response;
+  longint          second_response;
+  longint          first_event;
+  longint          second_event;
+
+  setup         = stimulus.contexts[0];
+  base          = stimulus.region_gva(setup);
+  first         = region_page(setup, base, 0);
+  second        = region_page(setup, base, 1);
+  first_faults  = kind != 0;
+  second_faults = kind != 1;
+  if (first_faults)
+    env.tables.set_entry_bits(guest_line(first, 1), 64'h0, 64'h1);
+  if (second_faults)
+    env.tables.set_entry_bits(guest_line(second, 1), 64'h0, 64'h1);
+  top_reads = env.line_read_count(guest_line(first, 3));
+
+  stimulus.send_page(first, 1'b0);
+  wait_past_level2(first, 1);
+  stimulus.send_page(second, 1'b0);
+  if (kind == 1)
+    stimulus.send_page(first, 1'b1);
+  wait_idle(50_000);
+
+  first_response  = env.scoreboard.response_cycle(page_request(first));
+  second_response = env.scoreboard.response_cycle(page_request(second));
+  first_event     = env.scoreboard.event_cycle(page_request(first));
+  second_event    = env.scoreboard.event_cycle(page_request(second));
+  if (second_response <= first_response)
+    fail($sformatf("region %07h, case %0d: attached request answered at edge %0d, not after the first at %0d",
+                   base[47:21], kind, second_response, first_response));
+  if (second_faults && (second_event <= first_response || (first_faults && second_event <= first_event)))
+    fail($sformatf("region %07h, case %0d: attached request's fault record at edge %0d, first response at %0d, first record at %0d",
+                   base[47:21], kind, second_event, first_response, first_event));
+  if (first_faults && first_event < 0)
+    fail($sformatf("region %07h, case %0d: no fault record of the first walk", base[47:21], kind));
+  if (env.line_read_count(guest_line(first, 3)) - top_reads != 1)
+    fail($sformatf("region %07h, case %0d: %0d walks from the top, expected only the first", base[47:21], kind,
+                   env.line_read_count(guest_line(first, 3)) - top_reads));
+  if (kind == 1 && env.scoreboard.event_cycle(page_request(first), 1) < 0)
+    fail($sformatf("region %07h: the request attached exactly to the faulting walk gave no fault record of its own", base[47:21]));
+endtask
+
+// The attached request is replayed when the short walk of the lower slot
+// ends, and walks on its own while the long walk of the region still runs
+task automatic region_replay_walk();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  bit [27:0]       gpa;
+  tb_page          short_walk;
+  tb_page          long_walk;
+  tb_page          attached;
+  longint          short_response;
+  longint          long_response;
+  longint          attached_start;
+
+  setup = stimulus.contexts[0];
+  cached_gpa(setup, gpa);
+  base       = stimulus.region_gva(setup);
+  short_walk = stimulus.alias_page(setup, region_member(base, 0), gpa);
+  long_walk  = region_page(setup, base, 1);
+  attached   = region_page(setup, base, 2);
+  stimulus.send_page(short_walk, 1'b0);
+  stimulus.send_page(long_walk, 1'b0);
+  wait_past_level2(short_walk, 2);
+  stimulus.send_page(attached, 1'b0);
+  wait_idle(50_000);
+
+  short_response = env.scoreboard.response_cycle(page_request(short_walk));
+  long_response  = env.scoreboard.response_cycle(page_request(long_walk));
+  attached_start = env.first_read_cycle(guest_line(attached, 1));
+  if (attached_start <= short_response || attached_start >= long_response)
+    fail($sformatf("region %07h: replayed request walked at edge %0d, expected between the short walk's response at %0d and the long walk's at %0d",
+                   base[47:21], attached_start, short_response, long_response));
+endtask
+
+// A request attached by region holds no slot. With four responses held at
+// the port and the front end idle, its replay finds no response credit once
+// the first walk's response has taken one, so the busy slot count reads 0
+// while it still waits to start its walk.
+task automatic region_drain();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          second;
+  tb_page          hits[$];
+  bit [31:0]       status;
+  longint          status_cycle;
+  int              tries;
+
+  setup = stimulus.contexts[0];
+  for (int index = 0; index < RESPONSE_CREDITS - 2; index++)
+    hits.push_back(region_page(setup, stimulus.region_gva(setup), 2 + index));
+  foreach (hits[index])
+    stimulus.send_page(hits[index], 1'b0);
+  wait_idle(50_000);
+
+  base   = stimulus.region_gva(setup);
+  first  = region_page(setup, base, 0);
+  second = region_page(setup, base, 1);
+  stimulus.send_page(first, 1'b0);
+  wait_past_level2(first, 1);
+  env.response_hold = 1'b1;
+  foreach (hits[index])
+    stimulus.send_page(hits[index], 1'b0);
+  stimulus.send_page(second, 1'b0);
+
+  tries = 0;
+  do begin
+    register_read(REG_STATUS, status);
+    status_cycle = env.cycle;
+    tries++;
+  end while (status[12:8] != 5'd0 && tries < 40);
+  if (status[12:8] != 5'd0)
+    fail($sformatf("region %07h: busy slot count still %0d with the response port held", base[47:21], status[12:8]));
+  else if (env.first_read_cycle(guest_line(second, 1)) >= 0)
+    fail($sformatf("region %07h: attached request walked before its replay could take a response credit", base[47:21]));
+  env.response_hold = 1'b0;
+  wait_idle(50_000);
+  if (env.first_read_cycle(guest_line(second, 1)) <= status_cycle)
+    fail($sformatf("region %07h: attached request walked at edge %0d, before the busy count read 0 at %0d",
+                   base[47:21], env.first_read_cycle(guest_line(second, 1)), status_cycle));
+endtask
+
+// The first walk in every slot, before and after its level 2 check. The
+// second request of the earlier case walked in the next slot, so each slot's
+// level signal is set from a previous walk when that slot is allocated.
+task automatic region_every_slot();
+  for (int slot_index = 0; slot_index < WALK_SLOTS; slot_index++)
+    for (int step = 3; step <= 4; step++)
+      if (step == 4 || slot_index < WALK_SLOTS - 1) begin
+        hold_low_slots(slot_index);
+        region_after_step(stimulus.contexts[0], step, slot_index);
+        env.event_hold = 1'b0;
+        wait_idle(50_000);
+      end
+endtask
+
+// Responses sampled so far for a page
+function automatic int page_responses(tb_page page);
+  bit [71:0] key;
+  key = tb_scoreboard::page_key(page_request(page));
+  if (!env.scoreboard.response_cycles.exists(key))
+    return 0;
+  return env.scoreboard.response_cycles[key].size();
+endfunction
+
+// Pages that have a response more than the count taken before
+function automatic int pages_answered(tb_page pages[$], int answered_before[$]);
+  int answered;
+  answered = 0;
+  foreach (pages[index])
+    if (page_responses(pages[index]) > answered_before[index])
+      answered++;
+  return answered;
+endfunction
+
+// The region's last-level guest table moves and the domain is invalidated
+// while a request waits on the region walk. Its own walk starts after the
+// command, so it must read the moved table and get the new translation.
+task automatic region_invalidate();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          second;
+  int              accepted;
+  int              old_results;
+  int              top_reads;
+  longint          command_cycle;
+  longint          first_response;
+  longint          second_response;
+
+  setup  = stimulus.contexts[0];
+  base   = stimulus.region_gva(setup);
+  first  = region_page(setup, base, 0);
+  second = region_page(setup, base, 1);
+  top_reads = env.line_read_count(guest_line(first, 3));
+  stimulus.send_page(first, 1'b0);
+  wait_past_level2(first, 1);
+  stimulus.send_page(second, 1'b0);
+  wait_line_read(guest_line(first, 1), "of the first walk's level 1 guest entry");
+
+  stimulus.retarget_table(setup, base);
+  accepted = env.invalidations_accepted;
+  stimulus.send_invalidation(SCOPE_DOMAIN, setup, base);
+  while (env.invalidations_accepted == accepted)
+    @(posedge clk);
+  command_cycle = env.cycle;
+  while (page_responses(first) == 0)
+    @(posedge clk);
+  old_results = env.scoreboard.old_results;
+  top_reads   = env.line_read_count(guest_line(first, 3)) - top_reads;
+  wait_idle(50_000);
+
+  first_response  = env.scoreboard.response_cycle(page_request(first));
+  second_response = env.scoreboard.response_cycle(page_request(second));
+  if (top_reads != 1 || command_cycle >= first_response || second_response <= first_response)
+    fail($sformatf("scenario not reached: region %07h, level 3 reads %0d before the first response, command accepted at edge %0d, first response at %0d, waiting request answered at %0d",
+                   base[47:21], top_reads, command_cycle, first_response, second_response));
+  else if (env.scoreboard.old_results != old_results)
+    fail($sformatf("region %07h: request that waited on the walk across the command got the translation of the old table",
+                   base[47:21]));
+endtask
+
+// A core reset while a request waits on a region walk ends both without a
+// response, and after the reset both pages are walked and answered
+task automatic region_reset();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          second;
+  int              top_reads;
+
+  setup  = stimulus.contexts[0];
+  base   = stimulus.region_gva(setup);
+  first  = region_page(setup, base, 0);
+  second = region_page(setup, base, 1);
+  top_reads = env.line_read_count(guest_line(first, 3));
+  stimulus.send_page(first, 1'b0);
+  wait_past_level2(first, 1);
+  stimulus.send_page(second, 1'b0);
+  wait_line_read(guest_line(first, 1), "of the first walk's level 1 guest entry");
+  top_reads = env.line_read_count(guest_line(first, 3)) - top_reads;
+  if (top_reads != 1 || page_responses(first) != 0 || page_responses(second) != 0)
+    fail($sformatf("scenario not reached: region %07h, level 3 reads %0d and %0d responses before the core reset",
+                   base[47:21], top_reads, page_responses(first) + page_responses(second)));
+
+  core_reset_pulse(RESET_MINIMUM_NS);
+  wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
+  configure_contexts();
+  cycles(1000);
+  if (page_responses(first) != 0 || page_responses(second) != 0)
+    fail($sformatf("region %07h: response after the core reset for a request accepted before it", base[47:21]));
+
+  stimulus.send_page(first, 1'b0);
+  wait_past_level2(first, 1);
+  stimulus.send_page(second, 1'b0);
+  wait_idle(50_000);
+  if (page_responses(first) != 1 || page_responses(second) != 1)
+    fail($sformatf("region %07h after the core reset: %0d and %0d responses, expected one each", base[47:21],
+                   page_responses(first), page_responses(second)));
+endtask
+
+// Slots 0 to 21 are held, the region walk takes slot 22, and 24 misses of
+// its region fill the replay queue, partly as region waiters and partly
+// parked for want of a slot. All of them must be answered through the two
+// slots left, each page walked once, while the held slots stay held.
+task automatic region_full();
+  tb_context_setup setup;
+  bit [47:0]       base;
+  tb_page          first;
+  tb_page          pages[$];
+  int              answered_before[$];
+  int              low;
+  int              longest;
+  int              waited;
+
+  setup = stimulus.contexts[0];
+  base  = stimulus.region_gva(setup);
+  first = region_page(setup, base, 0);
+  for (int index = 1; index <= WALK_SLOTS; index++)
+    pages.push_back(region_page(setup, base, index));
+  foreach (pages[index])
+    answered_before.push_back(page_responses(pages[index]));
+
+  hold_low_slots(WALK_SLOTS - 2);
+  stimulus.send_page(first, 1'b0);
+  wait_past_level2(first, 1);
+  foreach (pages[index])
+    stimulus.send_page(pages[index], 1'b0);
+
+  low     = 0;
+  longest = 0;
+  waited  = 0;
+  while (pages_answered(pages, answered_before) < pages.size() && waited < 20_000) begin
+    @(posedge clk);
+    waited++;
+    low     = (fe_req_ready === 1'b1) ? 0 : low + 1;
+    longest = (low > longest) ? low : longest;
+  end
+  $display("  region full: fe_req_ready low for at most %0d cycles, %0d requests answered in %0d cycles",
+           longest, pages_answered(pages, answered_before), waited);
+  if (pages_answered(pages, answered_before) < pages.size())
+    fail($sformatf("region %07h: %0d of %0d requests answered through two slots within 20000 cycles",
+                   base[47:21], pages_answered(pages, answered_before), pages.size()));
+  if (env.first_read_id(guest_line(first, 3)) != WALK_SLOTS - 2)
+    fail($sformatf("scenario not reached: region walk in slot %0d, not %0d", env.first_read_id(guest_line(first, 3)),
+                   WALK_SLOTS - 2));
+  if (longest < 2 * REGION_LATENCY)
+    fail($sformatf("scenario not reached: fe_req_ready low for at most %0d cycles, so the replay queue never filled", longest));
+  foreach (pages[index])
+    if (env.line_read_count(guest_line(pages[index], 1)) != 1)
+      fail($sformatf("region %07h: page %012h walked %0d times", base[47:21], pages[index].gva,
+                     env.line_read_count(guest_line(pages[index], 1))));
+  env.event_hold = 1'b0;
+  wait_idle(50_000);
+endtask
+
+task automatic test_region_level2();
+  region_start();
+  for (int step = 0; step <= 5; step++)
+    region_after_step(stimulus.contexts[0], step);
+  region_after_step(stimulus.contexts[4], 3);
+  region_after_step(stimulus.contexts[4], 4);
+  region_host_only();
+  region_every_slot();
+endtask
+
+task automatic test_region_space();
+  region_start();
+  region_other_spaces();
+endtask
+
+task automatic test_region_exact_first();
+  region_start();
+  region_exact_first();
+endtask
+
+task automatic test_region_fault_order();
+  region_start();
+  region_fault_order(0);
+  region_fault_order(2);
+endtask
+
+task automatic test_region_fault_replay();
+  region_start();
+  region_fault_order(1);
+endtask
+
+task automatic test_region_replay_walk();
+  region_start();
+  region_replay_walk();
+endtask
+
+task automatic test_region_drain();
+  region_start();
+  region_drain();
+endtask
+
+task automatic test_region_invalidate();
+  region_start();
+  region_invalidate();
+endtask
+
+task automatic test_region_full();
+  region_start();
+  region_full();
+endtask
+
+task automatic test_region_reset();
+  region_start();
+  region_reset();
+endtask
+
+task automatic test_region_merge();
+  test_region_level2();
+  test_region_space();
+  test_region_exact_first();
+  test_region_fault_order();
+  test_region_fault_replay();
+  test_region_replay_walk();
+  test_region_drain();
+  test_region_invalidate();
+  test_region_full();
+  test_region_reset();
+endtask
