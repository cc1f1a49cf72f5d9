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

  output logic                             alloc_valid,
  output logic [SLOT_BITS-1:0]             alloc_index,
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

  logic [WALK_SLOTS-1:0] alloc_onehot;
  logic [WALK_SLOTS-1:0] finish_onehot;
  logic [WALK_SLOTS-1:0] accept_onehot;
  logic [WALK_SLOTS-1:0] pass_onehot;
  logic [WALK_SLOTS-1:0] queued_onehot;
  logic [WALK_SLOTS-1:0] fault_slot;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot_state
    assign alloc_onehot[s]  = alloc_valid && (alloc_index == SLOT_BITS'(s));
    assign finish_onehot[s] = finish_valid && (finish_index == SLOT_BITS'(s));
    assign pass_onehot[s]   = complete_finished && (complete_finished_index == SLOT_BITS'(s));
    assign fault_slot[s]    = outcome_q[s].fault;
    assign slot_freed[s]    = valid_q[s] && pass_done_q[s] && (!fault_slot[s] || event_queued_q[s]);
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

  logic [WALK_SLOTS-1:0] region_compare;
  logic [WALK_SLOTS-1:0] page_compare;
  logic [WALK_SLOTS-1:0] region_q;
  logic [WALK_SLOTS-1:0] page_q;
  logic                  ahead_region_q;
  logic                  ahead_page_q;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_compare
    assign region_compare[s] = valid_q[s]
                            && (request_q[s].gva[47:21] == compare_request.gva[47:21])
                            && (request_q[s].pasid == compare_request.pasid)
                            && (request_q[s].did == compare_request.did);
    assign page_compare[s]   = (request_q[s].gva[20:12] == compare_request.gva[20:12]);
  end

  // First and second free slot, so that the L3 choice survives the
  // allocation made by the request one stage ahead
  logic [SLOT_BITS-1:0] first_free;
  logic [SLOT_BITS-1:0] second_free;
  logic                 first_found;
  logic                 second_found;

  always_comb begin
    first_free   = '0;
    second_free  = '0;
    first_found  = 1'b0;
    second_found = 1'b0;
    for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
      if (!valid_q[s]) begin
        second_free  = first_free;
        second_found = first_found;
        first_free   = SLOT_BITS'(s);
        first_found  = 1'b1;
      end
    end
  end

  logic [SLOT_BITS-1:0] first_free_q;
  logic [SLOT_BITS-1:0] second_free_q;
  logic                 first_found_q;
  logic                 second_found_q;
  logic                 alloc_last_q;
  logic [SLOT_BITS-1:0] alloc_last_index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      region_q       <= '0;
      page_q         <= '0;
      ahead_region_q <= 1'b0;
      ahead_page_q   <= 1'b0;
      first_found_q  <= 1'b0;
      second_found_q <= 1'b0;
      alloc_last_q   <= 1'b0;
    end else begin
      region_q       <= compare_valid ? region_compare : '0;
      page_q         <= page_compare;
      ahead_region_q <= (decide_request.gva[47:21] == compare_request.gva[47:21])
                     && (decide_request.pasid == compare_request.pasid)
                     && (decide_request.did == compare_request.did);
      ahead_page_q   <= (decide_request.gva[20:12] == compare_request.gva[20:12]);
      first_found_q  <= first_found;
      second_found_q <= second_found;
      alloc_last_q   <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_free_q       <= first_free;
    second_free_q      <= second_free;
    alloc_last_index_q <= alloc_index;
    decide_request     <= compare_request;
  end

  // ---------------------------------------------------------------------------
  // L3: exact-first merge, else allocate, else park
  // ---------------------------------------------------------------------------

  logic [WALK_SLOTS-1:0] ahead_bypass;
  logic [WALK_SLOTS-1:0] exact_match;

  (* keep *) logic [WALK_SLOTS-1:0] slot_region_match;
  (* keep *) logic [WALK_SLOTS-1:0] slot_page_match;
  (* keep *) logic [WALK_SLOTS-1:0] slot_guest_past_level2_net;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_match
    assign ahead_bypass[s]               = alloc_last_q && (alloc_last_index_q == SLOT_BITS'(s));
    assign slot_region_match[s]          = valid_q[s] && (region_q[s] || (ahead_bypass[s] && ahead_region_q));
    assign slot_page_match[s]            = page_q[s] || (ahead_bypass[s] && ahead_page_q);
    assign slot_guest_past_level2_net[s] = slot_guest_past_level2[s];
    assign exact_match[s]                = slot_region_match[s] && slot_page_match[s];
  end

  logic       exact_found;
  logic [5:0] exact_first;

  assign exact_first = first_set(32'(exact_match));
  assign exact_found = exact_first[5];
  assign merge_index = exact_first[4:0];

  logic                 use_first;
  logic                 use_second;
  logic                 free_found;

  assign use_first  = first_found_q && !valid_q[SLOT_INDEX'(first_free_q)];
  assign use_second = second_found_q && !valid_q[SLOT_INDEX'(second_free_q)];
  assign free_found = use_first || use_second;

  assign merge_valid = decide_valid && decide_miss && exact_found;
  assign alloc_valid = decide_valid && decide_miss && !exact_found && free_found;
  assign park_valid  = decide_valid && decide_miss && !exact_found && !free_found;
  assign alloc_index = use_first ? first_free_q : second_free_q;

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

  assign complete_candidate = finished_q & ~in_pass_q & ~accept_onehot;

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
    if (event_load) begin
      fault_index_q  <= event_pick;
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
