// ----------------------------------------------------------------------------
// ptw_axi_read.sv : AXI read issue, beat capture and line buffer
// ----------------------------------------------------------------------------

module ptw_axi_read
  import ptw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [4:0]            axi_arid,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arlock,
  output logic [3:0]            axi_arcache,
  output logic [2:0]            axi_arprot,
  output logic [3:0]            axi_arqos,

  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [4:0]            axi_rid,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  input  logic                  push_valid,
  input  logic [SLOT_BITS-1:0]  push_id,
  input  logic [39:3]           push_address,
  output logic                  push_room,
  output logic [WALK_SLOTS-1:0] line_pending,

  output logic                  pte_valid,
  output logic [SLOT_BITS-1:0]  pte_slot,
  output logic [63:0]           pte_data,
  output logic                  pte_error,
  input  logic                  pte_take,

  input  logic                  buffer_read_allow,
  output logic                  buffer_pte_valid,
  output logic [SLOT_BITS-1:0]  buffer_pte_slot,
  output logic [63:0]           buffer_pte_data,
  output logic                  buffer_pte_error
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Fixed AR fields: two 32-byte beats, incrementing, unprivileged data
  // ---------------------------------------------------------------------------

  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'b010;
  assign axi_arqos   = 4'd0;

  // ---------------------------------------------------------------------------
  // AR queue; entry 0 is the port register
  // ---------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] queue_id_q;
  logic [QUEUE_DEPTH-1:0][33:0]          queue_line_q;
  logic [2:0]                            queue_count_q;
  logic                                  ar_valid_q;
  logic                                  queue_pop;

  assign queue_pop = ar_valid_q && axi_arready;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic take_input;
    logic shift;

    assign take_input = push_valid && (queue_pop ? (queue_count_q == 3'(e + 1)) : (queue_count_q == 3'(e)));
    assign shift      = queue_pop && !take_input;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_id_q[e] <= '0;
      end else if (take_input) begin
        queue_id_q[e] <= push_id;
      end else if (shift && (e < QUEUE_DEPTH - 1)) begin
        queue_id_q[e] <= queue_id_q[(e + 1) % QUEUE_DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      if (take_input) begin
        queue_line_q[e] <= push_address[39:6];
      end else if (shift && (e < QUEUE_DEPTH - 1)) begin
        queue_line_q[e] <= queue_line_q[(e + 1) % QUEUE_DEPTH];
      end
    end
  end

  logic [2:0] queue_count_next;

  always_comb begin
    queue_count_next = queue_count_q;
    if (push_valid && !queue_pop) begin
      queue_count_next = queue_count_q + 1'b1;
    end else if (queue_pop && !push_valid) begin
      queue_count_next = queue_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count_q <= '0;
      ar_valid_q    <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      ar_valid_q    <= (queue_count_next != '0);
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_arid    = 5'(queue_id_q[0]);
  assign axi_araddr  = {queue_line_q[0], 6'd0};

  // Two free entries after this cycle's push: one for the step in flight
  // and one for the slot being chosen now
  assign push_room = (queue_count_q + 3'(push_valid)) <= 3'(QUEUE_DEPTH - 2);

  // ---------------------------------------------------------------------------
  // Per-slot read state: line outstanding, entry position, beat count
  // ---------------------------------------------------------------------------

  logic [WALK_SLOTS-1:0]      pending_q;
  logic [WALK_SLOTS-1:0][2:0] lane_q;
  logic [WALK_SLOTS-1:0]      beat_q;
  logic [WALK_SLOTS-1:0]      stalled_q;
  logic [WALK_SLOTS-1:0]      stall_error_q;

  // ---------------------------------------------------------------------------
  // R register; rready is held high outside reset
  // ---------------------------------------------------------------------------

  logic                 r_valid_q;
  logic [SLOT_BITS-1:0] r_id_q;
  logic [255:0]         r_data_q;
  logic                 r_error_q;
  logic                 r_last_q;
  logic                 rready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rready_q  <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q  <= 1'b1;
      r_valid_q <= axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_id_q    <= '0;
      r_error_q <= 1'b0;
      r_last_q  <= 1'b0;
    end else if (axi_rvalid && rready_q) begin
      r_id_q    <= SLOT_BITS'(axi_rid);
      r_error_q <= (axi_rresp != 2'b00);
      r_last_q  <= axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && rready_q) begin
      r_data_q <= axi_rdata;
    end
  end

  assign axi_rready = rready_q;

  // ---------------------------------------------------------------------------
  // Entry taken from the R register as its beat is written
  // ---------------------------------------------------------------------------

  logic [2:0] r_lane;
  logic       r_beat;

  assign r_lane = lane_q[r_id_q];
  assign r_beat = beat_q[SLOT_INDEX'(r_id_q)];

  assign pte_valid = r_valid_q && (r_beat == r_lane[2]);
  assign pte_slot  = r_id_q;
  assign pte_error = r_error_q;
  assign pte_data  = r_data_q[64 * r_lane[1:0] +: 64];

  // ---------------------------------------------------------------------------
  // Line buffer: rows 2s and 2s+1 hold slot s's line
  // ---------------------------------------------------------------------------

  logic [WALK_SLOTS-1:0] stall_candidate;
  logic [WALK_SLOTS-1:0] read_onehot;
  logic [SLOT_BITS-1:0]  stall_pick;
  logic                  stall_found;
  logic                  buffer_read;
  logic                  buffer_enable;
  logic                  buffer_write;
  logic [5:0]            buffer_address;
  logic [255:0]          buffer_read_data;

  // The stalled slot to read is chosen a cycle ahead, leaving out the slot
  // read now, so that the buffer address comes from registers
  logic [5:0] stall_first;

  assign stall_candidate = stalled_q & ~read_onehot;
  assign stall_first     = first_set(32'(stall_candidate));

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_found <= 1'b0;
      stall_pick  <= '0;
    end else begin
      stall_found <= stall_first[5];
      stall_pick  <= stall_first[4:0];
    end
  end

  // Beat writes own the port; a stalled check reads in a free cycle
  assign buffer_read    = stall_found && buffer_read_allow && !r_valid_q;
  assign buffer_write   = r_valid_q;
  assign buffer_enable  = buffer_write || buffer_read;
  assign buffer_address = buffer_write ? {r_id_q, r_beat} : {stall_pick, lane_q[stall_pick][2]};

  ptw_sram_64x256 u_line_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (r_data_q),
    .read_data  (buffer_read_data)
  );

  logic [1:0] buffer_lane_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_pte_valid <= 1'b0;
    end else begin
      buffer_pte_valid <= buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_pte_slot  <= '0;
      buffer_pte_error <= 1'b0;
      buffer_lane_q    <= '0;
    end else if (buffer_read) begin
      buffer_pte_slot  <= stall_pick;
      buffer_pte_error <= stall_error_q[SLOT_INDEX'(stall_pick)];
      buffer_lane_q    <= lane_q[stall_pick][1:0];
    end
  end

  assign buffer_pte_data = buffer_read_data[64 * buffer_lane_q +: 64];

  // ---------------------------------------------------------------------------
  // Per-slot updates
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot
    logic push_here;
    logic beat_here;
    logic read_here;

    assign push_here = push_valid && (push_id == SLOT_BITS'(s));
    assign beat_here = r_valid_q && (r_id_q == SLOT_BITS'(s));
    assign read_here      = buffer_read && (stall_pick == SLOT_BITS'(s));
    assign read_onehot[s] = read_here;

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_q[s] <= 1'b0;
        beat_q[s]    <= 1'b0;
        stalled_q[s] <= 1'b0;
      end else begin
        if (push_here) begin
          pending_q[s] <= 1'b1;
        end else if (beat_here && r_last_q) begin
          pending_q[s] <= 1'b0;
        end
        if (beat_here) begin
          beat_q[s] <= !r_last_q;
        end
        if (beat_here && pte_valid && !pte_take) begin
          stalled_q[s] <= 1'b1;
        end else if (read_here) begin
          stalled_q[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_q[s]        <= '0;
        stall_error_q[s] <= 1'b0;
      end else begin
        if (push_here) begin
          lane_q[s] <= push_address[5:3];
        end
        if (beat_here && pte_valid) begin
          stall_error_q[s] <= r_error_q;
        end
      end
    end
  end

  assign line_pending = pending_q;

endmodule
