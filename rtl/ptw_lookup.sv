// ----------------------------------------------------------------------------
// ptw_lookup.sv : TLB lookup pipeline, fills, sweeps and responses
// ----------------------------------------------------------------------------

module ptw_lookup
  import ptw_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 fe_req_valid,
  output logic                 fe_req_ready,
  input  logic [127:0]         fe_req_data,
  output logic                 fe_rsp_valid,
  input  logic                 fe_rsp_ready,
  output logic [63:0]          fe_rsp_data,

  input  logic                 clear_active,
  input  logic [7:0]           clear_index,

  input  logic                 sweep_start,
  input  tlb_tag_t             scope_mask,
  input  tlb_tag_t             scope_value,
  input  logic                 scope_set_check,
  input  logic [7:0]           scope_set,
  output logic                 sweep_busy,
  input  logic                 mark_responses,
  output logic                 marks_pending,

  output logic                 compare_valid,
  output request_t             compare_request,
  output logic                 decide_valid,
  output logic                 decide_miss,

  input  logic                 complete_valid,
  input  request_t             complete_request,
  input  outcome_t             complete_outcome,
  input  logic [SLOT_BITS-1:0] complete_index,
  output logic                 complete_accept,
  output logic                 complete_finished,
  output logic [SLOT_BITS-1:0] complete_finished_index,

  input  logic                 replay_valid,
  input  logic                 replay_waiting,
  input  request_t             replay_request,
  output logic                 replay_grant,
  input  logic [REPLAY_BITS:0] replay_count,

  output logic                 count_lookup,
  output logic                 count_hit,
  output logic                 count_miss
);

  // ---------------------------------------------------------------------------
  // Pass kinds at L1
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    PASS_NONE,
    PASS_FRONT_END,
    PASS_REPLAY,
    PASS_PROBE,
    PASS_WRITE,
    PASS_FAULT,
    PASS_SWEEP_READ,
    PASS_SWEEP_WRITE
  } pass_t;

  function automatic logic is_lookup(pass_t kind);
    return (kind == PASS_FRONT_END) || (kind == PASS_REPLAY);
  endfunction

  function automatic logic has_response(pass_t kind);
    return (kind == PASS_FRONT_END) || (kind == PASS_REPLAY) || (kind == PASS_WRITE) || (kind == PASS_FAULT);
  endfunction

  // ---------------------------------------------------------------------------
  // Registers shared by the stages
  // ---------------------------------------------------------------------------

  pass_t    plan_q;
  pass_t    l1_kind;
  pass_t    l2_kind_q;
  pass_t    l3_kind_q;
  logic     l4_valid_q;
  logic     fe_ready_q;
  logic     intake_valid_q;
  request_t intake_q;
  request_t replay_q;

  // Fill engine
  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_PROBE_WAIT,
    FILL_PROBE_FLIGHT,
    FILL_WRITE_WAIT,
    FILL_WRITE_FLIGHT,
    FILL_FAULT_WAIT,
    FILL_FAULT_FLIGHT
  } fill_state_t;

  fill_state_t          fill_state_q;
  request_t             fill_request_q;
  response_t            fill_response_q;
  tlb_word_t            fill_word_q;
  logic [SLOT_BITS-1:0] fill_index_q;
  logic [1:0]           fill_way_q;
  logic [1:0]           victim_q;

  // Invalidation sweep engine
  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_READ_WAIT,
    SWEEP_READ_FLIGHT,
    SWEEP_WRITE_WAIT,
    SWEEP_WRITE_FLIGHT
  } sweep_state_t;

  sweep_state_t          sweep_state_q;
  logic [7:0]            sweep_set_q;
  logic [TLB_WAYS-1:0]   sweep_mask_q;

  // Response queue, also the width of the credit count
  localparam int CREDIT_BITS = $clog2(RESPONSE_DEPTH + 1);

  response_t [RESPONSE_DEPTH-1:0] queue_q;
  logic      [RESPONSE_DEPTH-1:0] queue_mark_q;
  logic      [CREDIT_BITS-1:0]    queue_count_q;
  logic                           head_valid_q;

  // ---------------------------------------------------------------------------
  // Response credits, one per response-queue entry
  // ---------------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] credit_q;
  logic                   credit_free;
  logic                   credit_pop;
  logic                   credit_miss;
  logic                   credit_unused;
  logic                   early_credit;
  logic                   late_credit;
  logic                   any_credit;
  logic                   front_credit;
  logic                   l3_hit;
  logic                   queue_pop;

  assign credit_free   = (credit_q != '0);
  assign credit_pop    = queue_pop;
  assign credit_miss   = is_lookup(l3_kind_q) && !l3_hit;
  assign credit_unused = fe_ready_q && !fe_req_valid;

  // Every source that takes a credit also counts the credits returned at
  // this edge, so that six credits carry one lookup per cycle
  assign early_credit = credit_free || credit_miss;
  assign late_credit  = credit_pop || credit_unused;
  assign any_credit   = early_credit || late_credit;

  // Replay-queue room, held by every lookup from its grant to L3
  logic [5:0] replay_used;
  logic       replay_room;

  always_comb begin
    replay_used = 6'(replay_count)
                + 6'(is_lookup(l3_kind_q))
                + 6'(is_lookup(l2_kind_q))
                + 6'(is_lookup(l1_kind))
                + 6'(is_lookup(plan_q));
  end

  assign replay_room = replay_used < 6'(REPLAY_ENTRIES);

  // ---------------------------------------------------------------------------
  // L1 arbitration, decided at the edge that registers fe_req_ready
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SOURCE_FILL,
    SOURCE_REPLAY,
    SOURCE_SWEEP,
    SOURCE_FRONT
  } source_t;

  logic       fill_wants;
  logic       replay_wants;
  logic       sweep_wants;
  logic       front_wants;
  pass_t      fill_pass;
  pass_t      sweep_pass;
  pass_t      plan_next;
  logic [3:0] source_wants;
  source_t    turn_q;
  source_t    winner;
  logic       winner_found;

  // A fill write waits while the sweep has read its set and not yet written
  // it, since the sweep's write clears the ways found by that read
  logic sweep_holds_fill_set;

  assign sweep_holds_fill_set = ((sweep_state_q == SWEEP_READ_FLIGHT) || (sweep_state_q == SWEEP_WRITE_WAIT))
                             && (sweep_set_q == fill_request_q.gva[19:12]);

  always_comb begin
    fill_wants = 1'b0;
    fill_pass  = PASS_PROBE;
    case (fill_state_q)
      FILL_PROBE_WAIT: begin
        fill_wants = 1'b1;
        fill_pass  = PASS_PROBE;
      end
      FILL_WRITE_WAIT: begin
        fill_wants = !sweep_holds_fill_set;
        fill_pass  = PASS_WRITE;
      end
      FILL_FAULT_WAIT: begin
        fill_wants = 1'b1;
        fill_pass  = PASS_FAULT;
      end
      default: begin
        fill_wants = 1'b0;
        fill_pass  = PASS_PROBE;
      end
    endcase
  end

  assign replay_wants = replay_valid && (plan_q != PASS_REPLAY);
  assign sweep_wants  = (sweep_state_q == SWEEP_READ_WAIT) || (sweep_state_q == SWEEP_WRITE_WAIT);
  assign sweep_pass   = (sweep_state_q == SWEEP_WRITE_WAIT) ? PASS_SWEEP_WRITE : PASS_SWEEP_READ;
  assign front_wants  = replay_room;
  assign source_wants = {front_wants, sweep_wants, replay_wants, fill_wants};

  // Round robin from the source after the last winner
  always_comb begin
    winner       = turn_q;
    winner_found = 1'b0;
    for (int offset = 3; offset >= 0; offset--) begin
      logic [1:0] source;
      source = 2'(turn_q) + 2'(offset);
      if (source_wants[source]) begin
        winner       = source_t'(source);
        winner_found = 1'b1;
      end
    end
  end

  // Credit owed to the first fill or replay that lost its turn for want of
  // a credit. Until it has had its pass, or no longer waits, no other
  // source takes a credit, so the next credit returned goes to it.
  typedef enum logic [1:0] {
    OWED_NONE,
    OWED_FILL,
    OWED_REPLAY
  } owed_t;

  owed_t owed_q;
  owed_t owed_next;
  logic  fill_due;
  logic  may_take;

  assign fill_due     = ((fill_state_q == FILL_WRITE_WAIT) && !sweep_holds_fill_set) || (fill_state_q == FILL_FAULT_WAIT);
  assign front_credit = any_credit && (owed_q == OWED_NONE);

  // The winner comes from registers alone. A pass with a response then
  // waits for the credit test, which the port inputs decide.
  pass_t other_pass;
  pass_t other_grant;
  logic  other_denied;
  logic  front_pick;

  always_comb begin
    case (winner)
      SOURCE_FILL:   may_take = (owed_q != OWED_REPLAY);
      SOURCE_REPLAY: may_take = (owed_q != OWED_FILL);
      default:       may_take = (owed_q == OWED_NONE);
    endcase
  end

  always_comb begin
    other_pass = PASS_NONE;
    if (!clear_active && winner_found) begin
      case (winner)
        SOURCE_FILL:   other_pass = fill_pass;
        SOURCE_REPLAY: other_pass = PASS_REPLAY;
        SOURCE_SWEEP:  other_pass = sweep_pass;
        default:       other_pass = PASS_NONE;
      endcase
    end
  end

  assign other_denied = has_response(other_pass) && !(any_credit && may_take);
  assign other_grant  = other_denied ? PASS_NONE : other_pass;
  assign front_pick   = !clear_active && winner_found && (winner == SOURCE_FRONT);
  assign plan_next    = front_pick ? (front_credit ? PASS_FRONT_END : PASS_NONE) : other_grant;
  assign replay_grant = (other_grant == PASS_REPLAY);

  // Next credit count: the candidates come from registers, and the port
  // inputs (fe_rsp_ready, fe_req_valid) only select among them
  logic                   take;
  logic [CREDIT_BITS-1:0] credit_held;
  logic [CREDIT_BITS-1:0] credit_next;

  assign take        = has_response(other_grant) || (front_pick && front_credit);
  assign credit_held = credit_q + CREDIT_BITS'(credit_miss);

  always_comb begin
    if (credit_pop && credit_unused) begin
      credit_next = take ? credit_held + CREDIT_BITS'(1) : credit_held + CREDIT_BITS'(2);
    end else if (late_credit) begin
      credit_next = take ? credit_held : credit_held + CREDIT_BITS'(1);
    end else begin
      credit_next = take ? credit_held - CREDIT_BITS'(1) : credit_held;
    end
  end

  always_comb begin
    owed_next = owed_q;
    case (owed_q)
      OWED_FILL: begin
        if (!fill_due || (has_response(other_grant) && (winner == SOURCE_FILL))) begin
          owed_next = OWED_NONE;
        end
      end
      OWED_REPLAY: begin
        if (!replay_waiting || (other_grant == PASS_REPLAY)) begin
          owed_next = OWED_NONE;
        end
      end
      default: begin
        if (other_denied) begin
          owed_next = (winner == SOURCE_FILL) ? OWED_FILL : OWED_REPLAY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_q     <= PASS_NONE;
      fe_ready_q <= 1'b0;
      turn_q     <= SOURCE_FILL;
      credit_q   <= CREDIT_BITS'(RESPONSE_DEPTH);
      owed_q     <= OWED_NONE;
    end else begin
      plan_q     <= plan_next;
      fe_ready_q <= front_pick && front_credit;
      credit_q   <= credit_next;
      owed_q     <= owed_next;
      if (!clear_active && winner_found) begin
        turn_q <= source_t'(2'(winner) + 2'd1);
      end
    end
  end

  assign fe_req_ready = fe_ready_q;

  // ---------------------------------------------------------------------------
  // L0: intake register, loaded straight from the port
  // ---------------------------------------------------------------------------

  logic accept;

  assign accept = fe_req_valid && fe_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid_q <= 1'b0;
    end else begin
      intake_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (fe_ready_q) begin
      intake_q <= request_t'(fe_req_data[99:0]);
    end
  end

  // Loaded when the replay wins, granted or not, to keep the port inputs off
  // the enable. The next replay win is two cycles after a grant at the
  // earliest, so L1 has read the granted request by then.
  always_ff @(posedge clk) begin
    if (other_pass == PASS_REPLAY) begin
      replay_q <= replay_request;
    end
  end

  assign count_lookup = intake_valid_q;

  // ---------------------------------------------------------------------------
  // L1: set index, way enables and write data
  // ---------------------------------------------------------------------------

  pass_t                      l1_plan_q;
  request_t                   l1_request;
  logic [7:0]                 l1_set;
  logic [TLB_WAYS-1:0]        way_enable;
  logic [TLB_WAYS-1:0]        way_write;
  logic [127:0]               way_write_data;
  logic [TLB_WAYS-1:0][127:0] way_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_plan_q <= PASS_NONE;
    end else begin
      l1_plan_q <= plan_q;
    end
  end

  // A front-end plan only becomes a pass when the request was accepted
  assign l1_kind = ((l1_plan_q == PASS_FRONT_END) && !intake_valid_q) ? PASS_NONE : l1_plan_q;

  always_comb begin
    case (l1_kind)
      PASS_FRONT_END: l1_request = intake_q;
      PASS_REPLAY:    l1_request = replay_q;
      default:        l1_request = fill_request_q;
    endcase
  end

  always_comb begin
    if (clear_active) begin
      l1_set = clear_index;
    end else if ((l1_kind == PASS_SWEEP_READ) || (l1_kind == PASS_SWEEP_WRITE)) begin
      l1_set = sweep_set_q;
    end else begin
      l1_set = l1_request.gva[19:12];
    end
  end

  for (genvar w = 0; w < TLB_WAYS; w++) begin : g_way_control
    logic fill_target;

    assign fill_target   = (l1_kind == PASS_WRITE) && (fill_way_q == 2'(w));
    assign way_write[w]  = clear_active || fill_target || ((l1_kind == PASS_SWEEP_WRITE) && sweep_mask_q[w]);
    assign way_enable[w] = way_write[w]
                        || (l1_kind == PASS_FRONT_END)
                        || (l1_kind == PASS_REPLAY)
                        || (l1_kind == PASS_PROBE)
                        || (l1_kind == PASS_SWEEP_READ);
  end

  assign way_write_data = ((l1_kind == PASS_WRITE) && !clear_active) ? 128'(fill_word_q) : '0;

  ptw_sram_256x128 u_tlb_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (way_write[0]),
    .address    (l1_set),
    .write_data (way_write_data),
    .read_data  (way_read_data[0])
  );

  ptw_sram_256x128 u_tlb_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (way_write[1]),
    .address    (l1_set),
    .write_data (way_write_data),
    .read_data  (way_read_data[1])
  );

  ptw_sram_256x128 u_tlb_way2 (
    .clk        (clk),
    .enable     (way_enable[2]),
    .write      (way_write[2]),
    .address    (l1_set),
    .write_data (way_write_data),
    .read_data  (way_read_data[2])
  );

  ptw_sram_256x128 u_tlb_way3 (
    .clk        (clk),
    .enable     (way_enable[3]),
    .write      (way_write[3]),
    .address    (l1_set),
    .write_data (way_write_data),
    .read_data  (way_read_data[3])
  );

  // L1 to L2 registers
  request_t   l2_request_q;
  logic [7:0] l2_set_q;
  logic       l2_mark_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_kind_q <= PASS_NONE;
      l2_mark_q <= 1'b0;
    end else begin
      l2_kind_q <= l1_kind;
      l2_mark_q <= mark_responses && has_response(l1_kind);
    end
  end

  always_ff @(posedge clk) begin
    l2_request_q <= l1_request;
    l2_set_q     <= l1_set;
  end

  // ---------------------------------------------------------------------------
  // L2: tag compare at each way, nothing else after the macro
  // ---------------------------------------------------------------------------

  tlb_tag_t            l2_tag;
  logic [TLB_WAYS-1:0] l2_match;
  logic [TLB_WAYS-1:0] l2_valid;
  logic [TLB_WAYS-1:0] l2_denied;
  logic                l2_sweep;

  assign l2_tag.did      = l2_request_q.did;
  assign l2_tag.pasid    = l2_request_q.pasid;
  assign l2_tag.gva_high = l2_request_q.gva[47:20];
  assign l2_sweep        = (l2_kind_q == PASS_SWEEP_READ);

  for (genvar w = 0; w < TLB_WAYS; w++) begin : g_compare
    tlb_word_t word;
    logic      tag_equal;
    logic      in_scope;

    assign word         = tlb_word_t'(way_read_data[w]);
    assign tag_equal    = (word.tag == l2_tag);
    assign in_scope     = (((word.tag ^ scope_value) & scope_mask) == '0)
                       && (!scope_set_check || (l2_set_q == scope_set));
    assign l2_valid[w]  = word.valid;
    assign l2_match[w]  = word.valid && (l2_sweep ? in_scope : tag_equal);
    assign l2_denied[w] = (l2_request_q.write && !word.permission.write)
                       || (l2_request_q.execute && !word.permission.execute)
                       || (!l2_request_q.privileged && !word.permission.user);
  end

  assign compare_valid   = is_lookup(l2_kind_q);
  assign compare_request = l2_request_q;

  // L2 to L3 registers, payload bank gated to lookups
  logic [11:0]                l3_tag_q;
  logic                       l3_mark_q;
  logic [TLB_WAYS-1:0]        l3_match_q;
  logic [TLB_WAYS-1:0]        l3_valid_q;
  logic [TLB_WAYS-1:0]        l3_denied_q;
  logic [TLB_WAYS-1:0][27:0]  l3_page_q;
  permission_t [TLB_WAYS-1:0] l3_permission_q;
  logic                       payload_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      l3_kind_q  <= PASS_NONE;
      l3_mark_q  <= 1'b0;
      l3_match_q <= '0;
      l3_valid_q <= '0;
    end else begin
      l3_kind_q  <= l2_kind_q;
      l3_mark_q  <= l2_mark_q || (mark_responses && has_response(l2_kind_q));
      l3_match_q <= l2_match;
      l3_valid_q <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l3_tag_q    <= l2_request_q.tag;
    l3_denied_q <= l2_denied;
  end

  ptw_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (is_lookup(l2_kind_q)),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  for (genvar w = 0; w < TLB_WAYS; w++) begin : g_payload
    tlb_word_t word;

    assign word = tlb_word_t'(way_read_data[w]);

    always_ff @(posedge payload_clk) begin
      l3_page_q[w]       <= word.page;
      l3_permission_q[w] <= word.permission;
    end
  end

  // ---------------------------------------------------------------------------
  // L3: hit-way select and permission check
  // ---------------------------------------------------------------------------

  logic [27:0] hit_page;
  permission_t hit_permission;
  logic        hit_denied;
  response_t   lookup_response;
  response_t   l3_response_data;
  logic        l3_lookup;

  assign l3_lookup = is_lookup(l3_kind_q);
  assign l3_hit    = |l3_match_q;

  always_comb begin
    hit_page       = '0;
    hit_permission = '0;
    hit_denied     = 1'b0;
    for (int w = 0; w < TLB_WAYS; w++) begin
      if (l3_match_q[w]) begin
        hit_page       = hit_page | l3_page_q[w];
        hit_permission = hit_permission | l3_permission_q[w];
        hit_denied     = hit_denied | l3_denied_q[w];
      end
    end
  end

  always_comb begin
    lookup_response         = '0;
    lookup_response.tag     = l3_tag_q;
    lookup_response.status  = hit_denied ? STATUS_PERMISSION : STATUS_OK;
    if (!hit_denied) begin
      lookup_response.page    = hit_page;
      lookup_response.read    = 1'b1;
      lookup_response.write   = hit_permission.write;
      lookup_response.execute = hit_permission.execute;
      lookup_response.user    = hit_permission.user;
    end
  end

  assign l3_response_data = l3_lookup ? lookup_response : fill_response_q;

  assign decide_valid = l3_lookup;
  assign decide_miss  = !l3_hit;
  assign count_hit    = l3_lookup && l3_hit;
  assign count_miss   = l3_lookup && !l3_hit;

  // Probe result: the way that holds the page, else an empty way, else the victim
  logic [1:0] probe_way;

  always_comb begin
    probe_way = victim_q;
    for (int w = TLB_WAYS - 1; w >= 0; w--) begin
      if (!l3_valid_q[w]) begin
        probe_way = 2'(w);
      end
    end
    for (int w = TLB_WAYS - 1; w >= 0; w--) begin
      if (l3_match_q[w]) begin
        probe_way = 2'(w);
      end
    end
  end

  // L3 to L4 register
  logic      l4_enter;
  response_t l4_response_q;
  logic      l4_mark_q;

  assign l4_enter = (l3_lookup && l3_hit) || (l3_kind_q == PASS_WRITE) || (l3_kind_q == PASS_FAULT);

  always_ff @(posedge clk) begin
    if (reset) begin
      l4_valid_q <= 1'b0;
      l4_mark_q  <= 1'b0;
    end else begin
      l4_valid_q <= l4_enter;
      l4_mark_q  <= l4_enter && (l3_mark_q || mark_responses);
    end
  end

  always_ff @(posedge clk) begin
    if (l4_enter) begin
      l4_response_q <= l3_response_data;
    end
  end

  assign complete_finished       = (l3_kind_q == PASS_WRITE) || (l3_kind_q == PASS_FAULT);
  assign complete_finished_index = fill_index_q;

  // ---------------------------------------------------------------------------
  // Fill engine: probe read, then a write to the way found, then release
  // ---------------------------------------------------------------------------

  logic        fill_load;
  logic        fill_denied;
  response_t   fill_response_next;
  tlb_word_t   fill_word_next;

  assign fill_load       = (fill_state_q == FILL_IDLE) && complete_valid;
  assign complete_accept = fill_load;

  assign fill_denied = (complete_request.write && !complete_outcome.permission.write)
                    || (complete_request.execute && !complete_outcome.permission.execute)
                    || (!complete_request.privileged && !complete_outcome.permission.user);

  always_comb begin
    fill_response_next     = '0;
    fill_response_next.tag = complete_request.tag;
    if (complete_outcome.fault) begin
      fill_response_next.status = complete_outcome.status;
    end else if (fill_denied) begin
      fill_response_next.status = STATUS_PERMISSION;
    end else begin
      fill_response_next.status  = STATUS_OK;
      fill_response_next.page    = complete_outcome.page;
      fill_response_next.read    = 1'b1;
      fill_response_next.write   = complete_outcome.permission.write;
      fill_response_next.execute = complete_outcome.permission.execute;
      fill_response_next.user    = complete_outcome.permission.user;
    end
  end

  always_comb begin
    fill_word_next                = '0;
    fill_word_next.valid          = 1'b1;
    fill_word_next.tag.did        = complete_request.did;
    fill_word_next.tag.pasid      = complete_request.pasid;
    fill_word_next.tag.gva_high   = complete_request.gva[47:20];
    fill_word_next.permission     = complete_outcome.permission;
    fill_word_next.page           = complete_outcome.page;
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_request_q  <= complete_request;
      fill_response_q <= fill_response_next;
      fill_word_q     <= fill_word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_index_q <= '0;
      fill_way_q   <= '0;
    end else begin
      if (fill_load) begin
        fill_index_q <= complete_index;
      end
      if (l3_kind_q == PASS_PROBE) begin
        fill_way_q <= probe_way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state_q <= FILL_IDLE;
      victim_q     <= '0;
    end else begin
      case (fill_state_q)
        FILL_IDLE: begin
          if (fill_load) begin
            fill_state_q <= complete_outcome.fault ? FILL_FAULT_WAIT : FILL_PROBE_WAIT;
          end
        end
        FILL_PROBE_WAIT: begin
          if (other_grant == PASS_PROBE) begin
            fill_state_q <= FILL_PROBE_FLIGHT;
          end
        end
        FILL_PROBE_FLIGHT: begin
          if (l3_kind_q == PASS_PROBE) begin
            fill_state_q <= FILL_WRITE_WAIT;
          end
        end
        FILL_WRITE_WAIT: begin
          if (other_grant == PASS_WRITE) begin
            fill_state_q <= FILL_WRITE_FLIGHT;
            victim_q     <= victim_q + 1'b1;
          end
        end
        FILL_FAULT_WAIT: begin
          if (other_grant == PASS_FAULT) begin
            fill_state_q <= FILL_FAULT_FLIGHT;
          end
        end
        default: begin
          if (complete_finished) begin
            fill_state_q <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Invalidation sweep: read each set, clear the ways inside the scope
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_state_q <= SWEEP_IDLE;
      sweep_set_q   <= '0;
      sweep_mask_q  <= '0;
    end else begin
      case (sweep_state_q)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state_q <= SWEEP_READ_WAIT;
            sweep_set_q   <= '0;
          end
        end
        SWEEP_READ_WAIT: begin
          if (other_grant == PASS_SWEEP_READ) begin
            sweep_state_q <= SWEEP_READ_FLIGHT;
          end
        end
        SWEEP_READ_FLIGHT: begin
          if (l3_kind_q == PASS_SWEEP_READ) begin
            sweep_mask_q <= l3_match_q;
            if (|l3_match_q) begin
              sweep_state_q <= SWEEP_WRITE_WAIT;
            end else begin
              sweep_state_q <= (sweep_set_q == 8'hff) ? SWEEP_IDLE : SWEEP_READ_WAIT;
              sweep_set_q   <= sweep_set_q + 1'b1;
            end
          end
        end
        SWEEP_WRITE_WAIT: begin
          if (other_grant == PASS_SWEEP_WRITE) begin
            sweep_state_q <= SWEEP_WRITE_FLIGHT;
          end
        end
        default: begin
          if (l1_kind == PASS_SWEEP_WRITE) begin
            sweep_state_q <= (sweep_set_q == 8'hff) ? SWEEP_IDLE : SWEEP_READ_WAIT;
            sweep_set_q   <= sweep_set_q + 1'b1;
          end
        end
      endcase
    end
  end

  assign sweep_busy = (sweep_state_q != SWEEP_IDLE);

  // ---------------------------------------------------------------------------
  // L4 and response queue; entry 0 drives the port
  // ---------------------------------------------------------------------------

  logic queue_push;
  logic queue_clk;

  assign queue_push = l4_valid_q;
  assign queue_pop  = head_valid_q && fe_rsp_ready;

  ptw_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_push || queue_pop),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  // Entry e takes the input when it is the first free place after the pop
  for (genvar e = 0; e < RESPONSE_DEPTH; e++) begin : g_queue
    logic      take_input;
    logic      shift;
    logic      source_valid;
    logic      source_mark;
    response_t source_entry;

    assign take_input = queue_push && (queue_pop ? (queue_count_q == CREDIT_BITS'(e + 1)) : (queue_count_q == CREDIT_BITS'(e)));
    assign shift      = queue_pop && !take_input;

    if (e == RESPONSE_DEPTH - 1) begin : g_last
      assign source_entry = l4_response_q;
      assign source_mark  = 1'b0;
      assign source_valid = 1'b0;
    end else begin : g_inner
      assign source_entry = queue_q[e + 1];
      assign source_mark  = queue_mark_q[e + 1];
      assign source_valid = (CREDIT_BITS'(e + 1) < queue_count_q);
    end

    always_ff @(posedge queue_clk) begin
      if (take_input) begin
        queue_q[e] <= l4_response_q;
      end else if (shift) begin
        queue_q[e] <= source_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_mark_q[e] <= 1'b0;
      end else if (take_input) begin
        queue_mark_q[e] <= l4_mark_q || mark_responses;
      end else if (shift) begin
        queue_mark_q[e] <= source_valid && (source_mark || mark_responses);
      end else if (CREDIT_BITS'(e) < queue_count_q) begin
        queue_mark_q[e] <= queue_mark_q[e] || mark_responses;
      end else begin
        queue_mark_q[e] <= 1'b0;
      end
    end
  end

  logic [CREDIT_BITS-1:0] queue_count_next;

  always_comb begin
    queue_count_next = queue_count_q;
    if (queue_push && !queue_pop) begin
      queue_count_next = queue_count_q + 1'b1;
    end else if (queue_pop && !queue_push) begin
      queue_count_next = queue_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count_q <= '0;
      head_valid_q  <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      head_valid_q  <= (queue_count_next != '0);
    end
  end

  assign fe_rsp_valid = head_valid_q;
  assign fe_rsp_data  = 64'(queue_q[0]);

  assign marks_pending = l2_mark_q || l3_mark_q || l4_mark_q || (|queue_mark_q);

endmodule
