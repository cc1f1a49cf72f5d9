// ----------------------------------------------------------------------------
// tb_env.svh : shared state of the agents and the test sequences
// ----------------------------------------------------------------------------
class tb_env;

  longint unsigned seed;
  tb_random        random;
  tb_memory_image  image;
  tb_reference     model;
  tb_scoreboard    scoreboard;
  tb_page_tables   tables;
  longint          cycle;
  bit              trace;

  // Resets as the bench drives them; outputs are judged only once each
  // domain's first reset has acted
  bit              core_reset_active;
  bit              ring_reset_active;
  bit              core_started;
  bit              ring_started;

  // Front end
  request_t        request_queue[$];
  int              request_idle_pct;
  int              response_stall_pct;
  bit              response_hold;
  longint          requests_accepted;
  bit              request_held;
  bit [11:0]       request_held_tag;

  // Invalidations and events
  invalidation_t   invalidation_queue[$];
  bit [7:0]        invalidation_tag;
  int              invalidations_accepted;
  bit              invalidation_held;
  bit              invalidation_wait;
  int              event_stall_pct;
  bit              event_hold;

  // Memory
  int              latency_minimum;
  int              latency_maximum;
  bit              beats_in_order;   // oldest read's beats first, none interleaved
  int              address_stall_pct;
  int              beat_gap_pct;
  int              reads_total;
  int              reads_outstanding;
  int              interleaved_beats;
  int              line_reads [bit [33:0]];
  bit              held_lines [bit [33:0]];   // second beat withheld while listed
  int              beats_withheld;

  // Register ring
  tb_ring_access   ring_queue[$];
  int              ring_lost;
  bit              ring_stray_allowed;
  int              ring_truncated;

  function new(longint unsigned seed);
    this.seed          = seed;
    random             = new(seed);
    image              = new();
    model              = new();
    scoreboard         = new(model, image);
    tables             = new(image, random);
    latency_minimum    = 2;
    latency_maximum    = 20;
    invalidation_wait  = 1'b1;
  endfunction

  function void set_backpressure(int request_idle, int response_stall, int event_stall,
                                 int address_stall, int beat_gap);
    request_idle_pct   = request_idle;
    response_stall_pct = response_stall;
    event_stall_pct    = event_stall;
    address_stall_pct  = address_stall;
    beat_gap_pct       = beat_gap;
  endfunction

  function void set_latency(int minimum, int maximum);
    latency_minimum = minimum;
    latency_maximum = maximum;
  endfunction

  function int line_read_count(bit [39:0] address);
    if (line_reads.exists(address[39:6]))
      return line_reads[address[39:6]];
    return 0;
  endfunction

endclass
