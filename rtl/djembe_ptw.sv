// ----------------------------------------------------------------------------
// djembe_ptw.sv : nested page-table walker, top level
// ----------------------------------------------------------------------------

module djembe_ptw
  import ptw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  input  logic         fe_req_valid,
  output logic         fe_req_ready,
  input  logic [127:0] fe_req_data,

  output logic         fe_rsp_valid,
  input  logic         fe_rsp_ready,
  output logic [63:0]  fe_rsp_data,

  input  logic         inv_cmd_valid,
  output logic         inv_cmd_ready,
  input  logic [127:0] inv_cmd_data,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,

  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame
);

  // ---------------------------------------------------------------------------
  // Scan ports; chains are stitched on the layout database
  // ---------------------------------------------------------------------------

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset synchronisers
  // ---------------------------------------------------------------------------

  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic core_reset_n_in_ring;
  logic ring_reset_n_in_core;
  logic core_reset;
  logic ring_reset;

  ptw_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  ptw_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n_sync)
  );

  ptw_sync u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_reset_n_in_ring)
  );

  ptw_sync u_ring_reset_to_core (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n_in_core)
  );

  assign core_reset = !core_reset_n_sync;
  assign ring_reset = !ring_reset_n_sync;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  logic                                  clear_active;
  logic [7:0]                            clear_index;

  logic                                  tlb_sweep_start;
  tlb_tag_t                              tlb_scope_mask;
  tlb_tag_t                              tlb_scope_value;
  logic                                  tlb_scope_set_check;
  logic [7:0]                            tlb_scope_set;
  logic                                  tlb_sweep_busy;
  logic                                  mark_responses;
  logic                                  marks_pending;

  logic                                  guest_sweep_start;
  logic                                  host_sweep_start;
  logic                                  guest_sweep_busy;
  logic                                  host_sweep_busy;
  logic                                  invalidating;
  logic [GUEST_TAG_BITS-1:0]             guest_scope_mask;
  logic [GUEST_TAG_BITS-1:0]             guest_scope_value;
  logic [HOST_TAG_BITS-1:0]              host_scope_mask;
  logic [HOST_TAG_BITS-1:0]              host_scope_value;

  logic                                  compare_valid;
  request_t                              compare_request;
  logic                                  decide_valid;
  logic                                  decide_miss;
  logic                                  merge_valid;
  logic [SLOT_BITS-1:0]                  merge_index;
  logic                                  park_valid;
  request_t                              decide_request;

  logic                                  complete_valid;
  logic [SLOT_BITS-1:0]                  complete_index;
  request_t                              complete_request;
  outcome_t                              complete_outcome;
  logic                                  complete_accept;
  logic                                  complete_finished;
  logic [SLOT_BITS-1:0]                  complete_finished_index;

  logic                                  replay_valid;
  logic                                  replay_waiting;
  request_t                              replay_request;
  logic                                  replay_grant;
  logic [REPLAY_BITS:0]                  replay_count;

  logic [WALK_SLOTS-1:0]                 slot_freed;
  logic                                  slot_any_free;
  logic [WALK_SLOTS-1:0]                 alloc_slot;
  logic [WALK_SLOTS-1:0][47:0]           slot_gva;
  logic [WALK_SLOTS-1:0][19:0]           slot_pasid;
  logic [WALK_SLOTS-1:0][15:0]           slot_did;
  logic [WALK_SLOTS-1:0]                 slot_guest_past_level2;
  logic                                  finish_valid;
  logic [SLOT_BITS-1:0]                  finish_index;
  outcome_t                              finish_outcome;

  logic                                  context_lookup_valid;
  logic [15:0]                           context_lookup_did;
  logic [19:0]                           context_lookup_pasid;
  logic                                  context_result_valid;
  logic                                  context_result_hit;
  logic [27:0]                           context_result_guest_root;
  logic [27:0]                           context_result_host_root;
  logic                                  context_result_guest_enable;
  logic                                  context_result_host_enable;

  logic                                  guest_lookup_valid;
  logic [7:0]                            guest_lookup_set;
  logic [GUEST_TAG_BITS-1:0]             guest_lookup_tag;
  logic                                  guest_result_valid;
  logic                                  guest_result_hit;
  logic [GUEST_DATA_BITS-1:0]            guest_result_data;
  logic                                  guest_fill_valid;
  logic [7:0]                            guest_fill_set;
  logic [GUEST_TAG_BITS-1:0]             guest_fill_tag;
  logic [GUEST_DATA_BITS-1:0]            guest_fill_data;

  logic                                  host_lookup_valid;
  logic [7:0]                            host_lookup_set;
  logic [HOST_TAG_BITS-1:0]              host_lookup_tag;
  logic                                  host_result_valid;
  logic                                  host_result_hit;
  logic [HOST_DATA_BITS-1:0]             host_result_data;
  logic                                  host_fill_valid;
  logic [7:0]                            host_fill_set;
  logic [HOST_TAG_BITS-1:0]              host_fill_tag;
  logic [HOST_DATA_BITS-1:0]             host_fill_data;

  logic                                  read_push_valid;
  logic [SLOT_BITS-1:0]                  read_push_id;
  logic [39:3]                           read_push_address;
  logic                                  read_push_room;
  logic [WALK_SLOTS-1:0]                 line_pending;
  logic                                  pte_valid;
  logic [SLOT_BITS-1:0]                  pte_slot;
  logic [63:0]                           pte_data;
  logic                                  pte_error;
  logic                                  pte_take;
  logic                                  buffer_read_allow;
  logic                                  buffer_pte_valid;
  logic [SLOT_BITS-1:0]                  buffer_pte_slot;
  logic [63:0]                           buffer_pte_data;
  logic                                  buffer_pte_error;

  logic                                  fault_valid;
  logic                                  fault_ready;
  logic [127:0]                          fault_record;
  logic                                  done_valid;
  logic                                  done_ready;
  logic [127:0]                          done_record;

  logic                                  count_lookup;
  logic                                  count_hit;
  logic                                  count_miss;
  logic                                  count_walk;
  logic                                  count_fault;
  logic                                  count_invalidation;
  logic [4:0]                            busy_slots;

  // ---------------------------------------------------------------------------
  // Lookup pipeline and TLB
  // ---------------------------------------------------------------------------

  ptw_lookup u_lookup (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .fe_req_valid            (fe_req_valid),
    .fe_req_ready            (fe_req_ready),
    .fe_req_data             (fe_req_data),
    .fe_rsp_valid            (fe_rsp_valid),
    .fe_rsp_ready            (fe_rsp_ready),
    .fe_rsp_data             (fe_rsp_data),
    .clear_active            (clear_active),
    .clear_index             (clear_index),
    .sweep_start             (tlb_sweep_start),
    .scope_mask              (tlb_scope_mask),
    .scope_value             (tlb_scope_value),
    .scope_set_check         (tlb_scope_set_check),
    .scope_set               (tlb_scope_set),
    .sweep_busy              (tlb_sweep_busy),
    .mark_responses          (mark_responses),
    .marks_pending           (marks_pending),
    .compare_valid           (compare_valid),
    .compare_request         (compare_request),
    .decide_valid            (decide_valid),
    .decide_miss             (decide_miss),
    .complete_valid          (complete_valid),
    .complete_request        (complete_request),
    .complete_outcome        (complete_outcome),
    .complete_index          (complete_index),
    .complete_accept         (complete_accept),
    .complete_finished       (complete_finished),
    .complete_finished_index (complete_finished_index),
    .replay_valid            (replay_valid),
    .replay_waiting          (replay_waiting),
    .replay_request          (replay_request),
    .replay_grant            (replay_grant),
    .replay_count            (replay_count),
    .count_lookup            (count_lookup),
    .count_hit               (count_hit),
    .count_miss              (count_miss)
  );

  // ---------------------------------------------------------------------------
  // Walk slots and parked requests
  // ---------------------------------------------------------------------------

  ptw_slot_table u_slot_table (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .compare_valid           (compare_valid),
    .compare_request         (compare_request),
    .decide_valid            (decide_valid),
    .decide_miss             (decide_miss),
    .merge_valid             (merge_valid),
    .merge_index             (merge_index),
    .park_valid              (park_valid),
    .decide_request          (decide_request),
    .alloc_slot              (alloc_slot),
    .slot_gva                (slot_gva),
    .slot_pasid              (slot_pasid),
    .slot_did                (slot_did),
    .slot_guest_past_level2  (slot_guest_past_level2),
    .finish_valid            (finish_valid),
    .finish_index            (finish_index),
    .finish_outcome          (finish_outcome),
    .complete_valid          (complete_valid),
    .complete_index          (complete_index),
    .complete_request        (complete_request),
    .complete_outcome        (complete_outcome),
    .complete_accept         (complete_accept),
    .complete_finished       (complete_finished),
    .complete_finished_index (complete_finished_index),
    .fault_valid             (fault_valid),
    .fault_ready             (fault_ready),
    .fault_record            (fault_record),
    .slot_freed              (slot_freed),
    .slot_any_free           (slot_any_free),
    .busy_slots              (busy_slots),
    .count_walk              (count_walk),
    .count_fault             (count_fault)
  );

  ptw_replay_queue u_replay_queue (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .write_valid    (merge_valid || park_valid),
    .write_any      (park_valid),
    .write_slot     (merge_index),
    .write_request  (decide_request),
    .slot_freed     (slot_freed),
    .slot_any_free  (slot_any_free),
    .replay_valid   (replay_valid),
    .replay_waiting (replay_waiting),
    .replay_request (replay_request),
    .replay_grant   (replay_grant),
    .count          (replay_count)
  );

  // ---------------------------------------------------------------------------
  // Walker and walk caches
  // ---------------------------------------------------------------------------

  ptw_walker u_walker (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .alloc_slot             (alloc_slot),
    .slot_gva               (slot_gva),
    .slot_pasid             (slot_pasid),
    .slot_did               (slot_did),
    .slot_guest_past_level2 (slot_guest_past_level2),
    .finish_valid           (finish_valid),
    .finish_index           (finish_index),
    .finish_outcome         (finish_outcome),
    .context_lookup_valid   (context_lookup_valid),
    .context_lookup_did     (context_lookup_did),
    .context_lookup_pasid   (context_lookup_pasid),
    .context_result_valid   (context_result_valid),
    .context_result_hit     (context_result_hit),
    .context_guest_root     (context_result_guest_root),
    .context_host_root      (context_result_host_root),
    .context_guest_enable   (context_result_guest_enable),
    .context_host_enable    (context_result_host_enable),
    .guest_lookup_valid     (guest_lookup_valid),
    .guest_lookup_set       (guest_lookup_set),
    .guest_lookup_tag       (guest_lookup_tag),
    .guest_result_valid     (guest_result_valid),
    .guest_result_hit       (guest_result_hit),
    .guest_result_data      (guest_result_data),
    .guest_fill_valid       (guest_fill_valid),
    .guest_fill_set         (guest_fill_set),
    .guest_fill_tag         (guest_fill_tag),
    .guest_fill_data        (guest_fill_data),
    .host_lookup_valid      (host_lookup_valid),
    .host_lookup_set        (host_lookup_set),
    .host_lookup_tag        (host_lookup_tag),
    .host_result_valid      (host_result_valid),
    .host_result_hit        (host_result_hit),
    .host_result_data       (host_result_data),
    .host_fill_valid        (host_fill_valid),
    .host_fill_set          (host_fill_set),
    .host_fill_tag          (host_fill_tag),
    .host_fill_data         (host_fill_data),
    .read_push_valid        (read_push_valid),
    .read_push_id           (read_push_id),
    .read_push_address      (read_push_address),
    .read_push_room         (read_push_room),
    .line_pending           (line_pending),
    .pte_valid              (pte_valid),
    .pte_slot               (pte_slot),
    .pte_data               (pte_data),
    .pte_error              (pte_error),
    .pte_take               (pte_take),
    .buffer_read_allow      (buffer_read_allow),
    .buffer_pte_valid       (buffer_pte_valid),
    .buffer_pte_slot        (buffer_pte_slot),
    .buffer_pte_data        (buffer_pte_data),
    .buffer_pte_error       (buffer_pte_error)
  );

  ptw_walk_cache #(
    .TAG_BITS  (GUEST_TAG_BITS),
    .DATA_BITS (GUEST_DATA_BITS)
  ) u_guest_cache (
    .clk           (clk),
    .reset         (core_reset),
    .clear_active  (clear_active),
    .clear_index   (clear_index),
    .lookup_valid  (guest_lookup_valid),
    .lookup_set    (guest_lookup_set),
    .lookup_tag    (guest_lookup_tag),
    .result_valid  (guest_result_valid),
    .result_hit    (guest_result_hit),
    .result_data   (guest_result_data),
    .fill_valid    (guest_fill_valid),
    .fill_set      (guest_fill_set),
    .fill_tag      (guest_fill_tag),
    .fill_data     (guest_fill_data),
    .invalidating  (invalidating),
    .sweep_start   (guest_sweep_start),
    .scope_mask    (guest_scope_mask),
    .scope_value   (guest_scope_value),
    .sweep_busy    (guest_sweep_busy)
  );

  ptw_walk_cache #(
    .TAG_BITS  (HOST_TAG_BITS),
    .DATA_BITS (HOST_DATA_BITS)
  ) u_host_cache (
    .clk           (clk),
    .reset         (core_reset),
    .clear_active  (clear_active),
    .clear_index   (clear_index),
    .lookup_valid  (host_lookup_valid),
    .lookup_set    (host_lookup_set),
    .lookup_tag    (host_lookup_tag),
    .result_valid  (host_result_valid),
    .result_hit    (host_result_hit),
    .result_data   (host_result_data),
    .fill_valid    (host_fill_valid),
    .fill_set      (host_fill_set),
    .fill_tag      (host_fill_tag),
    .fill_data     (host_fill_data),
    .invalidating  (invalidating),
    .sweep_start   (host_sweep_start),
    .scope_mask    (host_scope_mask),
    .scope_value   (host_scope_value),
    .sweep_busy    (host_sweep_busy)
  );

  // ---------------------------------------------------------------------------
  // AXI read port and line buffer
  // ---------------------------------------------------------------------------

  ptw_axi_read u_axi_read (
    .clk               (clk),
    .reset             (core_reset),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arlock        (axi_arlock),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_arqos         (axi_arqos),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .push_valid        (read_push_valid),
    .push_id           (read_push_id),
    .push_address      (read_push_address),
    .push_room         (read_push_room),
    .line_pending      (line_pending),
    .pte_valid         (pte_valid),
    .pte_slot          (pte_slot),
    .pte_data          (pte_data),
    .pte_error         (pte_error),
    .pte_take          (pte_take),
    .buffer_read_allow (buffer_read_allow),
    .buffer_pte_valid  (buffer_pte_valid),
    .buffer_pte_slot   (buffer_pte_slot),
    .buffer_pte_data   (buffer_pte_data),
    .buffer_pte_error  (buffer_pte_error)
  );

  // ---------------------------------------------------------------------------
  // Invalidation engine and clearing sweep
  // ---------------------------------------------------------------------------

  ptw_inval u_inval (
    .clk                 (clk),
    .reset               (core_reset),
    .inv_cmd_valid       (inv_cmd_valid),
    .inv_cmd_ready       (inv_cmd_ready),
    .inv_cmd_data        (inv_cmd_data),
    .clear_active        (clear_active),
    .clear_index         (clear_index),
    .tlb_sweep_start     (tlb_sweep_start),
    .tlb_scope_mask      (tlb_scope_mask),
    .tlb_scope_value     (tlb_scope_value),
    .tlb_scope_set_check (tlb_scope_set_check),
    .tlb_scope_set       (tlb_scope_set),
    .tlb_sweep_busy      (tlb_sweep_busy),
    .guest_sweep_start   (guest_sweep_start),
    .guest_scope_mask    (guest_scope_mask),
    .guest_scope_value   (guest_scope_value),
    .guest_sweep_busy    (guest_sweep_busy),
    .host_sweep_start    (host_sweep_start),
    .host_scope_mask     (host_scope_mask),
    .host_scope_value    (host_scope_value),
    .host_sweep_busy     (host_sweep_busy),
    .invalidating        (invalidating),
    .mark_responses      (mark_responses),
    .marks_pending       (marks_pending),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done_record         (done_record),
    .count_invalidation  (count_invalidation)
  );

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------

  ptw_event_queue u_event_queue (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .fault_valid  (fault_valid),
    .fault_ready  (fault_ready),
    .fault_record (fault_record),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_record  (done_record),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data)
  );

  // ---------------------------------------------------------------------------
  // Context table, registers and register ring
  // ---------------------------------------------------------------------------

  logic        context_write_valid;
  logic [3:0]  context_write_index;
  logic [1:0]  context_write_word;
  logic [31:0] context_write_data;
  logic [3:0]  context_read_index;
  logic [1:0]  context_read_word;
  logic [31:0] context_read_data;

  ptw_context_table u_context_table (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .write_valid         (context_write_valid),
    .write_index         (context_write_index),
    .write_word          (context_write_word),
    .write_data          (context_write_data),
    .read_index          (context_read_index),
    .read_word           (context_read_word),
    .read_data           (context_read_data),
    .lookup_valid        (context_lookup_valid),
    .lookup_did          (context_lookup_did),
    .lookup_pasid        (context_lookup_pasid),
    .result_valid        (context_result_valid),
    .result_hit          (context_result_hit),
    .result_index        (),
    .result_guest_root   (context_result_guest_root),
    .result_host_root    (context_result_host_root),
    .result_guest_enable (context_result_guest_enable),
    .result_host_enable  (context_result_host_enable)
  );

  logic        register_request_valid;
  logic        register_request_write;
  logic [15:0] register_request_address;
  logic [31:0] register_request_data;
  logic        register_response_valid;
  logic [1:0]  register_response_status;
  logic [31:0] register_response_data;

  ptw_regs u_regs (
    .clk                 (clk),
    .reset               (core_reset),
    .request_valid       (register_request_valid),
    .request_write       (register_request_write),
    .request_address     (register_request_address),
    .request_data        (register_request_data),
    .response_valid      (register_response_valid),
    .response_status     (register_response_status),
    .response_data       (register_response_data),
    .count_lookup        (count_lookup),
    .count_hit           (count_hit),
    .count_miss          (count_miss),
    .count_walk          (count_walk),
    .count_fault         (count_fault),
    .count_invalidation  (count_invalidation),
    .status_clearing     (clear_active),
    .status_invalidating (invalidating),
    .status_busy_slots   (busy_slots),
    .context_write_valid (context_write_valid),
    .context_write_index (context_write_index),
    .context_write_word  (context_write_word),
    .context_write_data  (context_write_data),
    .context_read_index  (context_read_index),
    .context_read_word   (context_read_word),
    .context_read_data   (context_read_data),
    .control             ()
  );

  logic        ring_request_valid;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_request_ready;
  logic        ring_response_valid;
  logic [1:0]  ring_response_status;
  logic [31:0] ring_response_data;

  ptw_reg_bridge u_reg_bridge (
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset),
    .core_reset_in_ring    (!core_reset_n_in_ring),
    .ring_request_valid    (ring_request_valid),
    .ring_request_write    (ring_request_write),
    .ring_request_address  (ring_request_address),
    .ring_request_data     (ring_request_data),
    .ring_request_ready    (ring_request_ready),
    .ring_response_valid   (ring_response_valid),
    .ring_response_status  (ring_response_status),
    .ring_response_data    (ring_response_data),
    .clk                   (clk),
    .core_reset            (core_reset),
    .ring_reset_in_core    (!ring_reset_n_in_core),
    .core_request_valid    (register_request_valid),
    .core_request_write    (register_request_write),
    .core_request_address  (register_request_address),
    .core_request_data     (register_request_data),
    .core_response_valid   (register_response_valid),
    .core_response_status  (register_response_status),
    .core_response_data    (register_response_data)
  );

  ptw_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .request_valid     (ring_request_valid),
    .request_write     (ring_request_write),
    .request_address   (ring_request_address),
    .request_data      (ring_request_data),
    .request_ready     (ring_request_ready),
    .response_valid    (ring_response_valid),
    .response_status   (ring_response_status),
    .response_data     (ring_response_data)
  );

endmodule
