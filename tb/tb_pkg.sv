// ----------------------------------------------------------------------------
// tb_pkg.sv : bench types, reference model, scoreboard and environment
// ----------------------------------------------------------------------------
package tb_pkg;

  // --------------------------------------------------------------------------
  // Response and event codes
  // --------------------------------------------------------------------------
  localparam bit [3:0] STATUS_OK              = 4'd0;
  localparam bit [3:0] STATUS_PERMISSION      = 4'd1;
  localparam bit [3:0] STATUS_GUEST_ABSENT    = 4'd2;
  localparam bit [3:0] STATUS_HOST_ABSENT     = 4'd3;
  localparam bit [3:0] STATUS_GUEST_FORMAT    = 4'd4;
  localparam bit [3:0] STATUS_HOST_FORMAT     = 4'd5;
  localparam bit [3:0] STATUS_BUS_ERROR       = 4'd6;
  localparam bit [3:0] STATUS_NO_CONTEXT      = 4'd7;

  localparam bit [3:0] EVENT_WALK_FAULT       = 4'd1;
  localparam bit [3:0] EVENT_INVALIDATION     = 4'd2;

  localparam bit [1:0] SCOPE_DOMAIN           = 2'd0;
  localparam bit [1:0] SCOPE_PASID            = 2'd1;
  localparam bit [1:0] SCOPE_ADDRESS          = 2'd2;
  localparam bit [1:0] SCOPE_RESERVED         = 2'd3;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam bit [15:0] REG_ID                = 16'h000;
  localparam bit [15:0] REG_CONTROL           = 16'h004;
  localparam bit [15:0] REG_STATUS            = 16'h008;
  localparam bit [15:0] REG_LOOKUPS           = 16'h010;
  localparam bit [15:0] REG_HITS              = 16'h014;
  localparam bit [15:0] REG_MISSES            = 16'h018;
  localparam bit [15:0] REG_WALKS             = 16'h01C;
  localparam bit [15:0] REG_FAULTS            = 16'h020;
  localparam bit [15:0] REG_INVALIDATIONS     = 16'h024;
  localparam bit [15:0] REG_CONTEXT_BASE      = 16'h100;
  localparam bit [31:0] ID_VALUE              = 32'h5054_5701;

  localparam bit [1:0]  RING_READ             = 2'd1;
  localparam bit [1:0]  RING_WRITE            = 2'd2;
  localparam bit [1:0]  RING_OK               = 2'd0;
  localparam bit [1:0]  RING_NOT_READY        = 2'd1;
  localparam bit [1:0]  RING_NO_REGISTER      = 2'd2;

  // --------------------------------------------------------------------------
  // Page-table entry bits
  // --------------------------------------------------------------------------
  localparam int PTE_PRESENT                  = 0;
  localparam int PTE_WRITABLE                 = 1;
  localparam int PTE_USER                     = 2;
  localparam int PTE_PAGE_SIZE                = 7;
  localparam int PTE_EXECUTE_DISABLE          = 63;

  // --------------------------------------------------------------------------
  // Timing figures of the specification
  // --------------------------------------------------------------------------
  localparam int    HIT_LATENCY_BOUND         = 5;
  localparam int    CLEAR_SWEEP_CYCLES        = 256;
  localparam int    TLB_SETS                  = 256;
  localparam int    TLB_WAYS                  = 4;
  localparam int    EVENT_QUEUE_DEPTH         = 4;
  localparam int    WALK_SLOTS                = 24;
  localparam real   RESET_MINIMUM_NS          = 80.0;
  localparam real   RING_PERIOD_NS            = 10.0;

  // A domain is in reset from its synchronized reset on, so its outputs are
  // judged only from this many of its own clock edges after the pin falls.
  localparam int    RESET_ENTRY_EDGES         = 4;

  // A reset pulse longer than one ring_clk period is sampled by both domains,
  // so it is taken as the shortest valid reset of either pin
  localparam real   RESET_SHORT_NS            = 12.0;

  // Shortest reset of either pin that the specification allows, and the
  // fastest clk for which it derives the holds of the register bridge
  localparam real   RESET_SPECIFIED_NS        = 20.0;
  localparam real   CORE_PERIOD_FASTEST_NS    = 0.55;

  // A domain leaves reset this many of its own clock edges after the pin rises
  localparam int    RING_RELEASE_EDGES        = 3;

  // Core reset returns every register, contexts included, to zero.
  localparam bit    CONTEXTS_CLEARED_BY_RESET = 1'b1;

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------
  typedef struct {
    bit [47:0] gva;
    bit [19:0] pasid;
    bit [15:0] did;
    bit        read;
    bit        write;
    bit        execute;
    bit        privileged;
    bit [11:0] tag;
    bit        strict;
  } request_t;

  typedef struct {
    bit [3:0]  status;
    bit [27:0] page;
    bit        read;
    bit        write;
    bit        execute;
    bit        user;
    bit        stage;
    bit [1:0]  level;
  } result_t;

  typedef struct {
    bit [1:0]  scope;
    bit [7:0]  tag;
    bit [15:0] did;
    bit [19:0] pasid;
    bit [35:0] page;
  } invalidation_t;

  typedef struct {
    bit        fault;
    bit [3:0]  status;
    bit [1:0]  level;
    bit [27:0] page;
    bit        write;
    bit        execute;
  } host_walk_t;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  int error_count;
  int error_limit = 25;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t ps: %s", $time, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $error("bench stopped on errors");
      $finish;
    end
  endfunction

  function automatic bit [127:0] pack_request(request_t request, bit [27:0] reserved);
    bit [127:0] data;
    data          = '0;
    data[47:0]    = request.gva;
    data[67:48]   = request.pasid;
    data[83:68]   = request.did;
    data[84]      = request.read;
    data[85]      = request.write;
    data[86]      = request.execute;
    data[87]      = request.privileged;
    data[99:88]   = request.tag;
    data[127:100] = reserved;
    return data;
  endfunction

  function automatic bit [127:0] pack_invalidation(invalidation_t command, bit [45:0] reserved);
    bit [127:0] data;
    data         = '0;
    data[1:0]    = command.scope;
    data[9:2]    = command.tag;
    data[25:10]  = command.did;
    data[45:26]  = command.pasid;
    data[81:46]  = command.page;
    data[127:82] = reserved;
    return data;
  endfunction

  function automatic string describe_request(request_t request);
    return $sformatf("tag %03h did %04h pasid %05h gva %012h r%0d w%0d x%0d p%0d",
                     request.tag, request.did, request.pasid, request.gva,
                     request.read, request.write, request.execute, request.privileged);
  endfunction

  function automatic string describe_result(result_t result);
    return $sformatf("status %0d page %07h rwxu %0d%0d%0d%0d stage %0d level %0d",
                     result.status, result.page, result.read, result.write,
                     result.execute, result.user, result.stage, result.level);
  endfunction

  `include "tb_random.svh"
  `include "tb_memory_image.svh"
  `include "tb_reference.svh"
  `include "tb_page_tables.svh"
  `include "tb_scoreboard.svh"
  `include "tb_ring_access.svh"
  `include "tb_env.svh"

  tb_env env;

  `include "tb_stimulus.svh"

  tb_stimulus stimulus;

endpackage
