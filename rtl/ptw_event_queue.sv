// ----------------------------------------------------------------------------
// ptw_event_queue.sv : four-entry event queue with round-robin intake
// ----------------------------------------------------------------------------

module ptw_event_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fault_valid,
  output logic         fault_ready,
  input  logic [127:0] fault_record,

  input  logic         done_valid,
  output logic         done_ready,
  input  logic [127:0] done_record,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] occupied;
  logic               prefer_fault;
  logic [127:0]       entry_record [ENTRIES];

  // ---------------------------------------------------------------------------
  // Round-robin intake
  // ---------------------------------------------------------------------------

  logic         room;
  logic         fault_push;
  logic         done_push;
  logic         push;
  logic [127:0] push_record;

  assign room        = !reset && !occupied[ENTRIES-1];
  assign fault_ready = room && (prefer_fault || !done_valid);
  assign done_ready  = room && (!prefer_fault || !fault_valid);
  assign fault_push  = fault_valid && fault_ready;
  assign done_push   = done_valid && done_ready;
  assign push        = fault_push || done_push;
  assign push_record = fault_push ? fault_record : done_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_fault <= 1'b1;
    end else if (fault_push) begin
      prefer_fault <= 1'b0;
    end else if (done_push) begin
      prefer_fault <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy, kept as a thermometer code with the head in bit 0
  // ---------------------------------------------------------------------------

  logic               pop;
  logic [ENTRIES-1:0] occupied_after_pop;
  logic [ENTRIES-1:0] push_slot;

  assign pop                = occupied[0] && evt_ready;
  assign occupied_after_pop = pop ? (occupied >> 1) : occupied;
  assign push_slot          = push ? (~occupied_after_pop & (occupied_after_pop + 1'b1)) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_after_pop | push_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Records, each entry behind its own clock gate
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         shift_in;
    logic         load;
    logic         entry_clk;
    logic [127:0] next_record;
    logic [127:0] record;

    if (entry == ENTRIES - 1) begin : g_tail
      assign shift_in    = 1'b0;
      assign next_record = push_record;
    end else begin : g_body
      assign shift_in    = pop && occupied[entry+1];
      assign next_record = push_slot[entry] ? push_record : entry_record[entry+1];
    end

    // Only the head is cleared, so the port never shows an unknown record.
    if (entry == 0) begin : g_head
      assign load = reset || push_slot[entry] || shift_in;

      always_ff @(posedge entry_clk) begin
        if (reset) begin
          record <= '0;
        end else begin
          record <= next_record;
        end
      end
    end else begin : g_rest
      assign load = push_slot[entry] || shift_in;

      always_ff @(posedge entry_clk) begin
        record <= next_record;
      end
    end

    ptw_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    assign entry_record[entry] = record;
  end

  assign evt_valid = occupied[0];
  assign evt_data  = entry_record[0];

endmodule
