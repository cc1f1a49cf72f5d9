// ----------------------------------------------------------------------------
// ptw_reg_bridge.sv : register access crossing between ring and core clocks
// ----------------------------------------------------------------------------

module ptw_reg_bridge (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_in_ring,
  input  logic        ring_request_valid,
  input  logic        ring_request_write,
  input  logic [15:0] ring_request_address,
  input  logic [31:0] ring_request_data,
  output logic        ring_request_ready,
  output logic        ring_response_valid,
  output logic [1:0]  ring_response_status,
  output logic [31:0] ring_response_data,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset_in_core,
  output logic        core_request_valid,
  output logic        core_request_write,
  output logic [15:0] core_request_address,
  output logic [31:0] core_request_data,
  input  logic        core_response_valid,
  input  logic [1:0]  core_response_status,
  input  logic [31:0] core_response_data
);

  // Hold times after both resets end, sized for clk at 1.111 ns and
  // ring_clk at 10 ns so the ring half is always released last
  localparam logic [5:0] CORE_HOLD_CYCLES = 6'd40;
  localparam logic [2:0] RING_HOLD_CYCLES = 3'd6;

  // ===========================================================================
  // Ring half
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Ring half reset
  // ---------------------------------------------------------------------------

  // Either reset holds this half for RING_HOLD_CYCLES after both have ended,
  // so the core half has cleared its toggle and that value has passed the
  // response synchroniser before this half compares against it again.
  logic       ring_reset_request;
  logic [2:0] ring_hold_count;
  logic       ring_half_reset;

  assign ring_reset_request = ring_reset || core_reset_in_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_request) begin
      ring_hold_count <= RING_HOLD_CYCLES;
    end else if (ring_hold_count != '0) begin
      ring_hold_count <= ring_hold_count - 1'b1;
    end
  end

  assign ring_half_reset    = ring_reset_request || (ring_hold_count != '0);
  assign ring_request_ready = !ring_half_reset;

  // ---------------------------------------------------------------------------
  // Request toggle and held request
  // ---------------------------------------------------------------------------

  logic        request_toggle;
  logic        request_write_held;
  logic [15:0] request_address_held;
  logic [31:0] request_data_held;

  always_ff @(posedge ring_clk) begin
    if (ring_half_reset) begin
      request_toggle <= 1'b0;
    end else if (ring_request_valid) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_request_valid && !ring_half_reset) begin
      request_write_held   <= ring_request_write;
      request_address_held <= ring_request_address;
      request_data_held    <= ring_request_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Response detection
  // ---------------------------------------------------------------------------

  logic response_toggle;
  logic response_toggle_in_ring;
  logic response_seen;
  logic response_arrived;

  ptw_sync u_response_sync (
    .clk (ring_clk),
    .d   (response_toggle),
    .q   (response_toggle_in_ring)
  );

  assign response_arrived = response_toggle_in_ring != response_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_half_reset) begin
      response_seen       <= 1'b0;
      ring_response_valid <= 1'b0;
    end else begin
      response_seen       <= response_toggle_in_ring;
      ring_response_valid <= response_arrived;
    end
  end

  logic [1:0]  response_status_held;
  logic [31:0] response_data_held;

  always_ff @(posedge ring_clk) begin
    if (response_arrived && !ring_half_reset) begin
      ring_response_status <= response_status_held;
      ring_response_data   <= response_data_held;
    end
  end

  // ===========================================================================
  // Core half
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Core half reset
  // ---------------------------------------------------------------------------

  // A reset pulse reaches this half long before the ring half has cleared its
  // request toggle, so this half stays in reset for CORE_HOLD_CYCLES more
  // cycles; leaving earlier would take the old toggle for a new request.
  logic       core_reset_request;
  logic [5:0] core_hold_count;
  logic       core_half_reset;

  assign core_reset_request = core_reset || ring_reset_in_core;

  always_ff @(posedge clk) begin
    if (core_reset_request) begin
      core_hold_count <= CORE_HOLD_CYCLES;
    end else if (core_hold_count != '0) begin
      core_hold_count <= core_hold_count - 1'b1;
    end
  end

  assign core_half_reset = core_reset_request || (core_hold_count != '0);

  // ---------------------------------------------------------------------------
  // Request detection and capture
  // ---------------------------------------------------------------------------

  logic request_toggle_in_core;
  logic request_seen;
  logic request_arrived;

  ptw_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_toggle_in_core)
  );

  assign request_arrived = request_toggle_in_core != request_seen;

  always_ff @(posedge clk) begin
    if (core_half_reset) begin
      request_seen       <= 1'b0;
      core_request_valid <= 1'b0;
    end else begin
      request_seen       <= request_toggle_in_core;
      core_request_valid <= request_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (request_arrived && !core_half_reset) begin
      core_request_write   <= request_write_held;
      core_request_address <= request_address_held;
      core_request_data    <= request_data_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Response toggle and held response
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_half_reset) begin
      response_toggle <= 1'b0;
    end else if (core_response_valid) begin
      response_toggle <= !response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_response_valid && !core_half_reset) begin
      response_status_held <= core_response_status;
      response_data_held   <= core_response_data;
    end
  end

endmodule
