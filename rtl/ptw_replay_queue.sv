// ----------------------------------------------------------------------------
// ptw_replay_queue.sv : parked requests waiting on a walk slot
// ----------------------------------------------------------------------------

module ptw_replay_queue
  import ptw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic                  write_any,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  request_t              write_request,

  input  logic [WALK_SLOTS-1:0] slot_freed,
  input  logic                  slot_any_free,

  output logic                  replay_valid,
  output logic                  replay_waiting,
  output request_t              replay_request,
  input  logic                  replay_grant,
  output logic [REPLAY_BITS:0]  count
);

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic     [REPLAY_ENTRIES-1:0]                valid_q;
  logic     [REPLAY_ENTRIES-1:0]                wait_any_q;
  logic     [REPLAY_ENTRIES-1:0]                released_q;
  logic     [REPLAY_ENTRIES-1:0][SLOT_BITS-1:0] wait_slot_q;
  request_t [REPLAY_ENTRIES-1:0]                request_q;

  // Free entry for the next write, reserved when the request entered L1
  logic [REPLAY_BITS-1:0]    write_entry;
  logic [REPLAY_ENTRIES-1:0] free;
  logic [5:0]                free_entry;

  assign free        = ~valid_q;
  assign free_entry  = first_set(32'(free));
  assign write_entry = REPLAY_BITS'(free_entry[4:0]);

  // ---------------------------------------------------------------------------
  // Replay choice, registered one cycle ahead of the grant
  // ---------------------------------------------------------------------------

  logic [REPLAY_ENTRIES-1:0] eligible;
  logic [REPLAY_ENTRIES-1:0] eligible_upper;
  logic [REPLAY_ENTRIES-1:0] grant_onehot;
  logic [REPLAY_ENTRIES-1:0] write_onehot;
  logic [REPLAY_BITS-1:0]    pick_q;
  logic [REPLAY_BITS-1:0]    pointer_q;
  logic [REPLAY_BITS-1:0]    pick_next;
  logic                      pick_found;

  // The granted entry may be chosen again for one cycle, and replays are
  // never granted in two cycles in a row
  for (genvar e = 0; e < REPLAY_ENTRIES; e++) begin : g_eligible
    assign eligible[e]       = valid_q[e] && (wait_any_q[e] ? slot_any_free : released_q[e]);
    assign grant_onehot[e]   = replay_grant && (pick_q == REPLAY_BITS'(e));
    assign write_onehot[e]   = write_valid && (write_entry == REPLAY_BITS'(e));
  end

  // Rotating priority from the entry after the last grant
  assign eligible_upper = eligible & ~((REPLAY_ENTRIES'(1) << pointer_q) - 1'b1);

  logic [5:0] lowest_all;
  logic [5:0] lowest_upper;

  assign lowest_all   = first_set(32'(eligible));
  assign lowest_upper = first_set(32'(eligible_upper));
  assign pick_found   = lowest_all[5];
  assign pick_next    = lowest_upper[5] ? REPLAY_BITS'(lowest_upper[4:0]) : REPLAY_BITS'(lowest_all[4:0]);

  logic pick_valid_q;
  logic pick_any_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_q       <= '0;
      pick_valid_q <= 1'b0;
      pick_any_q   <= 1'b0;
      pointer_q    <= '0;
    end else begin
      pick_q       <= pick_next;
      pick_valid_q <= pick_found;
      pick_any_q   <= wait_any_q[pick_next];
      if (replay_grant) begin
        pointer_q <= pick_q + 1'b1;
      end
    end
  end

  // A picked entry stays valid and released until its grant, which is never
  // followed by another in the next cycle; only the any-slot condition can
  // lapse, so it alone is checked again
  assign replay_valid   = pick_valid_q && (!pick_any_q || slot_any_free);
  assign replay_request = request_q[pick_q];

  // Some entry can replay, whichever the registered pick is
  assign replay_waiting = |eligible;

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  // The slot table never merges into a slot that is released in the cycle
  // of the merge, so a new entry always sees its slot's release later

  for (genvar e = 0; e < REPLAY_ENTRIES; e++) begin : g_entry
    logic request_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[e]     <= 1'b0;
        released_q[e]  <= 1'b0;
        wait_any_q[e]  <= 1'b0;
        wait_slot_q[e] <= '0;
      end else if (write_onehot[e]) begin
        valid_q[e]     <= 1'b1;
        released_q[e]  <= 1'b0;
        wait_any_q[e]  <= write_any;
        wait_slot_q[e] <= write_slot;
      end else begin
        valid_q[e]    <= valid_q[e] && !grant_onehot[e];
        released_q[e] <= released_q[e] || slot_freed[SLOT_INDEX'(wait_slot_q[e])];
      end
    end

    ptw_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (write_onehot[e]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    request_t request_bank_q;

    always_ff @(posedge request_clk) begin
      request_bank_q <= write_request;
    end

    assign request_q[e] = request_bank_q;
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic [REPLAY_BITS:0] occupancy;

  always_comb begin
    occupancy = '0;
    for (int e = 0; e < REPLAY_ENTRIES; e++) begin
      occupancy = occupancy + (REPLAY_BITS + 1)'(valid_q[e]);
    end
  end

  assign count = occupancy;

endmodule
