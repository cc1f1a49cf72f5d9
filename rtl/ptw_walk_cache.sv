// ----------------------------------------------------------------------------
// ptw_walk_cache.sv : two-way walk cache with lookup, fill and sweep
// ----------------------------------------------------------------------------

module ptw_walk_cache #(
  parameter int TAG_BITS  = 55,
  parameter int DATA_BITS = 31
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 clear_active,
  input  logic [7:0]           clear_index,

  input  logic                 lookup_valid,
  input  logic [7:0]           lookup_set,
  input  logic [TAG_BITS-1:0]  lookup_tag,
  output logic                 result_valid,
  output logic                 result_hit,
  output logic [DATA_BITS-1:0] result_data,

  input  logic                 fill_valid,
  input  logic [7:0]           fill_set,
  input  logic [TAG_BITS-1:0]  fill_tag,
  input  logic [DATA_BITS-1:0] fill_data,

  input  logic                 invalidating,
  input  logic                 sweep_start,
  input  logic [TAG_BITS-1:0]  scope_mask,
  input  logic [TAG_BITS-1:0]  scope_value,
  output logic                 sweep_busy
);

  // ---------------------------------------------------------------------------
  // Engines waiting for the port
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_CHECK,
    ENGINE_WRITE
  } engine_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_LOOKUP,
    READ_SWEEP,
    READ_PROBE
  } read_t;

  engine_t             sweep_state_q;
  logic [7:0]          sweep_set_q;
  logic [1:0]          sweep_mask_q;
  engine_t             fill_state_q;
  logic [7:0]          fill_set_q;
  logic [TAG_BITS-1:0] fill_tag_q;
  logic [DATA_BITS-1:0] fill_data_q;
  logic [1:0]          fill_way_q;
  logic                victim_q;

  // ---------------------------------------------------------------------------
  // Port owner: clear, then lookup, then sweep, then fill
  // ---------------------------------------------------------------------------

  logic                       sweep_owns;
  logic                       fill_owns;
  logic [1:0]                 way_enable;
  logic [1:0]                 way_write;
  logic [7:0]                 address;
  logic [127:0]               write_data;
  logic [1:0][127:0]          read_data;
  read_t                      read_kind;

  assign sweep_owns = !clear_active && !lookup_valid
                   && ((sweep_state_q == ENGINE_READ) || (sweep_state_q == ENGINE_WRITE));
  // A fill write waits while the sweep checks its set, since the sweep's
  // write clears the ways found by the read before it
  logic sweep_holds_fill_set;

  assign sweep_holds_fill_set = (sweep_state_q == ENGINE_CHECK) && (sweep_set_q == fill_set_q);

  assign fill_owns  = !clear_active && !lookup_valid && !sweep_owns
                   && ((fill_state_q == ENGINE_READ) || ((fill_state_q == ENGINE_WRITE) && !sweep_holds_fill_set));

  always_comb begin
    way_enable = 2'b00;
    way_write  = 2'b00;
    address    = lookup_set;
    write_data = '0;
    read_kind  = READ_NONE;
    if (clear_active) begin
      way_enable = 2'b11;
      way_write  = 2'b11;
      address    = clear_index;
    end else if (lookup_valid) begin
      way_enable = 2'b11;
      read_kind  = READ_LOOKUP;
    end else if (sweep_owns) begin
      address = sweep_set_q;
      if (sweep_state_q == ENGINE_WRITE) begin
        way_enable = sweep_mask_q;
        way_write  = sweep_mask_q;
      end else begin
        way_enable = 2'b11;
        read_kind  = READ_SWEEP;
      end
    end else if (fill_owns) begin
      address = fill_set_q;
      if (fill_state_q == ENGINE_WRITE) begin
        way_enable = fill_way_q;
        way_write  = fill_way_q;
        write_data = 128'({fill_data_q, fill_tag_q, 1'b1});
      end else begin
        way_enable = 2'b11;
        read_kind  = READ_PROBE;
      end
    end
  end

  ptw_sram_256x128 u_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (way_write[0]),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  ptw_sram_256x128 u_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (way_write[1]),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Compare in the cycle after the read
  // ---------------------------------------------------------------------------

  read_t               check_kind_q;
  logic [TAG_BITS-1:0] check_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_kind_q <= READ_NONE;
    end else begin
      check_kind_q <= read_kind;
    end
  end

  always_ff @(posedge clk) begin
    check_tag_q <= (read_kind == READ_LOOKUP) ? lookup_tag : fill_tag_q;
  end

  logic [1:0]                word_valid;
  logic [1:0]                tag_equal;
  logic [1:0]                in_scope;
  logic [1:0][DATA_BITS-1:0] word_data;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    logic [TAG_BITS-1:0] word_tag;

    assign word_valid[w] = read_data[w][0];
    assign word_tag      = read_data[w][TAG_BITS:1];
    assign word_data[w]  = read_data[w][TAG_BITS+DATA_BITS:TAG_BITS+1];
    assign tag_equal[w]  = word_valid[w] && (word_tag == check_tag_q);
    assign in_scope[w]   = word_valid[w] && (((word_tag ^ scope_value) & scope_mask) == '0);
  end

  // A hit inside the scope of a running invalidation is taken as a miss
  logic check_in_scope;

  assign check_in_scope = invalidating && (((check_tag_q ^ scope_value) & scope_mask) == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
    end else begin
      result_valid <= (check_kind_q == READ_LOOKUP);
      result_hit   <= (check_kind_q == READ_LOOKUP) && (|tag_equal) && !check_in_scope;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= tag_equal[1] ? word_data[1] : word_data[0];
  end

  // ---------------------------------------------------------------------------
  // Sweep: read each set, clear the ways inside the scope
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_state_q <= ENGINE_IDLE;
      sweep_set_q   <= '0;
      sweep_mask_q  <= '0;
    end else begin
      case (sweep_state_q)
        ENGINE_IDLE: begin
          if (sweep_start) begin
            sweep_state_q <= ENGINE_READ;
            sweep_set_q   <= '0;
          end
        end
        ENGINE_READ: begin
          if (sweep_owns) begin
            sweep_state_q <= ENGINE_CHECK;
          end
        end
        ENGINE_CHECK: begin
          sweep_mask_q <= in_scope;
          if (|in_scope) begin
            sweep_state_q <= ENGINE_WRITE;
          end else begin
            sweep_state_q <= (sweep_set_q == 8'hff) ? ENGINE_IDLE : ENGINE_READ;
            sweep_set_q   <= sweep_set_q + 1'b1;
          end
        end
        default: begin
          if (sweep_owns) begin
            sweep_state_q <= (sweep_set_q == 8'hff) ? ENGINE_IDLE : ENGINE_READ;
            sweep_set_q   <= sweep_set_q + 1'b1;
          end
        end
      endcase
    end
  end

  assign sweep_busy = (sweep_state_q != ENGINE_IDLE);

  // ---------------------------------------------------------------------------
  // Fill: probe the set, then write the way that holds the tag, else a free
  // or the victim way; fills that arrive while one is open are dropped
  // ---------------------------------------------------------------------------

  logic [1:0] probe_way;

  always_comb begin
    if (|tag_equal) begin
      probe_way = tag_equal[0] ? 2'b01 : 2'b10;
    end else if (!word_valid[0]) begin
      probe_way = 2'b01;
    end else if (!word_valid[1]) begin
      probe_way = 2'b10;
    end else begin
      probe_way = victim_q ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state_q <= ENGINE_IDLE;
      victim_q     <= 1'b0;
    end else begin
      case (fill_state_q)
        ENGINE_IDLE: begin
          if (fill_valid && !clear_active) begin
            fill_state_q <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (fill_owns) begin
            fill_state_q <= ENGINE_CHECK;
          end
        end
        ENGINE_CHECK: begin
          fill_state_q <= ENGINE_WRITE;
        end
        default: begin
          if (fill_owns) begin
            fill_state_q <= ENGINE_IDLE;
            victim_q     <= !victim_q;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((fill_state_q == ENGINE_IDLE) && fill_valid) begin
      fill_set_q  <= fill_set;
      fill_tag_q  <= fill_tag;
      fill_data_q <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_way_q <= '0;
    end else if (fill_state_q == ENGINE_CHECK) begin
      fill_way_q <= probe_way;
    end
  end

endmodule
