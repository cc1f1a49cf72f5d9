// ----------------------------------------------------------------------------
// ptw_inval.sv : invalidation commands, clearing sweep and completion
// ----------------------------------------------------------------------------

module ptw_inval
  import ptw_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      inv_cmd_valid,
  output logic                      inv_cmd_ready,
  input  logic [127:0]              inv_cmd_data,

  output logic                      clear_active,
  output logic [7:0]                clear_index,

  output logic                      tlb_sweep_start,
  output tlb_tag_t                  tlb_scope_mask,
  output tlb_tag_t                  tlb_scope_value,
  output logic                      tlb_scope_set_check,
  output logic [7:0]                tlb_scope_set,
  input  logic                      tlb_sweep_busy,

  output logic                      guest_sweep_start,
  output logic [GUEST_TAG_BITS-1:0] guest_scope_mask,
  output logic [GUEST_TAG_BITS-1:0] guest_scope_value,
  input  logic                      guest_sweep_busy,

  output logic                      host_sweep_start,
  output logic [HOST_TAG_BITS-1:0]  host_scope_mask,
  output logic [HOST_TAG_BITS-1:0]  host_scope_value,
  input  logic                      host_sweep_busy,

  output logic                      invalidating,
  output logic                      mark_responses,
  input  logic                      marks_pending,

  output logic                      done_valid,
  input  logic                      done_ready,
  output logic [127:0]              done_record,
  output logic                      count_invalidation
);

  // ---------------------------------------------------------------------------
  // Clearing sweep after every core reset
  // ---------------------------------------------------------------------------

  logic       clear_active_q;
  logic [7:0] clear_index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active_q <= 1'b1;
      clear_index_q  <= '0;
    end else if (clear_active_q) begin
      clear_index_q <= clear_index_q + 1'b1;
      if (clear_index_q == 8'hff) begin
        clear_active_q <= 1'b0;
      end
    end
  end

  assign clear_active = clear_active_q;
  assign clear_index  = clear_index_q;

  // ---------------------------------------------------------------------------
  // Command sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    INVAL_IDLE,
    INVAL_START,
    INVAL_SETTLE,
    INVAL_SWEEP,
    INVAL_DRAIN,
    INVAL_DONE
  } inval_state_t;

  inval_state_t state_q;
  inval_state_t state_next;
  command_t     command_q;
  logic         ready_q;
  logic         accept;

  assign accept = inv_cmd_valid && ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_q.scope <= '0;
    end else if (accept) begin
      command_q <= command_t'(inv_cmd_data);
    end
  end

  always_comb begin
    state_next = state_q;
    case (state_q)
      INVAL_IDLE: begin
        if (accept) begin
          state_next = INVAL_START;
        end
      end
      INVAL_START: begin
        state_next = INVAL_SETTLE;
      end
      INVAL_SETTLE: begin
        state_next = INVAL_SWEEP;
      end
      INVAL_SWEEP: begin
        if (!tlb_sweep_busy && !guest_sweep_busy && !host_sweep_busy) begin
          state_next = INVAL_DRAIN;
        end
      end
      INVAL_DRAIN: begin
        if (!marks_pending) begin
          state_next = INVAL_DONE;
        end
      end
      default: begin
        if (done_ready) begin
          state_next = INVAL_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= INVAL_IDLE;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= (state_next == INVAL_IDLE) && !clear_active_q;
    end
  end

  assign inv_cmd_ready = ready_q;
  assign invalidating  = (state_q != INVAL_IDLE);

  // ---------------------------------------------------------------------------
  // Sweep scopes of the TLB and the two walk caches
  // ---------------------------------------------------------------------------

  logic with_pasid;
  logic with_address;

  assign with_pasid   = (command_q.scope == SCOPE_PASID) || (command_q.scope == SCOPE_ADDRESS);
  assign with_address = (command_q.scope == SCOPE_ADDRESS);

  assign tlb_sweep_start   = (state_q == INVAL_START);
  assign guest_sweep_start = (state_q == INVAL_START);
  assign host_sweep_start  = (state_q == INVAL_START);

  assign tlb_scope_mask.did      = '1;
  assign tlb_scope_mask.pasid    = with_pasid ? '1 : '0;
  assign tlb_scope_mask.gva_high = with_address ? '1 : '0;
  assign tlb_scope_value.did      = command_q.did;
  assign tlb_scope_value.pasid    = command_q.pasid;
  assign tlb_scope_value.gva_high = command_q.gva_page[35:8];
  assign tlb_scope_set_check      = with_address;
  assign tlb_scope_set            = command_q.gva_page[7:0];

  guest_tag_t guest_mask;
  guest_tag_t guest_value;
  host_tag_t  host_mask;
  host_tag_t  host_value;

  assign guest_mask.did       = '1;
  assign guest_mask.pasid     = with_pasid ? '1 : '0;
  assign guest_mask.gva_high  = '0;
  assign guest_value.did      = command_q.did;
  assign guest_value.pasid    = command_q.pasid;
  assign guest_value.gva_high = '0;
  assign host_mask.did        = '1;
  assign host_mask.gpa_high   = '0;
  assign host_value.did       = command_q.did;
  assign host_value.gpa_high  = '0;

  assign guest_scope_mask  = guest_mask;
  assign guest_scope_value = guest_value;
  assign host_scope_mask   = host_mask;
  assign host_scope_value  = host_value;

  // Marks are taken in the cycle after the TLB sweep's last clear, so that a
  // hit that read a set just before it was cleared is delivered ahead of the
  // completion record
  logic marked_q;

  assign mark_responses = (state_q == INVAL_SWEEP) && !tlb_sweep_busy && !marked_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      marked_q <= 1'b0;
    end else if (state_q == INVAL_SWEEP) begin
      marked_q <= marked_q || mark_responses;
    end else begin
      marked_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion record
  // ---------------------------------------------------------------------------

  event_t record;

  always_comb begin
    record             = '0;
    record.kind        = EVENT_INVAL_DONE;
    record.status      = STATUS_OK;
    record.pasid       = command_q.pasid;
    record.did         = command_q.did;
    record.command_tag = command_q.command_tag;
  end

  assign done_valid         = (state_q == INVAL_DONE);
  assign done_record        = record;
  assign count_invalidation = done_valid && done_ready;

endmodule
