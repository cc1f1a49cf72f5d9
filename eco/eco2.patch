diff --git a/design.json b/design.json
index 34a028e..73de0b3 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=workload +seed=9",
       "+test=random +seed=10",
       "+test=random +seed=11",
-      "+test=invalidate +seed=12"
+      "+test=no_fill +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/djembe_ptw.sv b/rtl/djembe_ptw.sv
index 28a695e..86cfe6b 100644
--- a/rtl/djembe_ptw.sv
+++ b/rtl/djembe_ptw.sv
@@ -155,6 +155,9 @@ module djembe_ptw
   logic [WALK_SLOTS-1:0][19:0]           slot_pasid;
   logic [WALK_SLOTS-1:0][15:0]           slot_did;
   logic [WALK_SLOTS-1:0]                 slot_guest_past_level2;
+  logic [WALK_SLOTS-1:0]                 slot_no_fill;
+  logic                                  fill_no_fill;
+  logic                                  no_fill_pending;
   logic                                  finish_valid;
   logic [SLOT_BITS-1:0]                  finish_index;
   outcome_t                              finish_outcome;
@@ -254,6 +257,7 @@ module djembe_ptw
     .complete_request        (complete_request),
     .complete_outcome        (complete_outcome),
     .complete_index          (complete_index),
+    .fill_no_fill            (fill_no_fill),
     .complete_accept         (complete_accept),
     .complete_finished       (complete_finished),
     .complete_finished_index (complete_finished_index),
@@ -288,6 +292,10 @@ module djembe_ptw
     .slot_pasid              (slot_pasid),
     .slot_did                (slot_did),
     .slot_guest_past_level2  (slot_guest_past_level2),
+    .invalidate_accept       (inv_cmd_valid && inv_cmd_ready),
+    .slot_no_fill            (slot_no_fill),
+    .fill_no_fill            (fill_no_fill),
+    .no_fill_pending         (no_fill_pending),
     .finish_valid            (finish_valid),
     .finish_index            (finish_index),
     .finish_outcome          (finish_outcome),
@@ -338,6 +346,7 @@ module djembe_ptw
     .slot_pasid             (slot_pasid),
     .slot_did               (slot_did),
     .slot_guest_past_level2 (slot_guest_past_level2),
+    .slot_no_fill           (slot_no_fill),
     .finish_valid           (finish_valid),
     .finish_index           (finish_index),
     .finish_outcome         (finish_outcome),
@@ -507,6 +516,7 @@ module djembe_ptw
     .invalidating        (invalidating),
     .mark_responses      (mark_responses),
     .marks_pending       (marks_pending),
+    .no_fill_pending     (no_fill_pending),
     .done_valid          (done_valid),
     .done_ready          (done_ready),
     .done_record         (done_record),
diff --git a/rtl/ptw_inval.sv b/rtl/ptw_inval.sv
index 88bdb96..c6be583 100644
--- a/rtl/ptw_inval.sv
+++ b/rtl/ptw_inval.sv
@@ -35,6 +35,7 @@ module ptw_inval
   output logic                      invalidating,
   output logic                      mark_responses,
   input  logic                      marks_pending,
+  input  logic                      no_fill_pending,
 
   output logic                      done_valid,
   input  logic                      done_ready,
@@ -113,7 +114,7 @@ module ptw_inval
         end
       end
       INVAL_DRAIN: begin
-        if (!marks_pending) begin
+        if (!marks_pending && !no_fill_pending) begin
           state_next = INVAL_DONE;
         end
       end
diff --git a/rtl/ptw_lookup.sv b/rtl/ptw_lookup.sv
index b017757..1eb650c 100644
--- a/rtl/ptw_lookup.sv
+++ b/rtl/ptw_lookup.sv
@@ -37,6 +37,7 @@ module ptw_lookup
   input  request_t             complete_request,
   input  outcome_t             complete_outcome,
   input  logic [SLOT_BITS-1:0] complete_index,
+  input  logic                 fill_no_fill,
   output logic                 complete_accept,
   output logic                 complete_finished,
   output logic [SLOT_BITS-1:0] complete_finished_index,
@@ -427,10 +428,15 @@ module ptw_lookup
     end
   end
 
+  // A flagged walk's write pass still carries its response but writes nothing
+  logic fill_write;
+
+  assign fill_write = (l1_kind == PASS_WRITE) && !fill_no_fill;
+
   for (genvar w = 0; w < TLB_WAYS; w++) begin : g_way_control
     logic fill_target;
 
-    assign fill_target   = (l1_kind == PASS_WRITE) && (fill_way_q == 2'(w));
+    assign fill_target   = fill_write && (fill_way_q == 2'(w));
     assign way_write[w]  = clear_active || fill_target || ((l1_kind == PASS_SWEEP_WRITE) && sweep_mask_q[w]);
     assign way_enable[w] = way_write[w]
                         || (l1_kind == PASS_FRONT_END)
@@ -655,7 +661,7 @@ module ptw_lookup
       l4_mark_q  <= 1'b0;
     end else begin
       l4_valid_q <= l4_enter;
-      l4_mark_q  <= l4_enter && (l3_mark_q || mark_responses);
+      l4_mark_q  <= l4_enter && (l3_mark_q || mark_responses || (complete_finished && fill_no_fill));
     end
   end
 
diff --git a/rtl/ptw_slot_table.sv b/rtl/ptw_slot_table.sv
index e7772fb..954e5a2 100644
--- a/rtl/ptw_slot_table.sv
+++ b/rtl/ptw_slot_table.sv
@@ -24,6 +24,11 @@ module ptw_slot_table
   output logic [WALK_SLOTS-1:0][15:0]      slot_did,
   input  logic [WALK_SLOTS-1:0]            slot_guest_past_level2,
 
+  input  logic                             invalidate_accept,
+  output logic [WALK_SLOTS-1:0]            slot_no_fill,
+  output logic                             fill_no_fill,
+  output logic                             no_fill_pending,
+
   input  logic                             finish_valid,
   input  logic [SLOT_BITS-1:0]             finish_index,
   input  outcome_t                         finish_outcome,
@@ -93,6 +98,23 @@ module ptw_slot_table
     end
   end
 
+  // No-fill flags: set by an invalidation accepted while the slot is busy or
+  // in its allocation cycle, cleared when the slot is released
+  logic [WALK_SLOTS-1:0] no_fill_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      no_fill_q <= '0;
+    end else begin
+      no_fill_q <= ((valid_q & ~slot_freed) | alloc_onehot) & (no_fill_q | {WALK_SLOTS{invalidate_accept}});
+    end
+  end
+
+  // Only the slot in the fill engine has its pass bit set while busy
+  assign slot_no_fill    = no_fill_q;
+  assign fill_no_fill    = |(no_fill_q & in_pass_q);
+  assign no_fill_pending = |no_fill_q;
+
   // Request and outcome banks, one clock gate per slot and bank
   for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot_bank
     logic request_clk;
diff --git a/rtl/ptw_walk_cache.sv b/rtl/ptw_walk_cache.sv
index ff00447..b5c8339 100644
--- a/rtl/ptw_walk_cache.sv
+++ b/rtl/ptw_walk_cache.sv
@@ -250,10 +250,15 @@ module ptw_walk_cache #(
     end
   end
 
+  // A fill still waiting when the sweep starts may hold an entry read before
+  // the command, and the sweep may already have passed its set when it lands,
+  // so it is dropped
   always_ff @(posedge clk) begin
     if (reset) begin
       fill_state_q <= ENGINE_IDLE;
       victim_q     <= 1'b0;
+    end else if (sweep_start) begin
+      fill_state_q <= ENGINE_IDLE;
     end else begin
       case (fill_state_q)
         ENGINE_IDLE: begin
diff --git a/rtl/ptw_walker.sv b/rtl/ptw_walker.sv
index 9376733..f3ed1c1 100644
--- a/rtl/ptw_walker.sv
+++ b/rtl/ptw_walker.sv
@@ -14,6 +14,7 @@ module ptw_walker
   input  logic [WALK_SLOTS-1:0][19:0]  slot_pasid,
   input  logic [WALK_SLOTS-1:0][15:0]  slot_did,
   output logic [WALK_SLOTS-1:0]        slot_guest_past_level2,
+  input  logic [WALK_SLOTS-1:0]        slot_no_fill,
 
   output logic                         finish_valid,
   output logic [SLOT_BITS-1:0]         finish_index,
@@ -605,8 +606,10 @@ module ptw_walker
   // ---------------------------------------------------------------------------
 
   logic step_live;
+  logic step_no_fill;
 
-  assign step_live = step_valid_q;
+  assign step_live    = step_valid_q;
+  assign step_no_fill = |(step_onehot & slot_no_fill);
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -625,8 +628,8 @@ module ptw_walker
       host_lookup_valid    <= step_live && ask_host;
       read_push_valid      <= step_live && ask_read;
       finish_valid         <= step_live && finish;
-      guest_fill_valid     <= step_live && fill_guest && current.guest_enable;
-      host_fill_valid      <= step_live && fill_host;
+      guest_fill_valid     <= step_live && fill_guest && current.guest_enable && !step_no_fill;
+      host_fill_valid      <= step_live && fill_host && !step_no_fill;
     end
   end
 
diff --git a/tb/tb.sv b/tb/tb.sv
index b7e54de..7216d59 100644
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -550,6 +550,7 @@ module tb;
       "large_leaf_pat":    test_large_leaf_pat();
       "sweep_fill_race":   test_sweep_fill_race();
       "credit_order":      test_credit_order();
+      "no_fill":           test_no_fill();
       default:             fail($sformatf("no test named %s", name));
     endcase
   endtask
diff --git a/tb/tb_pkg.sv b/tb/tb_pkg.sv
index 906c38b..e6a9704 100644
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -62,6 +62,13 @@ package tb_pkg;
   localparam int    TLB_WAYS                  = 4;
   localparam int    EVENT_QUEUE_DEPTH         = 4;
   localparam int    WALK_SLOTS                = 24;
+
+  // A miss accepted at edge 0 allocates its slot at edge 3, and a fill writes
+  // the TLB 4 edges before its response is sampled from an empty queue
+  localparam int    NO_FILL_ALLOCATION_EDGE   = 3;
+  localparam int    WRITE_TO_SAMPLE_EDGES     = 4;
+  localparam int    REPLAY_QUEUE_ENTRIES      = 16;
+
   localparam real   RESET_MINIMUM_NS          = 80.0;
   localparam real   RING_PERIOD_NS            = 10.0;
 
diff --git a/tb/tb_scoreboard.svh b/tb/tb_scoreboard.svh
index 6b85dc5..38e7008 100644
--- a/tb/tb_scoreboard.svh
+++ b/tb/tb_scoreboard.svh
@@ -32,6 +32,7 @@ class tb_outstanding;
   bit [3:0] response_status;
   bit       event_seen;
   bit [3:0] event_status;
+  bit       crossed;
 endclass
 
 class tb_invalidation;
@@ -74,6 +75,17 @@ class tb_scoreboard;
   bit [63:0]      set_members [256][$];
   bit [11:0]      hit_watch[$];
   bit [3:0]       event_kinds[$];
+  bit [11:0]      event_tags[$];
+
+  // Directed tests that send each page once, with a free slot for each,
+  // set owners_only: every request then owns its walk, and every miss
+  // accepted from the slot's allocation edge before a command's acceptance
+  // must be answered before its completion
+  bit             owners_only;
+  bit             keep_history;
+  tb_outstanding  history[$];
+  longint         command_cycles[$];
+  longint         completion_cycles[$];
 
   // Statistics
   int             status_count [16];
@@ -117,6 +129,8 @@ class tb_scoreboard;
   endfunction
 
   function void finish(bit [11:0] tag);
+    if (keep_history)
+      history.push_back(outstanding[tag]);
     outstanding.delete(tag);
     tag_busy[tag] = 1'b0;
   endfunction
@@ -289,7 +303,10 @@ class tb_scoreboard;
         $display("  late hit tag %03h sampled at edge %0d, %0d cycles after acceptance", tag, cycle, latency);
     end
 
-    if (status <= STATUS_PERMISSION)
+    // A walk in flight when a command is accepted fills nothing, and the bench
+    // cannot tell which walk answered, so a request that was pending at an
+    // acceptance leaves its page out of the resident set
+    if (status <= STATUS_PERMISSION && !entry.crossed)
       note_fill(entry.request);
 
     // Walk faults also give an event
@@ -335,6 +352,7 @@ class tb_scoreboard;
     if (data[127:115] != 13'h0)
       fail($sformatf("event %032h has bits 127:115 set", data));
     event_kinds.push_back(data[3:0]);
+    event_tags.push_back(data[3:0] == EVENT_INVALIDATION ? 12'(data[114:107]) : data[22:11]);
     case (data[3:0])
       EVENT_WALK_FAULT:   fault_event(data);
       EVENT_INVALIDATION: completion(data, cycle);
@@ -396,8 +414,10 @@ class tb_scoreboard;
     record.command      = command;
     record.accept_cycle = cycle;
     record.drained      = 1'b1;
+    command_cycles.push_back(cycle);
     foreach (outstanding[tag])
       if (!outstanding[tag].responded) begin
+        outstanding[tag].crossed = 1'b1;
         record.pending_tags.push_back(tag);
         if (!outstanding[tag].certain_hit)
           record.drained = 1'b0;
@@ -418,22 +438,31 @@ class tb_scoreboard;
       return;
     record         = invalidations[0];
     record.offered = 1'b1;
-    if (!record.drained)
+    completion_cycles.push_back(cycle);
+
+    // Walks in flight at acceptance fill nothing, so every covered change
+    // made before acceptance is gone once the record is offered
+    foreach (changes[index])
+      if (!changes[index].retired && changes[index].cycle < record.accept_cycle && record.covers_change(changes[index]))
+        changes[index].retired = 1'b1;
+    if (!record.drained && !owners_only)
       return;
 
-    // Responses that could carry a removed translation leave first
-    strict_completions++;
+    // Responses that could carry a removed translation leave first. A miss
+    // accepted less than NO_FILL_ALLOCATION_EDGE edges before the command
+    // allocates its slot after acceptance, so its walk is not flagged and
+    // the record need not wait for it.
+    if (record.drained)
+      strict_completions++;
     foreach (record.pending_tags[index]) begin
       tag = record.pending_tags[index];
       if (outstanding.exists(tag) && !outstanding[tag].responded &&
-          outstanding[tag].accept_cycle < record.accept_cycle)
+          (outstanding[tag].certain_hit ? outstanding[tag].accept_cycle < record.accept_cycle
+                                        : outstanding[tag].accept_cycle + NO_FILL_ALLOCATION_EDGE <= record.accept_cycle))
         fail($sformatf("completion of invalidation %02h offered at edge %0d before the response of %s accepted at edge %0d",
                        record.command.tag, cycle, describe_request(outstanding[tag].request),
                        outstanding[tag].accept_cycle));
     end
-    foreach (changes[index])
-      if (!changes[index].retired && changes[index].cycle < record.accept_cycle && record.covers_change(changes[index]))
-        changes[index].retired = 1'b1;
   endfunction
 
   function void completion(bit [127:0] data, longint cycle);
diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
index 8b4e1a2..96cd6f0 100644
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -348,8 +348,9 @@ endtask
 // ----------------------------------------------------------------------------
 // Round robin of fault and completion records
 // ----------------------------------------------------------------------------
-// Faults fill the held event queue and more wait behind it, then a command
-// completes; the completion may follow at most one of the waiting faults.
+// A command is accepted, then faults fill the held event queue and more wait
+// behind it; the completion may follow at most one of the waiting faults.
+// The faulting walks start after acceptance, so none of them is flagged.
 task automatic check_event_fairness();
   tb_page faults[$];
   bit     used[int];
@@ -371,7 +372,11 @@ task automatic check_event_fairness();
   end
 
   env.event_hold = 1'b1;
-  responses      = env.scoreboard.responses;
+  first          = env.scoreboard.event_kinds.size();
+  stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[2], 48'h0);
+  while (env.invalidation_held || env.invalidation_queue.size() != 0)
+    @(posedge clk);
+  responses = env.scoreboard.responses;
   foreach (faults[index])
     stimulus.send_page(faults[index], 1'b0);
   waited = 0;
@@ -379,9 +384,6 @@ task automatic check_event_fairness();
     @(posedge clk);
     waited++;
   end
-  cycles(100);
-  first = env.scoreboard.event_kinds.size();
-  stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[2], 48'h0);
   cycles(6000);
   env.event_hold = 1'b0;
   wait_idle(50_000);
@@ -751,6 +753,7 @@ task automatic test_backpressure();
     stimulus.send_page(stimulus.cold_page(stimulus.contexts[env.random.below(5)], 1'b0), 1'b1);
   stimulus.send_hits(100, 16'h0, 1'b0);
   wait_idle(200_000);
+  check_address_hold();
 
   // Everything held at once, then released
   env.set_latency(5, 60);
@@ -767,6 +770,35 @@ task automatic test_backpressure();
   wait_idle(200_000);
 endtask
 
+// Walks that need no read are answered while the fabric holds AR. Sent
+// once the AR queue is full behind twelve walks, two of them take slots 12
+// and 16.
+task automatic check_address_hold();
+  tb_page page;
+  int     responses;
+
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(5, 20);
+  wait_idle(50_000);
+  env.address_stall_pct = 100;
+  responses             = env.scoreboard.responses;
+  for (int index = 0; index < 17; index++) begin
+    if (index == 12)
+      cycles(100);
+    if (index == 12 || index == 16)
+      page = stimulus.cold_page(stimulus.contexts[5], 1'b0);
+    else
+      page = stimulus.cold_page(stimulus.contexts[4], 1'b1);
+    stimulus.send_page(page, 1'b0);
+  end
+  cycles(400);
+  if (env.scoreboard.responses != responses + 2)
+    fail($sformatf("%0d responses with AR held, expected 2 from the walks that need no read",
+                   env.scoreboard.responses - responses));
+  env.address_stall_pct = 0;
+  wait_idle(50_000);
+endtask
+
 // ----------------------------------------------------------------------------
 // Fills against a stream of hits, one walk for each page
 // ----------------------------------------------------------------------------
@@ -2091,3 +2123,646 @@ task automatic test_random();
   wait_idle(20_000);
   require_statuses(0, 7);
 endtask
+
+// ----------------------------------------------------------------------------
+// No fill after invalidation
+// ----------------------------------------------------------------------------
+function automatic bit same_page(tb_outstanding entry, tb_page page);
+  return entry.request.gva[47:12] == page.gva[47:12] && entry.request.did == page.setup.did &&
+         entry.request.pasid == page.setup.pasid;
+endfunction
+
+// The last entry of the history for a page, once its request has finished
+function automatic tb_outstanding latest_entry(tb_page page);
+  for (int index = env.scoreboard.history.size() - 1; index >= 0; index--)
+    if (same_page(env.scoreboard.history[index], page))
+      return env.scoreboard.history[index];
+  fail($sformatf("no finished request for page %012h of did %04h", page.gva, page.setup.did));
+  return null;
+endfunction
+
+// The finished request for a page that was accepted first, which owns the
+// page's first walk
+function automatic tb_outstanding first_entry(tb_page page);
+  tb_outstanding first;
+
+  // Cleared at every call, since the sign-off's simulator was seen to keep
+  // the handle of the previous call
+  first = null;
+  foreach (env.scoreboard.history[index])
+    if (same_page(env.scoreboard.history[index], page) &&
+        (first == null || env.scoreboard.history[index].accept_cycle < first.accept_cycle))
+      first = env.scoreboard.history[index];
+  if (first == null)
+    fail($sformatf("no finished request for page %012h of did %04h", page.gva, page.setup.did));
+  return first;
+endfunction
+
+// A request that owns its walk and whose response meets an empty queue with
+// fe_rsp_ready high: its walk writes nothing when a command is accepted from
+// its allocation edge up to the edge before its TLB write
+function automatic bit walk_flagged(tb_outstanding entry);
+  longint command;
+  if (entry == null)
+    return 1'b0;
+  foreach (env.scoreboard.command_cycles[index]) begin
+    command = env.scoreboard.command_cycles[index];
+    if (command >= entry.accept_cycle + NO_FILL_ALLOCATION_EDGE &&
+        command < entry.response_cycle - WRITE_TO_SAMPLE_EDGES)
+      return 1'b1;
+  end
+  return 1'b0;
+endfunction
+
+task automatic send_and_wait(tb_page page);
+  longint accepted;
+  accepted = env.requests_accepted;
+  stimulus.send_page(page, 1'b0);
+  while (env.requests_accepted == accepted)
+    @(posedge clk);
+endtask
+
+task automatic invalidate_now(bit [1:0] scope, tb_context_setup setup);
+  int accepted;
+  accepted = env.invalidations_accepted;
+  stimulus.send_invalidation(scope, setup, 48'h0);
+  while (env.invalidations_accepted == accepted)
+    @(posedge clk);
+endtask
+
+// One strict lookup with the block idle, and the reads it took
+task automatic lookup_reads(tb_page page, output int reads);
+  request_t request;
+  int       start;
+  wait_idle(50_000);
+  start          = env.reads_total;
+  request        = stimulus.request_for(page.setup, page.gva);
+  request.strict = 1'b1;
+  stimulus.send(request);
+  wait_idle(50_000);
+  reads = env.reads_total - start;
+endtask
+
+task automatic expect_rewalk(tb_page page, bit expected, string what);
+  int reads;
+  lookup_reads(page, reads);
+  if ((reads != 0) != expected)
+    fail($sformatf("%s: lookup of page %012h of did %04h after the completion took %0d reads, expected %s",
+                   what, page.gva, page.setup.did, reads, expected ? "a new walk" : "a hit"));
+endtask
+
+// One walk of a fresh guest-only page, with attached requests to it if
+// asked, and a command of another domain. The command is sent delay edges
+// after the requests, or after the walk's read of its level 1 entry when
+// from_leaf is set, since the steps before that read vary by a cycle or
+// two. The command's edge is returned against the first request's
+// acceptance and against the TLB write.
+task automatic window_trial(int delay, int attached, bit from_leaf, output tb_page page,
+                            output tb_outstanding owner, output int allocation_offset, output int write_offset);
+  bit [39:0] line;
+  longint    command;
+
+  page = stimulus.cold_page(stimulus.contexts[4], 1'b1);
+  line = env.tables.guest_entry_address(page.setup, page.gva, 1);
+  wait_idle(20_000);
+  env.scoreboard.owners_only = (attached == 0);
+  repeat (attached + 1)
+    stimulus.send_page(page, 1'b0);
+  if (from_leaf)
+    while (env.line_read_count(line) == 0)
+      @(posedge clk);
+  repeat (delay)
+    @(posedge clk);
+  stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[5], 48'h0);
+  wait_idle(20_000);
+  env.scoreboard.owners_only = 1'b1;
+
+  owner             = first_entry(page);
+  command           = env.scoreboard.command_cycles[$];
+  allocation_offset = int'(command - owner.accept_cycle);
+  write_offset      = int'(command - (owner.response_cycle - WRITE_TO_SAMPLE_EDGES));
+endtask
+
+// The outcome of one window trial. A walk flagged before its TLB write
+// fills nothing, one flagged from the write to the release has already
+// filled, and either way the completion record waits for its response.
+// Attached requests replay at the release, so the page is walked twice
+// only when nothing was filled, and from the write to the release the
+// replays hit before the completion record.
+task automatic check_window_trial(tb_page page, tb_outstanding owner, int allocation_offset, int write_offset,
+                                  int attached);
+  longint completion;
+  string  what;
+  int     walks;
+  bit     filled;
+  bit     after_write;
+
+  what        = $sformatf("command %0d edges after acceptance, %0d after the TLB write, %0d requests attached",
+                          allocation_offset, write_offset, attached);
+  filled      = !walk_flagged(owner);
+  after_write = write_offset >= 0 && write_offset <= 2;
+  completion  = env.scoreboard.completion_cycles[$];
+  walks       = env.line_read_count(env.tables.guest_entry_address(page.setup, page.gva, 1));
+  if (walks != ((attached != 0 && !filled) ? 2 : 1))
+    fail($sformatf("%s: page walked %0d times, expected %0d", what, walks, (attached != 0 && !filled) ? 2 : 1));
+  if ((!filled || after_write) && owner.response_cycle >= completion)
+    fail($sformatf("%s: completion record offered at edge %0d, not after the walk's response at edge %0d",
+                   what, completion, owner.response_cycle));
+  if (after_write)
+    foreach (env.scoreboard.history[index])
+      if (same_page(env.scoreboard.history[index], page) && env.scoreboard.history[index].response_cycle >= completion)
+        fail($sformatf("%s: a request of the page answered at edge %0d, after the completion record at edge %0d",
+                       what, env.scoreboard.history[index].response_cycle, completion));
+  expect_rewalk(page, !filled && attached == 0, what);
+endtask
+
+function automatic string write_edge(int offset);
+  if (offset < 0)
+    return $sformatf("W%0d", offset);
+  return $sformatf("W+%0d", offset);
+endfunction
+
+// Misses of up to two edges are corrected one edge at a time, since the
+// write itself moves by a cycle from trial to trial
+function automatic int next_step(int miss);
+  if (miss > 2 || miss < -2)
+    return miss;
+  return (miss > 0) - (miss < 0);
+endfunction
+
+// A command of another domain at every edge around the allocation and the
+// TLB write of one walk, at a read latency of 3 cycles. The sweep's passes
+// take turns at L1 with the fill and can move the TLB write, so each trial
+// corrects the delay by the offset it measured until the command lands on
+// the edge sought.
+task automatic check_no_fill_window();
+  tb_page        page;
+  tb_outstanding owner;
+  int            delay[3];
+  int            series;
+  int            allocation_offset;
+  int            write_offset;
+  int            reached[string];
+  int            alone_reached[int];
+  int            full_reached[int];
+  int            attached_reached[int];
+
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(3, 3);
+
+  // Around the allocation
+  for (int early = 0; early <= 7; early++) begin
+    window_trial(early, 0, 1'b0, page, owner, allocation_offset, write_offset);
+    check_window_trial(page, owner, allocation_offset, write_offset, 0);
+    if (allocation_offset == NO_FILL_ALLOCATION_EDGE - 1)
+      reached["edge before the allocation"]++;
+    if (allocation_offset == NO_FILL_ALLOCATION_EDGE)
+      reached["allocation edge"]++;
+  end
+
+  // Around the TLB write. A command five edges before the write gives the
+  // sweep's first pass L1 at W - 3, which hands the next turn to the front
+  // end in the write's only arbitration cycle, so the write moves one edge
+  // later. With the replay queue full the front end takes no turn, so an
+  // edge not reached alone is tried with that many requests attached.
+  delay = '{16, 16, 16};
+  for (int target = -6; target <= 3; target++)
+    for (int attempt = 0; attempt < 14 && !alone_reached.exists(target) && !full_reached.exists(target); attempt++) begin
+      series = (attempt < 8) ? 0 : 1;
+      window_trial(delay[series] + target, series ? REPLAY_QUEUE_ENTRIES : 0, 1'b1, page, owner,
+                   allocation_offset, write_offset);
+      check_window_trial(page, owner, allocation_offset, write_offset, series ? REPLAY_QUEUE_ENTRIES : 0);
+      if (series)
+        full_reached[write_offset]++;
+      else
+        alone_reached[write_offset]++;
+      delay[series] += next_step(target - write_offset);
+    end
+
+  // From the TLB write to the release, with one request attached
+  for (int target = 0; target <= 2; target++)
+    for (int attempt = 0; attempt < 8 && !attached_reached.exists(target); attempt++) begin
+      window_trial(delay[2] + target, 1, 1'b1, page, owner, allocation_offset, write_offset);
+      check_window_trial(page, owner, allocation_offset, write_offset, 1);
+      attached_reached[write_offset]++;
+      delay[2] += next_step(target - write_offset);
+    end
+
+  foreach (reached[name])
+    $display("NO-FILL window %s: %0d trials", name, reached[name]);
+  for (int target = -6; target <= 3; target++) begin
+    $display("NO-FILL window %s: %0d trials alone, %0d with the replay queue full, %0d with one request attached",
+             write_edge(target), alone_reached.exists(target) ? alone_reached[target] : 0,
+             full_reached.exists(target) ? full_reached[target] : 0,
+             attached_reached.exists(target) ? attached_reached[target] : 0);
+    if (!alone_reached.exists(target) && !full_reached.exists(target))
+      fail($sformatf("scenario not reached: no command at %s around the TLB write", write_edge(target)));
+    if (target >= 0 && target <= 2 && !attached_reached.exists(target))
+      fail($sformatf("scenario not reached: no command at W+%0d with a request attached", target));
+  end
+  if (reached.size() != 2)
+    fail($sformatf("scenario not reached: only %0d of 2 command edges around the allocation", reached.size()));
+endtask
+
+// A command one, two and three edges after a miss whose walk outlasts the
+// sweep, at a read latency of 800 cycles. The walk is flagged only from its
+// allocation edge, so after the first two commands the completion record
+// comes before the walk's response and the page is filled, while the third
+// completion waits for the response.
+task automatic check_no_fill_long_walk();
+  tb_page        page;
+  tb_outstanding owner;
+  int            delay;
+  int            allocation_offset;
+  int            write_offset;
+  int            reached[int];
+
+  env.set_backpressure(0, 0, 0, 0, 0);
+  delay = 0;
+  for (int target = 1; target <= NO_FILL_ALLOCATION_EDGE; target++)
+    for (int attempt = 0; attempt < 4 && !reached.exists(target); attempt++) begin
+      env.set_latency(800, 800);
+      window_trial(delay + target, 0, 1'b0, page, owner, allocation_offset, write_offset);
+      env.set_latency(3, 3);
+      check_window_trial(page, owner, allocation_offset, write_offset, 0);
+      if (allocation_offset < NO_FILL_ALLOCATION_EDGE && env.scoreboard.completion_cycles[$] >= owner.response_cycle)
+        fail($sformatf("scenario not reached: completion record at edge %0d after the response at edge %0d of a walk accepted %0d edges before the command",
+                       env.scoreboard.completion_cycles[$], owner.response_cycle, allocation_offset));
+      $display("NO-FILL long walk: request at edge %0d, command at edge %0d, completion record at edge %0d, response at edge %0d",
+               owner.accept_cycle, env.scoreboard.command_cycles[$], env.scoreboard.completion_cycles[$],
+               owner.response_cycle);
+      reached[allocation_offset]++;
+      delay += target - allocation_offset;
+    end
+
+  for (int target = 1; target <= NO_FILL_ALLOCATION_EDGE; target++)
+    if (!reached.exists(target))
+      fail($sformatf("scenario not reached: no command %0d edges after the request of a long walk", target));
+endtask
+
+// A command of the walk's own domain just after the walk read its level 2
+// guest entry and the entry changed: a walk-cache fill of that walk waiting
+// for its port when the sweeps start must not survive them
+task automatic check_no_fill_walk_cache();
+  tb_context_setup setup;
+  bit [47:0]       gva;
+  bit [39:0]       line;
+  tb_page          page;
+  tb_page          neighbour;
+  longint          issued;
+  int              reads;
+
+  setup = stimulus.contexts[4];
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(3, 3);
+  for (int delay = 0; delay < 12; delay++) begin
+    gva        = stimulus.region_gva(setup);
+    gva[28:21] = 8'h0;
+    page       = stimulus.add_page(setup, gva, "walk cache window");
+    neighbour  = stimulus.add_page(setup, region_neighbour(gva, 1), "walk cache window");
+    line       = env.tables.guest_entry_address(setup, gva, 2);
+    wait_idle(20_000);
+    send_and_wait(page);
+    while (env.line_read_count(line) == 0)
+      @(posedge clk);
+    issued = env.cycle;
+    while (env.cycle < issued + delay)
+      @(posedge clk);
+    stimulus.retarget_table(setup, gva);
+    stimulus.send_invalidation(SCOPE_DOMAIN, setup, 48'h0);
+    wait_idle(20_000);
+    lookup_reads(neighbour, reads);
+    lookup_reads(page, reads);
+  end
+
+  // An entry of the scope in the last set, which the sweep clears last
+  gva        = stimulus.region_gva(setup);
+  gva[28:21] = 8'hff;
+  page       = stimulus.add_page(setup, gva, "last set");
+  lookup_reads(page, reads);
+  invalidate_now(SCOPE_DOMAIN, setup);
+  wait_idle(20_000);
+  lookup_reads(page, reads);
+  if (reads != 4)
+    fail($sformatf("walk in the last guest walk-cache set after a command of its domain took %0d reads, expected 4", reads));
+endtask
+
+// Walks in flight when a command is accepted: stale translations inside the
+// scope, and walk caches and TLB untouched outside it
+task automatic check_no_fill_walks();
+  tb_context_setup setup;
+  bit [47:0]       gva;
+  bit [39:0]       line;
+  tb_page          page;
+  tb_page          inside_neighbour;
+  tb_page          neighbour;
+  tb_page          outside[$];
+  longint          issued;
+  int              reads;
+
+  setup = stimulus.contexts[0];
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(40, 40);
+  gva        = stimulus.region_gva(setup);
+  gva[28:21] = 8'h0;
+  page             = stimulus.add_page(setup, gva, "in flight");
+  inside_neighbour = stimulus.add_page(setup, region_neighbour(gva, 1), "in flight");
+  line             = env.tables.guest_entry_address(setup, gva, 2);
+  wait_idle(20_000);
+  send_and_wait(page);
+  while (env.line_read_count(line) == 0)
+    @(posedge clk);
+  issued = env.cycle;
+
+  // Walks of other domains that start just before the command
+  outside.push_back(stimulus.cold_page(stimulus.contexts[2], 1'b1));
+  outside.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
+  outside.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
+  outside.push_back(stimulus.cold_page(stimulus.contexts[3], 1'b1));
+  foreach (outside[index])
+    send_and_wait(outside[index]);
+  while (env.cycle < issued + 50)
+    @(posedge clk);
+  stimulus.retarget_table(setup, gva);
+  invalidate_now(SCOPE_DOMAIN, setup);
+  wait_idle(50_000);
+
+  if (!walk_flagged(latest_entry(page)))
+    fail("scenario not reached: the walk inside the scope was not in flight at acceptance");
+  foreach (outside[index])
+    if (!walk_flagged(latest_entry(outside[index])))
+      fail($sformatf("scenario not reached: walk of page %012h of did %04h not in flight at acceptance",
+                     outside[index].gva, outside[index].setup.did));
+
+  // No walk-cache entry from the flagged walks: full walks in their regions
+  neighbour = stimulus.add_page(outside[0].setup, region_neighbour(outside[0].gva, 1), "in flight");
+  lookup_reads(neighbour, reads);
+  if (reads != 24)
+    fail($sformatf("walk next to a flagged nested walk took %0d reads, expected 24", reads));
+  for (int index = 1; index <= 2; index++) begin
+    neighbour = stimulus.add_page(outside[index].setup, region_neighbour(outside[index].gva, 1), "in flight");
+    lookup_reads(neighbour, reads);
+    if (reads != 4)
+      fail($sformatf("walk next to a flagged guest-only walk took %0d reads, expected 4", reads));
+  end
+
+  // Inside the scope the old tables are gone, and the page walks again
+  lookup_reads(inside_neighbour, reads);
+  if (reads <= 5)
+    fail($sformatf("walk next to the flagged walk inside the scope took %0d reads, a guest walk-cache hit", reads));
+  expect_rewalk(page, 1'b1, "flagged walk inside the scope");
+  foreach (outside[index])
+    expect_rewalk(outside[index], 1'b1, "flagged walk outside the scope");
+endtask
+
+// Requests attached to a flagged walk replay, miss and start one new walk
+task automatic check_no_fill_attached();
+  tb_page    pages[$];
+  bit [39:0] line;
+  longint    accepted;
+
+  env.scoreboard.owners_only = 1'b0;
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(30, 30);
+  wait_idle(20_000);
+  for (int index = 0; index < 3; index++)
+    pages.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
+  accepted = env.requests_accepted;
+  foreach (pages[index])
+    repeat (4)
+      stimulus.send_page(pages[index], 1'b1);
+  while (env.requests_accepted < accepted + 12)
+    @(posedge clk);
+  cycles(5);
+  invalidate_now(SCOPE_DOMAIN, stimulus.contexts[5]);
+  wait_idle(50_000);
+  foreach (pages[index]) begin
+    expect_rewalk(pages[index], 1'b0, "page of replayed attached requests");
+    line = env.tables.guest_entry_address(pages[index].setup, pages[index].gva, 1);
+    if (env.line_read_count(line) != 2)
+      fail($sformatf("page %012h with requests attached to a flagged walk walked %0d times, expected 2",
+                     pages[index].gva, env.line_read_count(line)));
+  end
+  env.scoreboard.owners_only = 1'b1;
+endtask
+
+// Six walks that fault, flagged by a command while evt_ready is low, and a
+// second request attached to the walk that ends last. The completion record
+// must follow the six fault records and the six responses. The attached
+// request is replayed when the last slot is released and walks again at a
+// read latency of 100 cycles, so its own fault record follows the
+// completion.
+task automatic check_no_fill_faults();
+  tb_page        pages[$];
+  tb_outstanding owners[$];
+  tb_outstanding attached;
+  bit [11:0]     expected[$];
+  bit [11:0]     tag;
+  longint        command;
+  longint        completion;
+  longint        accepted;
+  int            first;
+  int            completions;
+  string         order;
+
+  // Guest entries absent at levels 4 to 1 and reserved bits at levels 4
+  // and 3 of a nested context; the absent level 1 entry takes the most reads
+  env.scoreboard.owners_only = 1'b0;
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(100, 100);
+  wait_idle(20_000);
+  for (int index = 0; index < 6; index++)
+    pages.push_back(stimulus.fault_pages[index]);
+
+  env.event_hold = 1'b1;
+  first          = env.scoreboard.event_kinds.size();
+  completions    = env.scoreboard.completions;
+  accepted       = env.requests_accepted;
+  foreach (pages[index])
+    stimulus.send_page(pages[index], 1'b0);
+  stimulus.send_page(pages[3], 1'b0);
+  while (env.requests_accepted < accepted + 7)
+    @(posedge clk);
+  cycles(5);
+  invalidate_now(SCOPE_DOMAIN, stimulus.contexts[5]);
+  command = env.scoreboard.command_cycles[$];
+  cycles(3000);
+  if (evt_valid !== 1'b1 || env.scoreboard.completions != completions)
+    fail($sformatf("scenario not reached: event valid %b and %0d completions with the event port held",
+                   evt_valid, env.scoreboard.completions - completions));
+  env.event_hold = 1'b0;
+  wait_idle(50_000);
+  env.scoreboard.owners_only = 1'b1;
+
+  foreach (pages[index]) begin
+    owners.push_back(first_entry(pages[index]));
+    if (owners[index].accept_cycle + NO_FILL_ALLOCATION_EDGE > command || owners[index].response_cycle <= command)
+      fail($sformatf("scenario not reached: faulting walk accepted at edge %0d and answered at edge %0d, command at edge %0d",
+                     owners[index].accept_cycle, owners[index].response_cycle, command));
+  end
+  attached = latest_entry(pages[3]);
+  if (attached == owners[3])
+    fail("scenario not reached: no request attached to the faulting walk at level 1");
+  foreach (owners[index])
+    if (owners[index].response_cycle > owners[3].response_cycle)
+      fail("scenario not reached: the walk with the attached request did not end last");
+
+  // Six fault records in any order, the completion, then the replay's fault
+  completion = env.scoreboard.completion_cycles[$];
+  order      = "";
+  for (int index = first; index < env.scoreboard.event_kinds.size(); index++)
+    if (env.scoreboard.event_kinds[index] == EVENT_INVALIDATION)
+      order = {order, " completion"};
+    else
+      order = {order, $sformatf(" %03h", env.scoreboard.event_tags[index])};
+  $display("NO-FILL faults: records after the command:%s, attached request %03h", order, attached.request.tag);
+  foreach (owners[index]) begin
+    expected.push_back(owners[index].request.tag);
+    if (owners[index].response_cycle >= completion)
+      fail($sformatf("completion record offered at edge %0d before the response of a flagged faulting walk at edge %0d",
+                     completion, owners[index].response_cycle));
+  end
+  if (env.scoreboard.event_kinds.size() != first + 8) begin
+    fail($sformatf("%0d event records after the command, expected 8", env.scoreboard.event_kinds.size() - first));
+    return;
+  end
+  for (int index = 0; index < 6; index++) begin
+    tag = env.scoreboard.event_tags[first + index];
+    if (env.scoreboard.event_kinds[first + index] != EVENT_WALK_FAULT || !(tag inside {expected}))
+      fail($sformatf("event record %0d after the command is kind %0d tag %03h, expected the fault of a flagged walk",
+                     index, env.scoreboard.event_kinds[first + index], tag));
+  end
+  if (env.scoreboard.event_kinds[first + 6] != EVENT_INVALIDATION)
+    fail($sformatf("event record 6 after the command is kind %0d, expected the completion record",
+                   env.scoreboard.event_kinds[first + 6]));
+  if (env.scoreboard.event_kinds[first + 7] != EVENT_WALK_FAULT ||
+      env.scoreboard.event_tags[first + 7] != attached.request.tag)
+    fail($sformatf("event record 7 after the command is kind %0d tag %03h, expected the fault of the attached request %03h",
+                   env.scoreboard.event_kinds[first + 7], env.scoreboard.event_tags[first + 7], attached.request.tag));
+endtask
+
+// A second command accepted as the first completes flags the walks that
+// started between the two. The reads are slower than the TLB sweep, about
+// 1300 cycles, so that the first command waits for its flagged walks.
+task automatic check_no_fill_back_to_back();
+  tb_page first[$];
+  tb_page second[$];
+  int     accepted;
+
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(400, 400);
+  wait_idle(20_000);
+  for (int index = 0; index < 4; index++)
+    first.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
+  foreach (first[index])
+    send_and_wait(first[index]);
+  cycles(5);
+  env.invalidation_wait = 1'b0;
+  accepted              = env.invalidations_accepted;
+  stimulus.send_invalidation(SCOPE_DOMAIN, stimulus.contexts[5], 48'h0);
+  stimulus.send_invalidation(SCOPE_PASID, stimulus.contexts[3], 48'h0);
+  while (env.invalidations_accepted == accepted)
+    @(posedge clk);
+  cycles(1300);
+  for (int index = 0; index < 4; index++)
+    second.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
+  foreach (second[index])
+    send_and_wait(second[index]);
+  wait_idle(50_000);
+  env.invalidation_wait = 1'b1;
+
+  foreach (second[index])
+    if (!walk_flagged(latest_entry(second[index])))
+      fail("scenario not reached: the second command did not meet a walk started after the first");
+  foreach (first[index])
+    expect_rewalk(first[index], walk_flagged(latest_entry(first[index])), "walk before two commands");
+  foreach (second[index])
+    expect_rewalk(second[index], walk_flagged(latest_entry(second[index])), "walk between two commands");
+endtask
+
+// Flagged responses held on the response port keep the completion back. The
+// walks end after the TLB sweep, so their responses are not among those that
+// the sweep marks, and they are fewer than the response credits, so every
+// flagged slot is released while the responses wait.
+task automatic check_no_fill_backpressure();
+  tb_page    pages[$];
+  bit [31:0] status;
+
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(400, 400);
+  wait_idle(20_000);
+  for (int index = 0; index < 4; index++)
+    pages.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
+  foreach (pages[index])
+    send_and_wait(pages[index]);
+  cycles(5);
+  invalidate_now(SCOPE_DOMAIN, stimulus.contexts[5]);
+  env.response_hold = 1'b1;
+  cycles(1400);
+  if (env.reads_outstanding == 0)
+    fail("scenario not reached: the flagged walks ended before the TLB sweep");
+  cycles(1000);
+  register_read(REG_STATUS, status);
+  if (fe_rsp_valid !== 1'b1 || status[12:8] != 5'd0 || status[1] != 1'b1)
+    fail($sformatf("scenario not reached: STATUS %08h, response valid %b with the flagged walks done", status, fe_rsp_valid));
+  if (env.scoreboard.invalidations.size() != 1 || env.scoreboard.invalidations[0].offered)
+    fail("completion offered while flagged responses wait on the held response port");
+  env.response_hold = 1'b0;
+  wait_idle(50_000);
+  foreach (pages[index])
+    expect_rewalk(pages[index], walk_flagged(latest_entry(pages[index])), "held flagged response");
+endtask
+
+// A core reset with flagged walks: the command is lost, and walks after the
+// reset fill again
+task automatic check_no_fill_reset();
+  tb_page pages[$];
+
+  env.set_backpressure(0, 0, 0, 0, 0);
+  env.set_latency(100, 100);
+  wait_idle(20_000);
+  for (int index = 0; index < 6; index++)
+    pages.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
+  foreach (pages[index])
+    send_and_wait(pages[index]);
+  cycles(5);
+  invalidate_now(SCOPE_DOMAIN, stimulus.contexts[5]);
+  cycles(50);
+  core_reset_pulse(RESET_MINIMUM_NS);
+  wait_front_end_ready(CLEAR_SWEEP_CYCLES + 100);
+  env.request_queue.delete();
+  wait_idle(50_000);
+  configure_contexts();
+
+  env.set_latency(3, 3);
+  foreach (pages[index])
+    expect_rewalk(pages[index], 1'b1, "first lookup after the reset");
+  foreach (pages[index])
+    expect_rewalk(pages[index], 1'b0, "second lookup after the reset");
+  pages.delete();
+  for (int index = 0; index < 4; index++)
+    pages.push_back(stimulus.cold_page(stimulus.contexts[4], 1'b1));
+  foreach (pages[index])
+    send_and_wait(pages[index]);
+  invalidate_now(SCOPE_DOMAIN, stimulus.contexts[5]);
+  wait_idle(50_000);
+  foreach (pages[index])
+    expect_rewalk(pages[index], walk_flagged(latest_entry(pages[index])), "walk during a command after the reset");
+endtask
+
+task automatic test_no_fill();
+  watchdog_ns = 800_000.0;
+  power_on();
+  env.scoreboard.owners_only  = 1'b1;
+  env.scoreboard.keep_history = 1'b1;
+  check_no_fill_window();
+  check_no_fill_long_walk();
+  check_no_fill_walk_cache();
+  check_no_fill_walks();
+  check_no_fill_attached();
+  check_no_fill_faults();
+  check_no_fill_back_to_back();
+  check_no_fill_backpressure();
+  check_counters();
+  check_no_fill_reset();
+endtask
