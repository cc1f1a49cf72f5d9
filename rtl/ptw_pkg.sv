// ----------------------------------------------------------------------------
// ptw_pkg.sv : sizes, field layouts and codes of the walker
// ----------------------------------------------------------------------------

package ptw_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  parameter int WALK_SLOTS     = 24;
  parameter int SLOT_BITS      = 5;
  parameter int SLOT_INDEX     = $clog2(WALK_SLOTS);
  parameter int REPLAY_ENTRIES = 16;
  parameter int REPLAY_BITS    = 4;
  parameter int RESPONSE_DEPTH = 6;
  parameter int TLB_WAYS       = 4;

  // ---------------------------------------------------------------------------
  // Response status codes
  // ---------------------------------------------------------------------------

  parameter logic [3:0] STATUS_OK               = 4'd0;
  parameter logic [3:0] STATUS_PERMISSION       = 4'd1;
  parameter logic [3:0] STATUS_GUEST_NOT_PRESENT = 4'd2;
  parameter logic [3:0] STATUS_HOST_NOT_PRESENT = 4'd3;
  parameter logic [3:0] STATUS_GUEST_FORMAT     = 4'd4;
  parameter logic [3:0] STATUS_HOST_FORMAT      = 4'd5;
  parameter logic [3:0] STATUS_BUS_ERROR        = 4'd6;
  parameter logic [3:0] STATUS_NO_CONTEXT       = 4'd7;

  // ---------------------------------------------------------------------------
  // Event kinds
  // ---------------------------------------------------------------------------

  parameter logic [3:0] EVENT_WALK_FAULT = 4'd1;
  parameter logic [3:0] EVENT_INVAL_DONE = 4'd2;

  // ---------------------------------------------------------------------------
  // Front-end request, bits 99:0 of fe_req_data
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] tag;
    logic        privileged;
    logic        execute;
    logic        write;
    logic        read;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [47:0] gva;
  } request_t;

  // ---------------------------------------------------------------------------
  // Front-end response, fe_rsp_data
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] zero;
    logic [3:0]  status;
    logic        user;
    logic        execute;
    logic        write;
    logic        read;
    logic [27:0] page;
    logic [11:0] tag;
  } response_t;

  // ---------------------------------------------------------------------------
  // Granted permissions of a translation
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic user;
    logic execute;
    logic write;
  } permission_t;

  // ---------------------------------------------------------------------------
  // TLB word, one per way and set; the set is GVA[19:12]
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] did;
    logic [19:0] pasid;
    logic [27:0] gva_high;
  } tlb_tag_t;

  typedef struct packed {
    logic [31:0] spare;
    logic [27:0] page;
    permission_t permission;
    tlb_tag_t    tag;
    logic        valid;
  } tlb_word_t;

  // ---------------------------------------------------------------------------
  // Guest walk cache: (did, pasid, GVA[47:21]) to the host page of the
  // level 1 guest table; the set is GVA[28:21]
  // ---------------------------------------------------------------------------

  parameter int GUEST_TAG_BITS  = 55;
  parameter int GUEST_DATA_BITS = 31;

  typedef struct packed {
    logic [15:0] did;
    logic [19:0] pasid;
    logic [18:0] gva_high;
  } guest_tag_t;

  typedef struct packed {
    logic [27:0] page;
    permission_t permission;
  } guest_data_t;

  // ---------------------------------------------------------------------------
  // Host walk cache: (did, GPA[39:12]) to HPA[39:12]; the set is GPA[19:12]
  // ---------------------------------------------------------------------------

  parameter int HOST_TAG_BITS  = 36;
  parameter int HOST_DATA_BITS = 30;

  typedef struct packed {
    logic [15:0] did;
    logic [19:0] gpa_high;
  } host_tag_t;

  typedef struct packed {
    logic [27:0] page;
    logic        execute;
    logic        write;
  } host_data_t;

  // ---------------------------------------------------------------------------
  // Invalidation command, inv_cmd_data
  // ---------------------------------------------------------------------------

  parameter logic [1:0] SCOPE_PASID   = 2'd1;
  parameter logic [1:0] SCOPE_ADDRESS = 2'd2;

  typedef struct packed {
    logic [45:0] reserved;
    logic [35:0] gva_page;
    logic [19:0] pasid;
    logic [15:0] did;
    logic [7:0]  command_tag;
    logic [1:0]  scope;
  } command_t;

  // ---------------------------------------------------------------------------
  // Event record, evt_data
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [12:0] zero;
    logic [7:0]  command_tag;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [47:0] gva;
    logic [11:0] tag;
    logic [1:0]  level;
    logic        stage;
    logic [3:0]  status;
    logic [3:0]  kind;
  } event_t;

  // ---------------------------------------------------------------------------
  // Lowest set bit: {found, index}, built as a tree of halves so that the
  // depth grows with the log of the width; the index is 0 when none is set
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] first_set(logic [31:0] bits);
    logic [31:0]      found;
    logic [31:0][4:0] index;
    for (int i = 0; i < 32; i++) begin
      found[i] = bits[i];
      index[i] = '0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 5'(1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0] & {5{found[0]}}};
  endfunction

  // ---------------------------------------------------------------------------
  // Walk outcome, handed from the walker to the slot table
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        fault;
    logic [3:0]  status;
    logic        stage;
    logic [1:0]  level;
    logic [27:0] page;
    permission_t permission;
  } outcome_t;

endpackage
