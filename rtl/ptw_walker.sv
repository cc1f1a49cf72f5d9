// ----------------------------------------------------------------------------
// ptw_walker.sv : two-dimensional walk sequencing, one slot per cycle
// ----------------------------------------------------------------------------

module ptw_walker
  import ptw_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [WALK_SLOTS-1:0]        alloc_slot,
  input  logic [WALK_SLOTS-1:0][47:0]  slot_gva,
  input  logic [WALK_SLOTS-1:0][19:0]  slot_pasid,
  input  logic [WALK_SLOTS-1:0][15:0]  slot_did,
  output logic [WALK_SLOTS-1:0]        slot_guest_past_level2,

  output logic                         finish_valid,
  output logic [SLOT_BITS-1:0]         finish_index,
  output outcome_t                     finish_outcome,

  output logic                         context_lookup_valid,
  output logic [15:0]                  context_lookup_did,
  output logic [19:0]                  context_lookup_pasid,
  input  logic                         context_result_valid,
  input  logic                         context_result_hit,
  input  logic [27:0]                  context_guest_root,
  input  logic [27:0]                  context_host_root,
  input  logic                         context_guest_enable,
  input  logic                         context_host_enable,

  output logic                         guest_lookup_valid,
  output logic [7:0]                   guest_lookup_set,
  output logic [GUEST_TAG_BITS-1:0]    guest_lookup_tag,
  input  logic                         guest_result_valid,
  input  logic                         guest_result_hit,
  input  logic [GUEST_DATA_BITS-1:0]   guest_result_data,
  output logic                         guest_fill_valid,
  output logic [7:0]                   guest_fill_set,
  output logic [GUEST_TAG_BITS-1:0]    guest_fill_tag,
  output logic [GUEST_DATA_BITS-1:0]   guest_fill_data,

  output logic                         host_lookup_valid,
  output logic [7:0]                   host_lookup_set,
  output logic [HOST_TAG_BITS-1:0]     host_lookup_tag,
  input  logic                         host_result_valid,
  input  logic                         host_result_hit,
  input  logic [HOST_DATA_BITS-1:0]    host_result_data,
  output logic                         host_fill_valid,
  output logic [7:0]                   host_fill_set,
  output logic [HOST_TAG_BITS-1:0]     host_fill_tag,
  output logic [HOST_DATA_BITS-1:0]    host_fill_data,

  output logic                         read_push_valid,
  output logic [SLOT_BITS-1:0]         read_push_id,
  output logic [39:3]                  read_push_address,
  input  logic                         read_push_room,
  input  logic [WALK_SLOTS-1:0]        line_pending,

  input  logic                         pte_valid,
  input  logic [SLOT_BITS-1:0]         pte_slot,
  input  logic [63:0]                  pte_data,
  input  logic                         pte_error,
  output logic                         pte_take,
  output logic                         buffer_read_allow,
  input  logic                         buffer_pte_valid,
  input  logic [SLOT_BITS-1:0]         buffer_pte_slot,
  input  logic [63:0]                  buffer_pte_data,
  input  logic                         buffer_pte_error
);

  // ---------------------------------------------------------------------------
  // Per-slot walk state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STEP_CONTEXT,
    STEP_GUEST_CACHE,
    STEP_HOST_START,
    STEP_HOST_READ,
    STEP_GUEST_READ,
    STEP_END
  } step_t;

  typedef struct packed {
    step_t       step;
    logic [1:0]  guest_level;
    logic [1:0]  host_level;
    logic        final_translation;
    logic [27:0] target;
    logic [27:0] table_page;
    logic [27:0] host_root;
    logic        guest_enable;
    logic        host_enable;
    permission_t guest_permission;
    logic        host_write;
    logic        host_execute;
  } walk_state_t;

  walk_state_t [WALK_SLOTS-1:0] state_q;
  logic        [WALK_SLOTS-1:0] busy_q;
  logic        [WALK_SLOTS-1:0] past_level2_q;

  // ---------------------------------------------------------------------------
  // Lookups in flight: request, macro read, registered result
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CLIENT_ISSUE,
    CLIENT_RESULT,
    CLIENT_ENTRY
  } client_t;

  typedef enum logic [1:0] {
    LOOKUP_CONTEXT,
    LOOKUP_GUEST,
    LOOKUP_HOST
  } lookup_t;

  logic                 lookup_valid_q;
  lookup_t              lookup_kind_q;
  logic [SLOT_BITS-1:0] lookup_slot_q;
  logic                 lookup1_valid_q;
  lookup_t              lookup1_kind_q;
  logic [SLOT_BITS-1:0] lookup1_slot_q;
  logic                 lookup2_valid_q;
  lookup_t              lookup2_kind_q;
  logic [SLOT_BITS-1:0] lookup2_slot_q;

  logic                 context_hit_q;
  logic [27:0]          context_guest_root_q;
  logic [27:0]          context_host_root_q;
  logic                 context_guest_enable_q;
  logic                 context_host_enable_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup1_valid_q <= 1'b0;
      lookup2_valid_q <= 1'b0;
      lookup1_kind_q  <= LOOKUP_CONTEXT;
      lookup1_slot_q  <= '0;
      lookup2_kind_q  <= LOOKUP_CONTEXT;
      lookup2_slot_q  <= '0;
      context_hit_q   <= 1'b0;
    end else begin
      lookup1_valid_q <= lookup_valid_q;
      lookup2_valid_q <= lookup1_valid_q;
      lookup1_kind_q  <= lookup_kind_q;
      lookup1_slot_q  <= lookup_slot_q;
      lookup2_kind_q  <= lookup1_kind_q;
      lookup2_slot_q  <= lookup1_slot_q;
      context_hit_q   <= context_result_valid && context_result_hit;
    end
  end

  always_ff @(posedge clk) begin
    context_guest_root_q <= context_guest_root;
    context_host_root_q  <= context_host_root;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_guest_enable_q <= 1'b0;
      context_host_enable_q  <= 1'b0;
    end else begin
      context_guest_enable_q <= context_guest_enable;
      context_host_enable_q  <= context_host_enable;
    end
  end

  // A line buffer read is allowed only when no lookup result lands next cycle
  assign buffer_read_allow = !lookup1_valid_q;

  // ---------------------------------------------------------------------------
  // Slot choice for issue steps, rotating from the last pick
  // ---------------------------------------------------------------------------

  logic [WALK_SLOTS-1:0] eligible;
  logic [WALK_SLOTS-1:0] eligible_upper;
  logic [SLOT_BITS-1:0]  pointer_q;
  logic [SLOT_BITS-1:0]  pick;
  logic                  pick_found;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_eligible
    logic reads;

    assign reads             = (state_q[s].step == STEP_HOST_READ) || (state_q[s].step == STEP_GUEST_READ);
    assign eligible[s]       = !busy_q[s] && (state_q[s].step != STEP_END)
                            && (!reads || (!line_pending[s] && read_push_room));
    assign eligible_upper[s] = eligible[s] && (SLOT_BITS'(s) >= pointer_q);
  end

  logic [5:0] lowest_all;
  logic [5:0] lowest_upper;

  assign lowest_all   = first_set(32'(eligible));
  assign lowest_upper = first_set(32'(eligible_upper));
  assign pick_found   = lowest_all[5];
  assign pick         = lowest_upper[5] ? lowest_upper[4:0] : lowest_all[4:0];

  // ---------------------------------------------------------------------------
  // Step register: result, buffered entry, fresh entry, then issue
  // ---------------------------------------------------------------------------

  logic                 result_now;
  logic                 step_valid_q;
  client_t              step_client_q;
  lookup_t              step_lookup_q;
  logic [SLOT_BITS-1:0] step_slot_q;
  logic [63:0]          step_entry_q;
  logic                 step_error_q;
  logic                 step_hit_q;
  logic [30:0]          step_cache_q;
  logic                 issue;

  assign result_now = lookup2_valid_q;
  assign pte_take   = pte_valid && !result_now && !buffer_pte_valid;
  assign issue      = pick_found && !result_now && !buffer_pte_valid && !pte_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid_q <= 1'b0;
      pointer_q    <= '0;
    end else begin
      step_valid_q <= result_now || buffer_pte_valid || pte_valid || issue;
      if (issue) begin
        pointer_q <= (pick == SLOT_BITS'(WALK_SLOTS - 1)) ? '0 : pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_lookup_q <= LOOKUP_CONTEXT;
      step_hit_q    <= 1'b0;
      step_client_q <= CLIENT_ISSUE;
      step_slot_q   <= '0;
      step_error_q  <= 1'b0;
    end else begin
      step_lookup_q <= lookup2_kind_q;
      step_hit_q    <= (lookup2_kind_q == LOOKUP_GUEST) ? (guest_result_valid && guest_result_hit)
                     : (lookup2_kind_q == LOOKUP_HOST) ? (host_result_valid && host_result_hit)
                     : context_hit_q;
      if (result_now) begin
        step_client_q <= CLIENT_RESULT;
        step_slot_q   <= lookup2_slot_q;
      end else if (buffer_pte_valid) begin
        step_client_q <= CLIENT_ENTRY;
        step_slot_q   <= buffer_pte_slot;
        step_error_q  <= buffer_pte_error;
      end else if (pte_valid) begin
        step_client_q <= CLIENT_ENTRY;
        step_slot_q   <= pte_slot;
        step_error_q  <= pte_error;
      end else begin
        step_client_q <= CLIENT_ISSUE;
        step_slot_q   <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    step_cache_q <= (lookup2_kind_q == LOOKUP_GUEST) ? 31'(guest_result_data) : 31'(host_result_data);
    if (!result_now && buffer_pte_valid) begin
      step_entry_q <= buffer_pte_data;
    end else if (!result_now && pte_valid) begin
      step_entry_q <= pte_data;
    end
  end

  // Context fields wait one more cycle beside the step register
  logic [27:0] step_guest_root_q;
  logic [27:0] step_host_root_q;
  logic        step_guest_enable_q;
  logic        step_host_enable_q;

  always_ff @(posedge clk) begin
    step_guest_root_q   <= context_guest_root_q;
    step_host_root_q    <= context_host_root_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_guest_enable_q <= 1'b0;
      step_host_enable_q  <= 1'b0;
    end else begin
      step_guest_enable_q <= context_guest_enable_q;
      step_host_enable_q  <= context_host_enable_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Step: one slot's next state
  // ---------------------------------------------------------------------------

  walk_state_t current;
  walk_state_t next;
  logic [47:0] gva;
  logic [19:0] pasid;
  logic [15:0] did;

  assign current = state_q[step_slot_q];
  assign gva     = slot_gva[step_slot_q];
  assign pasid   = slot_pasid[step_slot_q];
  assign did     = slot_did[step_slot_q];

  // Table indices
  logic [8:0] host_index;
  logic [8:0] guest_index;

  always_comb begin
    case (current.host_level)
      2'd3:    host_index = {8'd0, current.target[27]};
      2'd2:    host_index = current.target[26:18];
      2'd1:    host_index = current.target[17:9];
      default: host_index = current.target[8:0];
    endcase
    case (current.guest_level)
      2'd3:    guest_index = gva[47:39];
      2'd2:    guest_index = gva[38:30];
      2'd1:    guest_index = gva[29:21];
      default: guest_index = gva[20:12];
    endcase
  end

  // Entry check
  logic        host_entry;
  logic        check_fault;
  logic [3:0]  check_status;
  logic        check_leaf;
  logic [27:0] check_page;
  logic        check_writable;
  logic        check_executable;
  logic        check_user;

  assign host_entry = (current.step == STEP_HOST_READ);

  ptw_checker u_checker (
    .entry        (step_entry_q),
    .bus_error    (step_error_q),
    .host_stage   (host_entry),
    .level        (host_entry ? current.host_level : current.guest_level),
    .address_page (host_entry ? current.target[17:0] : gva[29:12]),
    .fault        (check_fault),
    .status       (check_status),
    .leaf         (check_leaf),
    .page         (check_page),
    .writable     (check_writable),
    .executable   (check_executable),
    .user         (check_user)
  );

  guest_data_t guest_hit_data;
  host_data_t  host_hit_data;

  assign guest_hit_data = guest_data_t'(step_cache_q);
  assign host_hit_data  = host_data_t'(step_cache_q[HOST_DATA_BITS-1:0]);

  logic        wait_next;
  logic        reached_level2;
  logic        host_done;
  logic [27:0] done_page;
  logic        done_write;
  logic        done_execute;
  logic        done_from_memory;
  logic        finish;
  outcome_t    outcome;
  logic        ask_context;
  logic        ask_guest;
  logic        ask_host;
  logic        ask_read;
  logic [39:3] read_address;
  logic        fill_guest;
  logic        fill_host;

  always_comb begin
    next             = current;
    wait_next        = 1'b0;
    reached_level2   = 1'b0;
    host_done        = 1'b0;
    done_page        = current.target;
    done_write       = 1'b1;
    done_execute     = 1'b1;
    done_from_memory = 1'b0;
    finish           = 1'b0;
    outcome          = '0;
    ask_context      = 1'b0;
    ask_guest        = 1'b0;
    ask_host         = 1'b0;
    ask_read         = 1'b0;
    read_address     = {current.table_page, guest_index};
    fill_guest       = 1'b0;
    fill_host        = 1'b0;

    case (step_client_q)

      // Issue the slot's next access
      CLIENT_ISSUE: begin
        case (current.step)
          STEP_CONTEXT: begin
            ask_context = 1'b1;
            wait_next   = 1'b1;
          end
          STEP_GUEST_CACHE: begin
            ask_guest = 1'b1;
            wait_next = 1'b1;
          end
          STEP_HOST_START: begin
            if (current.host_enable) begin
              ask_host  = 1'b1;
              wait_next = 1'b1;
            end else begin
              host_done = 1'b1;
            end
          end
          STEP_HOST_READ: begin
            ask_read     = 1'b1;
            read_address = {current.table_page, host_index};
            wait_next    = 1'b1;
          end
          STEP_GUEST_READ: begin
            ask_read     = 1'b1;
            read_address = {current.table_page, guest_index};
            wait_next    = 1'b1;
          end
          default: begin
            wait_next = 1'b1;
          end
        endcase
      end

      // Context, guest cache or host cache result
      CLIENT_RESULT: begin
        case (step_lookup_q)
          LOOKUP_CONTEXT: begin
            next.host_root        = step_host_root_q;
            next.guest_enable     = step_guest_enable_q;
            next.host_enable      = step_host_enable_q;
            next.guest_permission = 3'b111;
            if (!step_hit_q) begin
              finish         = 1'b1;
              outcome.fault  = 1'b1;
              outcome.status = STATUS_NO_CONTEXT;
              outcome.level  = 2'd3;
            end else if (step_guest_enable_q) begin
              next.target = step_guest_root_q;
              next.step   = STEP_GUEST_CACHE;
            end else if (|gva[47:40]) begin
              finish         = 1'b1;
              outcome.fault  = 1'b1;
              outcome.status = STATUS_GUEST_FORMAT;
              outcome.level  = 2'd3;
            end else begin
              next.target            = gva[39:12];
              next.final_translation = 1'b1;
              next.step              = STEP_HOST_START;
            end
          end
          LOOKUP_GUEST: begin
            if (step_hit_q) begin
              next.table_page       = guest_hit_data.page;
              next.guest_permission = guest_hit_data.permission;
              next.guest_level      = 2'd0;
              next.step             = STEP_GUEST_READ;
              reached_level2        = 1'b1;
            end else begin
              next.guest_level       = 2'd3;
              next.final_translation = 1'b0;
              next.step              = STEP_HOST_START;
            end
          end
          default: begin
            if (step_hit_q) begin
              host_done    = 1'b1;
              done_page    = host_hit_data.page;
              done_write   = host_hit_data.write;
              done_execute = host_hit_data.execute;
            end else begin
              next.table_page   = current.host_root;
              next.host_level   = 2'd3;
              next.host_write   = 1'b1;
              next.host_execute = 1'b1;
              next.step         = STEP_HOST_READ;
            end
          end
        endcase
      end

      // Returned table entry
      default: begin
        if (check_fault) begin
          finish         = 1'b1;
          outcome.fault  = 1'b1;
          outcome.status = check_status;
          outcome.stage  = host_entry;
          outcome.level  = host_entry ? current.host_level : current.guest_level;
        end else if (host_entry) begin
          next.host_write   = current.host_write && check_writable;
          next.host_execute = current.host_execute && check_executable;
          if (check_leaf) begin
            host_done        = 1'b1;
            done_page        = check_page;
            done_write       = current.host_write && check_writable;
            done_execute     = current.host_execute && check_executable;
            done_from_memory = 1'b1;
          end else begin
            next.table_page = check_page;
            next.host_level = current.host_level - 1'b1;
            next.step       = STEP_HOST_READ;
          end
        end else begin
          next.guest_permission.write   = current.guest_permission.write && check_writable;
          next.guest_permission.execute = current.guest_permission.execute && check_executable;
          next.guest_permission.user    = current.guest_permission.user && check_user;
          next.target                   = check_page;
          next.step                     = STEP_HOST_START;
          if (check_leaf) begin
            next.final_translation = 1'b1;
            reached_level2         = 1'b1;
          end else begin
            next.guest_level = current.guest_level - 1'b1;
            reached_level2   = (current.guest_level == 2'd1);
          end
        end
      end
    endcase

    // Host translation complete: final page, or the next guest table
    if (host_done) begin
      fill_host = done_from_memory;
      if (current.final_translation) begin
        finish                     = 1'b1;
        outcome.page               = done_page;
        outcome.permission.write   = current.guest_permission.write && done_write;
        outcome.permission.execute = current.guest_permission.execute && done_execute;
        outcome.permission.user    = current.guest_permission.user;
      end else begin
        next.table_page = done_page;
        next.step       = STEP_GUEST_READ;
        fill_guest      = (current.guest_level == 2'd0);
      end
    end

    if (finish) begin
      next.step = STEP_END;
      wait_next = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // State write-back, one clock gate per slot
  // ---------------------------------------------------------------------------

  logic [WALK_SLOTS-1:0] step_onehot;
  logic [WALK_SLOTS-1:0] alloc_onehot;
  logic [WALK_SLOTS-1:0] pick_onehot;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_state
    logic state_clk;

    assign step_onehot[s]  = step_valid_q && (step_slot_q == SLOT_BITS'(s));
    assign alloc_onehot[s] = alloc_slot[s];
    assign pick_onehot[s]  = issue && (pick == SLOT_BITS'(s));

    ptw_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (step_onehot[s] || alloc_onehot[s] || reset),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    walk_state_t state_bank_q;

    always_ff @(posedge state_clk) begin
      if (reset || alloc_onehot[s]) begin
        state_bank_q      <= '0;
        state_bank_q.step <= reset ? STEP_END : STEP_CONTEXT;
      end else begin
        state_bank_q <= next;
      end
    end

    assign state_q[s] = state_bank_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        busy_q[s]        <= 1'b1;
        past_level2_q[s] <= 1'b0;
      end else if (alloc_onehot[s]) begin
        busy_q[s]        <= 1'b0;
        past_level2_q[s] <= 1'b0;
      end else if (step_onehot[s]) begin
        busy_q[s]        <= wait_next;
        past_level2_q[s] <= past_level2_q[s] || reached_level2;
      end else if (pick_onehot[s]) begin
        busy_q[s] <= 1'b1;
      end
    end
  end

  assign slot_guest_past_level2 = past_level2_q;

  // ---------------------------------------------------------------------------
  // Registered requests to the context table, caches, read port and slots
  // ---------------------------------------------------------------------------

  logic step_live;

  assign step_live = step_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q       <= 1'b0;
      context_lookup_valid <= 1'b0;
      guest_lookup_valid   <= 1'b0;
      host_lookup_valid    <= 1'b0;
      read_push_valid      <= 1'b0;
      finish_valid         <= 1'b0;
      guest_fill_valid     <= 1'b0;
      host_fill_valid      <= 1'b0;
    end else begin
      lookup_valid_q       <= step_live && (ask_context || ask_guest || ask_host);
      context_lookup_valid <= step_live && ask_context;
      guest_lookup_valid   <= step_live && ask_guest;
      host_lookup_valid    <= step_live && ask_host;
      read_push_valid      <= step_live && ask_read;
      finish_valid         <= step_live && finish;
      guest_fill_valid     <= step_live && fill_guest && current.guest_enable;
      host_fill_valid      <= step_live && fill_host;
    end
  end

  guest_tag_t  guest_tag;
  guest_data_t guest_fill;
  host_tag_t   host_lookup;
  host_tag_t   host_fill;
  host_data_t  host_fill_entry;

  assign guest_tag.did            = did;
  assign guest_tag.pasid          = pasid;
  assign guest_tag.gva_high       = gva[47:29];
  assign guest_fill.page          = done_page;
  assign guest_fill.permission    = current.guest_permission;
  assign host_lookup.did          = did;
  assign host_lookup.gpa_high     = current.target[27:8];
  assign host_fill                = host_lookup;
  assign host_fill_entry.page     = done_page;
  assign host_fill_entry.write    = done_write;
  assign host_fill_entry.execute  = done_execute;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_kind_q <= LOOKUP_CONTEXT;
      lookup_slot_q <= '0;
      read_push_id  <= '0;
      finish_index  <= '0;
    end else begin
      lookup_kind_q <= ask_guest ? LOOKUP_GUEST : ask_host ? LOOKUP_HOST : LOOKUP_CONTEXT;
      lookup_slot_q <= step_slot_q;
      read_push_id  <= step_slot_q;
      finish_index  <= step_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    context_lookup_did   <= did;
    context_lookup_pasid <= pasid;
    guest_lookup_set     <= gva[28:21];
    guest_lookup_tag     <= guest_tag;
    host_lookup_set      <= current.target[7:0];
    host_lookup_tag      <= host_lookup;
    read_push_address    <= read_address;
    finish_outcome       <= outcome;
    guest_fill_set       <= gva[28:21];
    guest_fill_tag       <= guest_tag;
    guest_fill_data      <= guest_fill;
    host_fill_set        <= current.target[7:0];
    host_fill_tag        <= host_fill;
    host_fill_data       <= host_fill_entry;
  end

endmodule
