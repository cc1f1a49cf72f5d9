// ----------------------------------------------------------------------------
// ptw_context_table.sv : sixteen translation contexts with registered lookup
// ----------------------------------------------------------------------------

module ptw_context_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [1:0]  write_word,
  input  logic [31:0] write_data,

  input  logic [3:0]  read_index,
  input  logic [1:0]  read_word,
  output logic [31:0] read_data,

  input  logic        lookup_valid,
  input  logic [15:0] lookup_did,
  input  logic [19:0] lookup_pasid,
  output logic        result_valid,
  output logic        result_hit,
  output logic [3:0]  result_index,
  output logic [27:0] result_guest_root,
  output logic [27:0] result_host_root,
  output logic        result_guest_enable,
  output logic        result_host_enable
);

  localparam int CONTEXTS = 16;

  // Bit 28 of a context word has no field in any of the four words
  logic unused_write_bit;

  assign unused_write_bit = write_data[28];

  localparam logic [1:0] WORD_ID         = 2'd0;
  localparam logic [1:0] WORD_PASID      = 2'd1;
  localparam logic [1:0] WORD_GUEST_ROOT = 2'd2;
  localparam logic [1:0] WORD_HOST_ROOT  = 2'd3;

  logic        entry_valid        [CONTEXTS];
  logic        entry_guest_enable [CONTEXTS];
  logic        entry_host_enable  [CONTEXTS];
  logic [15:0] entry_did          [CONTEXTS];
  logic [19:0] entry_pasid        [CONTEXTS];
  logic [27:0] entry_guest_root   [CONTEXTS];
  logic [27:0] entry_host_root    [CONTEXTS];

  // ---------------------------------------------------------------------------
  // Context words, each behind its own clock gate
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_entry
    logic        entry_selected;
    logic [3:0]  word_enable;
    logic [3:0]  word_clk;
    logic        valid;
    logic        guest_enable;
    logic        host_enable;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [27:0] guest_root;
    logic [27:0] host_root;

    assign entry_selected = write_valid && (write_index == 4'(entry));

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign word_enable[word] = reset || (entry_selected && (write_word == 2'(word)));

      ptw_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_enable[word]),
        .scan_en   (scan_en),
        .gated_clk (word_clk[word])
      );
    end

    // ID word
    always_ff @(posedge word_clk[WORD_ID]) begin
      if (reset) begin
        valid        <= 1'b0;
        guest_enable <= 1'b0;
        host_enable  <= 1'b0;
        did          <= '0;
      end else begin
        valid        <= write_data[31];
        guest_enable <= write_data[30];
        host_enable  <= write_data[29];
        did          <= write_data[15:0];
      end
    end

    // PASID word
    always_ff @(posedge word_clk[WORD_PASID]) begin
      if (reset) begin
        pasid <= '0;
      end else begin
        pasid <= write_data[19:0];
      end
    end

    // Guest root word
    always_ff @(posedge word_clk[WORD_GUEST_ROOT]) begin
      if (reset) begin
        guest_root <= '0;
      end else begin
        guest_root <= write_data[27:0];
      end
    end

    // Host root word
    always_ff @(posedge word_clk[WORD_HOST_ROOT]) begin
      if (reset) begin
        host_root <= '0;
      end else begin
        host_root <= write_data[27:0];
      end
    end

    assign entry_valid[entry]        = valid;
    assign entry_guest_enable[entry] = guest_enable;
    assign entry_host_enable[entry]  = host_enable;
    assign entry_did[entry]          = did;
    assign entry_pasid[entry]        = pasid;
    assign entry_guest_root[entry]   = guest_root;
    assign entry_host_root[entry]    = host_root;
  end

  // ---------------------------------------------------------------------------
  // Register read port
  // ---------------------------------------------------------------------------

  always_comb begin
    case (read_word)
      WORD_ID: begin
        read_data = {entry_valid[read_index],
                     entry_guest_enable[read_index],
                     entry_host_enable[read_index],
                     13'd0,
                     entry_did[read_index]};
      end
      WORD_PASID: begin
        read_data = {12'd0, entry_pasid[read_index]};
      end
      WORD_GUEST_ROOT: begin
        read_data = {4'd0, entry_guest_root[read_index]};
      end
      default: begin
        read_data = {4'd0, entry_host_root[read_index]};
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Lookup by domain and PASID, lowest index first
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0] match;
  logic [3:0]          match_index;

  always_comb begin
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      match[entry] = entry_valid[entry]
                  && (entry_did[entry] == lookup_did)
                  && (entry_pasid[entry] == lookup_pasid);
    end
  end

  always_comb begin
    match_index = 4'd0;
    for (int entry = CONTEXTS - 1; entry >= 0; entry--) begin
      if (match[entry]) begin
        match_index = 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
      result_hit   <= lookup_valid && (match != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      result_index        <= match_index;
      result_guest_root   <= entry_guest_root[match_index];
      result_host_root    <= entry_host_root[match_index];
      result_guest_enable <= entry_guest_enable[match_index];
      result_host_enable  <= entry_host_enable[match_index];
    end
  end

endmodule
