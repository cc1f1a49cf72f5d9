// ----------------------------------------------------------------------------
// ptw_slot_table.sv : walk slot table with one-cycle merge or allocate
// ----------------------------------------------------------------------------

module ptw_slot_table
  import ptw_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             compare_valid,
  input  request_t                         compare_request,
  input  logic                             decide_valid,
  input  logic                             decide_miss,
  output logic                             merge_valid,
  output logic [SLOT_BITS-1:0]             merge_index,
  output logic                             park_valid,
  output request_t                         decide_request,

  output logic [WALK_SLOTS-1:0]            alloc_slot,
  output logic [WALK_SLOTS-1:0][47:0]      slot_gva,
  output logic [WALK_SLOTS-1:0][19:0]      slot_pasid,
  output logic [WALK_SLOTS-1:0][15:0]      slot_did,
  input  logic [WALK_SLOTS-1:0]            slot_guest_past_level2,

  input  logic                             finish_valid,
  input  logic [SLOT_BITS-1:0]             finish_index,
  input  outcome_t                         finish_outcome,

  output logic                             complete_valid,
  output logic [SLOT_BITS-1:0]             complete_index,
  output request_t                         complete_request,
  output outcome_t                         complete_outcome,
  input  logic                             complete_accept,
  input  logic                             complete_finished,
  input  logic [SLOT_BITS-1:0]             complete_finished_index,

  output logic                             fault_valid,
  input  logic                             fault_ready,
  output logic [127:0]                     fault_record,

  output logic [WALK_SLOTS-1:0]            slot_freed,
  output logic                             slot_any_free,
  output logic [4:0]                       busy_slots,
  output logic                             count_walk,
  output logic                             count_fault
);

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic     [WALK_SLOTS-1:0] valid_q;
  logic     [WALK_SLOTS-1:0] finished_q;
  logic     [WALK_SLOTS-1:0] in_pass_q;
  logic     [WALK_SLOTS-1:0] pass_done_q;
  logic     [WALK_SLOTS-1:0] event_queued_q;
  request_t [WALK_SLOTS-1:0] request_q;
  outcome_t [WALK_SLOTS-1:0] outcome_q;

  logic                  alloc_valid;
  logic [WALK_SLOTS-1:0] alloc_onehot;
  logic [WALK_SLOTS-1:0] finish_onehot;
  logic [WALK_SLOTS-1:0] accept_onehot;
  logic [WALK_SLOTS-1:0] pass_onehot;
  logic [WALK_SLOTS-1:0] queued_onehot;
  logic [WALK_SLOTS-1:0] fault_slot;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot_state
    assign finish_onehot[s] = finish_valid && (finish_index == SLOT_BITS'(s));
    assign pass_onehot[s]   = complete_finished && (complete_finished_index == SLOT_BITS'(s));
    assign fault_slot[s]    = outcome_q[s].fault;
    assign slot_freed[s]    = valid_q[s] && pass_done_q[s];
    assign slot_gva[s]      = request_q[s].gva;
    assign slot_pasid[s]    = request_q[s].pasid;
    assign slot_did[s]      = request_q[s].did;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q        <= '0;
      finished_q     <= '0;
      in_pass_q      <= '0;
      pass_done_q    <= '0;
      event_queued_q <= '0;
    end else begin
      valid_q        <= (valid_q & ~slot_freed) | alloc_onehot;
      finished_q     <= (finished_q | finish_onehot) & ~alloc_onehot;
      in_pass_q      <= (in_pass_q | accept_onehot) & ~alloc_onehot;
      pass_done_q    <= (pass_done_q | pass_onehot) & ~alloc_onehot;
      event_queued_q <= (event_queued_q | queued_onehot) & ~alloc_onehot;
    end
  end

  // Request and outcome banks, one clock gate per slot and bank
  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot_bank
    logic request_clk;
    logic outcome_clk;

    ptw_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (alloc_onehot[s]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    ptw_clock_gate u_outcome_gate (
      .clk       (clk),
      .enable    (finish_onehot[s]),
      .scan_en   (scan_en),
      .gated_clk (outcome_clk)
    );

    request_t request_bank_q;
    outcome_t outcome_bank_q;

    always_ff @(posedge request_clk) begin
      request_bank_q <= decide_request;
    end

    always_ff @(posedge outcome_clk) begin
      outcome_bank_q <= finish_outcome;
    end

    assign request_q[s] = request_bank_q;
    assign outcome_q[s] = outcome_bank_q;
  end

  // ---------------------------------------------------------------------------
  // L2: region and page compares against registered slot keys
  // ---------------------------------------------------------------------------

  // A slot whose completion pass is at L3 now, or that is released now, is
  // left out, so that every request merged at L3 sees its slot released later
  logic [WALK_SLOTS-1:0] live;
  logic [WALK_SLOTS-1:0] region_compare;
  logic [WALK_SLOTS-1:0] page_compare;
  logic [WALK_SLOTS-1:0] region_q;
  logic [WALK_SLOTS-1:0] page_q;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_compare
    assign live[s]           = valid_q[s] && !slot_freed[s] && !pass_onehot[s];
    assign region_compare[s] = live[s]
                            && (request_q[s].gva[47:21] == compare_request.gva[47:21])
                            && (request_q[s].pasid == compare_request.pasid)
                            && (request_q[s].did == compare_request.did);
    assign page_compare[s]   = live[s] && (request_q[s].gva[20:12] == compare_request.gva[20:12]);
  end

  // First and second free slot, so that the L3 choice survives the
  // allocation made by the request one stage ahead; a doubling prefix counts
  // the free slots below each slot, saturating at two
  logic [WALK_SLOTS-1:0] free;
  logic [WALK_SLOTS-1:0] one_below;
  logic [WALK_SLOTS-1:0] two_below;
  logic [WALK_SLOTS-1:0] first_onehot;
  logic [WALK_SLOTS-1:0] second_onehot;

  assign free = ~valid_q;

  always_comb begin
    logic [WALK_SLOTS-1:0] one_next;
    logic [WALK_SLOTS-1:0] two_next;
    one_below = free << 1;
    two_below = '0;
    for (int span = 1; span < WALK_SLOTS; span = span * 2) begin
      one_next = one_below;
      two_next = two_below;
      for (int s = span; s < WALK_SLOTS; s++) begin
        one_next[s] = one_below[s] | one_below[s-span];
        two_next[s] = two_below[s] | two_below[s-span] | (one_below[s] & one_below[s-span]);
      end
      one_below = one_next;
      two_below = two_next;
    end
  end

  assign first_onehot  = free & ~one_below;
  assign second_onehot = free & one_below & ~two_below;

  // The slot allocated at L3 now is not in the compare above, so its match
  // comes from a direct compare with the allocating lookup
  logic ahead_region;
  logic ahead_page;

  assign ahead_region = (decide_request.gva[47:21] == compare_request.gva[47:21])
                     && (decide_request.pasid == compare_request.pasid)
                     && (decide_request.did == compare_request.did);
  assign ahead_page   = (decide_request.gva[20:12] == compare_request.gva[20:12]);

  logic [WALK_SLOTS-1:0] first_onehot_q;
  logic [WALK_SLOTS-1:0] second_onehot_q;
  logic                  second_found_q;
  logic [WALK_SLOTS-1:0] ahead_bypass;
  logic [WALK_SLOTS-1:0] ahead_region_q;
  logic [WALK_SLOTS-1:0] ahead_page_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      region_q        <= '0;
      page_q          <= '0;
      ahead_region_q  <= '0;
      ahead_page_q    <= '0;
      first_onehot_q  <= '0;
      second_onehot_q <= '0;
      second_found_q  <= 1'b0;
      ahead_bypass    <= '0;
    end else begin
      region_q        <= compare_valid ? region_compare : '0;
      page_q          <= compare_valid ? page_compare : '0;
      ahead_region_q  <= (compare_valid && ahead_region) ? alloc_onehot : '0;
      ahead_page_q    <= (compare_valid && ahead_page) ? alloc_onehot : '0;
      first_onehot_q  <= first_onehot;
      second_onehot_q <= second_onehot;
      second_found_q  <= |second_onehot;
      ahead_bypass    <= alloc_onehot;
    end
  end

  always_ff @(posedge clk) begin
    decide_request <= compare_request;
  end

  // ---------------------------------------------------------------------------
  // L3: exact-first merge, else allocate, else park
  // ---------------------------------------------------------------------------

  logic [WALK_SLOTS-1:0] exact_match;

  (* keep *) logic [WALK_SLOTS-1:0] slot_region_match;
  (* keep *) logic [WALK_SLOTS-1:0] slot_page_match;
  (* keep *) logic [WALK_SLOTS-1:0] slot_guest_past_level2_net;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_match
    assign slot_region_match[s]          = region_q[s] || ahead_region_q[s];
    assign slot_page_match[s]            = page_q[s] || ahead_page_q[s];
    assign slot_guest_past_level2_net[s] = slot_guest_past_level2[s];
    assign exact_match[s]                = slot_region_match[s] && slot_page_match[s];
  end

  logic       exact_found;
  logic [5:0] exact_first;

  assign exact_first = first_set(32'(exact_match));
  assign exact_found = exact_first[5];
  assign merge_index = exact_first[4:0];

  // Only the allocation one stage ahead can take the first free slot
  logic use_first;
  logic free_found;
  logic decide_new;

  assign use_first  = |first_onehot_q && !(|(first_onehot_q & ahead_bypass));
  assign free_found = use_first || second_found_q;
  assign decide_new = decide_valid && decide_miss && !exact_found;

  assign merge_valid  = decide_valid && decide_miss && exact_found;
  assign alloc_valid  = decide_new && free_found;
  assign park_valid   = decide_new && !free_found;
  assign alloc_onehot = {WALK_SLOTS{alloc_valid}} & (use_first ? first_onehot_q : second_onehot_q);
  assign alloc_slot   = alloc_onehot;

  // ---------------------------------------------------------------------------
  // Completion pass offer to the lookup pipeline
  // ---------------------------------------------------------------------------

  logic [WALK_SLOTS-1:0] complete_candidate;
  logic [SLOT_BITS-1:0]  complete_pick;
  logic                  complete_found;
  logic                  complete_valid_q;
  logic [SLOT_BITS-1:0]  complete_index_q;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_accept
    assign accept_onehot[s] = complete_accept && (complete_index_q == SLOT_BITS'(s));
  end

  // A faulting walk queues its event record before its fault pass
  assign complete_candidate = finished_q & ~in_pass_q & ~accept_onehot & (~fault_slot | event_queued_q);

  logic [5:0] complete_first;

  assign complete_first = first_set(32'(complete_candidate));
  assign complete_found = complete_first[5];
  assign complete_pick  = complete_first[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_valid_q <= 1'b0;
      complete_index_q <= '0;
    end else begin
      complete_valid_q <= complete_found;
      complete_index_q <= complete_pick;
    end
  end

  assign complete_valid   = complete_valid_q && finished_q[SLOT_INDEX'(complete_index_q)] && !in_pass_q[SLOT_INDEX'(complete_index_q)];
  assign complete_index   = complete_index_q;
  assign complete_request = request_q[complete_index_q];
  assign complete_outcome = outcome_q[complete_index_q];

  // ---------------------------------------------------------------------------
  // Fault records to the event queue
  // ---------------------------------------------------------------------------

  logic [WALK_SLOTS-1:0] event_candidate;
  logic [SLOT_BITS-1:0]  event_pick;
  logic                  event_found;
  logic                  fault_valid_q;
  logic [SLOT_BITS-1:0]  fault_index_q;
  event_t                fault_record_q;
  event_t                event_next;
  logic                  event_load;

  assign event_candidate = valid_q & finished_q & fault_slot & ~event_queued_q & ~queued_onehot
                         & ~(fault_valid_q ? (WALK_SLOTS'(1) << fault_index_q) : '0);

  logic [5:0] event_first;

  assign event_first = first_set(32'(event_candidate));
  assign event_found = event_first[5];
  assign event_pick  = event_first[4:0];

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_queued
    assign queued_onehot[s] = fault_valid_q && fault_ready && (fault_index_q == SLOT_BITS'(s));
  end

  always_comb begin
    event_next             = '0;
    event_next.kind        = EVENT_WALK_FAULT;
    event_next.status      = outcome_q[event_pick].status;
    event_next.stage       = outcome_q[event_pick].stage;
    event_next.level       = outcome_q[event_pick].level;
    event_next.tag         = request_q[event_pick].tag;
    event_next.gva         = request_q[event_pick].gva;
    event_next.pasid       = request_q[event_pick].pasid;
    event_next.did         = request_q[event_pick].did;
  end

  assign event_load = event_found && (!fault_valid_q || fault_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_valid_q <= 1'b0;
    end else if (event_load) begin
      fault_valid_q <= 1'b1;
    end else if (fault_ready) begin
      fault_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_index_q <= '0;
    end else if (event_load) begin
      fault_index_q <= event_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (event_load) begin
      fault_record_q <= event_next;
    end
  end

  assign fault_valid  = fault_valid_q;
  assign fault_record = fault_record_q;

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------

  logic [4:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      busy_count = busy_count + 5'(valid_q[s]);
    end
  end

  assign busy_slots    = busy_count;
  // Registered, so that parked requests see a free slot one cycle late
  logic any_free_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      any_free_q <= 1'b0;
    end else begin
      any_free_q <= !(&valid_q);
    end
  end

  assign slot_any_free = any_free_q;
  assign count_walk    = alloc_valid;
  assign count_fault   = |queued_onehot;

endmodule
