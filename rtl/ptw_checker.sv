// ----------------------------------------------------------------------------
// ptw_checker.sv : page-table entry format and leaf checks
// ----------------------------------------------------------------------------

module ptw_checker
  import ptw_pkg::*;
(
  input  logic [63:0] entry,
  input  logic        bus_error,
  input  logic        host_stage,
  input  logic [1:0]  level,
  input  logic [17:0] address_page,
  output logic        fault,
  output logic [3:0]  status,
  output logic        leaf,
  output logic [27:0] page,
  output logic        writable,
  output logic        executable,
  output logic        user
);

  // ---------------------------------------------------------------------------
  // Entry fields
  // ---------------------------------------------------------------------------

  logic present;
  logic page_size;
  logic reserved_set;
  logic misaligned;
  logic format_fault;

  assign present    = entry[0];
  assign page_size  = entry[7];
  assign writable   = entry[1];
  assign user       = entry[2];
  assign executable = !entry[63];

  // Bit 12 of a large leaf is PAT, so alignment starts at bit 13
  assign reserved_set = |entry[51:40];
  assign leaf         = (level == 2'd0) || (page_size && ((level == 2'd1) || (level == 2'd2)));
  assign misaligned   = page_size && (((level == 2'd1) && (|entry[20:13])) || ((level == 2'd2) && (|entry[29:13])));
  assign format_fault = reserved_set || misaligned || (page_size && (level == 2'd3));

  // ---------------------------------------------------------------------------
  // Outcome, bus error first
  // ---------------------------------------------------------------------------

  always_comb begin
    fault  = 1'b1;
    status = STATUS_OK;
    if (bus_error) begin
      status = STATUS_BUS_ERROR;
    end else if (!present) begin
      status = host_stage ? STATUS_HOST_NOT_PRESENT : STATUS_GUEST_NOT_PRESENT;
    end else if (format_fault) begin
      status = host_stage ? STATUS_HOST_FORMAT : STATUS_GUEST_FORMAT;
    end else begin
      fault = 1'b0;
    end
  end

  // Large leaves keep the requested 4 KB page inside them
  always_comb begin
    page = entry[39:12];
    if (page_size && (level == 2'd1)) begin
      page[8:0] = address_page[8:0];
    end else if (page_size && (level == 2'd2)) begin
      page[17:0] = address_page[17:0];
    end
  end

endmodule
