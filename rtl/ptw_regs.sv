// ----------------------------------------------------------------------------
// ptw_regs.sv : core-clock configuration registers and event counters
// ----------------------------------------------------------------------------

module ptw_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic        count_miss,
  input  logic        count_walk,
  input  logic        count_fault,
  input  logic        count_invalidation,

  input  logic        status_clearing,
  input  logic        status_invalidating,
  input  logic [4:0]  status_busy_slots,

  output logic        context_write_valid,
  output logic [3:0]  context_write_index,
  output logic [1:0]  context_write_word,
  output logic [31:0] context_write_data,
  output logic [3:0]  context_read_index,
  output logic [1:0]  context_read_word,
  input  logic [31:0] context_read_data,

  output logic [31:0] control
);

  localparam logic [31:0] IDENTITY           = 32'h5054_5701;
  localparam int          COUNTERS           = 6;
  localparam logic [5:0]  WORD_ID            = 6'h00;
  localparam logic [5:0]  WORD_CONTROL       = 6'h01;
  localparam logic [5:0]  WORD_STATUS        = 6'h02;
  localparam logic [5:0]  WORD_COUNTER       = 6'h04;
  localparam logic [1:0]  STATUS_OK          = 2'd0;
  localparam logic [1:0]  STATUS_NO_REGISTER = 2'd2;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       aligned;
  logic       global_page;
  logic       context_page;
  logic [5:0] global_word;
  logic       counter_word;
  logic [2:0] counter_select;
  logic       write_access;

  assign aligned        = request_address[1:0] == 2'd0;
  assign global_page    = aligned && (request_address[15:8] == 8'h00);
  assign context_page   = aligned && (request_address[15:8] == 8'h01);
  assign global_word    = request_address[7:2];
  assign counter_word   = (global_word >= WORD_COUNTER) && (global_word < WORD_COUNTER + 6'(COUNTERS));
  assign counter_select = 3'(global_word - WORD_COUNTER);
  assign write_access   = request_valid && request_write;

  // ---------------------------------------------------------------------------
  // Context table ports
  // ---------------------------------------------------------------------------

  assign context_write_valid = write_access && context_page;
  assign context_write_index = request_address[7:4];
  assign context_write_word  = request_address[3:2];
  assign context_write_data  = request_data;
  assign context_read_index  = request_address[7:4];
  assign context_read_word   = request_address[3:2];

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------

  logic control_software;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_software <= 1'b0;
    end else if (write_access && global_page && (global_word == WORD_CONTROL)) begin
      control_software <= request_data[0];
    end
  end

  assign control = {31'd0, control_software};

  // ---------------------------------------------------------------------------
  // Event counters; a write in the cycle of an event wins
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0] count_event;
  logic [31:0]         counter [COUNTERS];

  assign count_event = {count_invalidation, count_fault, count_walk, count_miss, count_hit, count_lookup};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_write;
    logic [31:0] value;

    assign counter_write = write_access && global_page && counter_word && (counter_select == 3'(index));

    always_ff @(posedge clk) begin
      if (reset) begin
        value <= '0;
      end else if (counter_write) begin
        value <= request_data;
      end else if (count_event[index]) begin
        value <= value + 32'd1;
      end
    end

    assign counter[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  logic        known;
  logic [31:0] read_value;

  always_comb begin
    known      = 1'b1;
    read_value = '0;
    if (context_page) begin
      read_value = context_read_data;
    end else if (global_page && counter_word) begin
      read_value = counter[counter_select];
    end else if (global_page && (global_word == WORD_ID)) begin
      read_value = IDENTITY;
    end else if (global_page && (global_word == WORD_CONTROL)) begin
      read_value = control;
    end else if (global_page && (global_word == WORD_STATUS)) begin
      read_value = {19'd0, status_busy_slots, 6'd0, status_invalidating, status_clearing};
    end else begin
      known = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid  <= 1'b0;
      response_status <= STATUS_OK;
      response_data   <= '0;
    end else begin
      response_valid <= request_valid;
      if (request_valid) begin
        response_status <= known ? STATUS_OK : STATUS_NO_REGISTER;
        response_data   <= (known && !request_write) ? read_value : 32'd0;
      end
    end
  end

endmodule
