// ----------------------------------------------------------------------------
// tb.sv : self-checking top-level bench of djembe_ptw
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb;

  import tb_pkg::*;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  logic         fe_req_valid;
  logic         fe_req_ready;
  logic [127:0] fe_req_data;
  logic         fe_rsp_valid;
  logic         fe_rsp_ready;
  logic [63:0]  fe_rsp_data;

  logic         inv_cmd_valid;
  logic         inv_cmd_ready;
  logic [127:0] inv_cmd_data;

  logic         evt_valid;
  logic         evt_ready;
  logic [127:0] evt_data;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  real             core_period_ns = 1.111;
  real             ring_phase_ns;
  longint unsigned seed           = 1;
  string           test_name      = "translate";
  real             watchdog_ns    = 2_000_000.0;

  bit              settings_ready;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    env            = new(seed);
    stimulus       = new();
    env.trace      = $test$plusargs("trace");
    ring_phase_ns  = real'(env.random.below(10000)) / 1000.0;
    settings_ready = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clocks and static inputs
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(core_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (settings_ready);
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  always @(negedge clk)
    if (env != null)
      env.cycle++;

  // --------------------------------------------------------------------------
  // Design and agents
  // --------------------------------------------------------------------------
  djembe_ptw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fe_req_valid   (fe_req_valid),
    .fe_req_ready   (fe_req_ready),
    .fe_req_data    (fe_req_data),
    .fe_rsp_valid   (fe_rsp_valid),
    .fe_rsp_ready   (fe_rsp_ready),
    .fe_rsp_data    (fe_rsp_data),
    .inv_cmd_valid  (inv_cmd_valid),
    .inv_cmd_ready  (inv_cmd_ready),
    .inv_cmd_data   (inv_cmd_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arqos      (axi_arqos),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  tb_frontend_agent u_frontend (
    .clk          (clk),
    .rst_n        (rst_n),
    .fe_req_valid (fe_req_valid),
    .fe_req_ready (fe_req_ready),
    .fe_req_data  (fe_req_data),
    .fe_rsp_valid (fe_rsp_valid),
    .fe_rsp_ready (fe_rsp_ready),
    .fe_rsp_data  (fe_rsp_data)
  );

  tb_inval_agent u_inval (
    .clk           (clk),
    .rst_n         (rst_n),
    .inv_cmd_valid (inv_cmd_valid),
    .inv_cmd_ready (inv_cmd_ready),
    .inv_cmd_data  (inv_cmd_data)
  );

  tb_event_agent u_event (
    .clk       (clk),
    .rst_n     (rst_n),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data)
  );

  tb_axi_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  tb_ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // --------------------------------------------------------------------------
  // Reset monitors
  // --------------------------------------------------------------------------
  int  core_reset_edges;
  int  core_release_edges = 1_000_000;
  bit  core_ready_seen;
  int  ring_reset_edges;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_ready_seen    = 1'b0;
    end
    else begin
      core_reset_edges = 0;
      if (core_release_edges < 1_000_000)
        core_release_edges++;
    end

    if (core_reset_edges > RESET_ENTRY_EDGES)
      env.core_started = 1'b1;
    if (core_reset_edges > RESET_ENTRY_EDGES &&
        (fe_req_ready !== 1'b0 || inv_cmd_ready !== 1'b0 || fe_rsp_valid !== 1'b0 ||
         evt_valid !== 1'b0 || axi_arvalid !== 1'b0))
      fail($sformatf("core port active %0d edges into reset: fe_req_ready %b inv_cmd_ready %b fe_rsp_valid %b evt_valid %b axi_arvalid %b",
                     core_reset_edges, fe_req_ready, inv_cmd_ready, fe_rsp_valid, evt_valid, axi_arvalid));
    if (core_reset_edges > RESET_ENTRY_EDGES && scan_out !== 17'h0)
      fail($sformatf("scan_out %05h in reset", scan_out));

    if (core_reset_edges > RESET_ENTRY_EDGES && axi_rready !== 1'b0)
      fail("axi_rready high in reset");
    if (rst_n === 1'b1 && core_release_edges <= CLEAR_SWEEP_CYCLES && inv_cmd_ready === 1'b1)
      fail($sformatf("inv_cmd_ready high %0d edges after core reset, before the clearing sweep ends",
                     core_release_edges));
    if (rst_n === 1'b1 && core_release_edges > 8 && axi_rready !== 1'b1)
      fail("axi_rready low out of reset");

    if (rst_n === 1'b1 && fe_req_ready === 1'b1 && !core_ready_seen) begin
      core_ready_seen = 1'b1;
      if (core_release_edges <= CLEAR_SWEEP_CYCLES)
        fail($sformatf("fe_req_ready high %0d edges after core reset, before the clearing sweep ends",
                       core_release_edges));
    end
    if (rst_n === 1'b1 && !core_ready_seen && core_release_edges == CLEAR_SWEEP_CYCLES + 64)
      fail("fe_req_ready still low 64 cycles after the clearing sweep");
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;
    if (ring_reset_edges > RESET_ENTRY_EDGES)
      env.ring_started = 1'b1;
    if (ring_reset_edges > RESET_ENTRY_EDGES && ring_out_frame !== 1'b0)
      fail($sformatf("ring_out_frame %b %0d ring edges into ring reset", ring_out_frame, ring_reset_edges));
  end

  // --------------------------------------------------------------------------
  // Front-end cycles given to other sources while a command runs
  // --------------------------------------------------------------------------
  bit  command_window;
  int  command_ready_low;

  always @(posedge clk) begin
    if (command_window && fe_req_ready === 1'b0)
      command_ready_low++;
    if (rst_n === 1'b1 && evt_valid === 1'b1 && evt_data[3:0] == EVENT_INVALIDATION)
      command_window = 1'b0;
    if (rst_n === 1'b1 && inv_cmd_valid === 1'b1 && inv_cmd_ready === 1'b1) begin
      command_window    = 1'b1;
      command_ready_low = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Requests watched by a test, and the last command's acceptance
  // --------------------------------------------------------------------------
  typedef struct {
    bit [15:0]  did;
    bit [47:0]  gva;
    bit [11:0]  tag;
    longint     accept_cycle;
    longint     response_cycle;
    longint     event_cycle;
    bit         responded;
    bit         event_seen;
    bit [63:0]  response;
    bit [127:0] fault;
    int         queued_at_response;
    int         reads_at_accept;
    int         reads_at_response;
  } watched_t;

  bit       watch_keys [bit [63:0]];
  watched_t watched[$];
  longint   command_accept_cycle;
  int       commands_seen;

  always @(posedge clk) begin
    watched_t record;
    if (env != null && rst_n === 1'b1) begin
      if (inv_cmd_valid === 1'b1 && inv_cmd_ready === 1'b1) begin
        command_accept_cycle = env.cycle;
        commands_seen++;
      end
      if (fe_req_valid === 1'b1 && fe_req_ready === 1'b1 && watch_keys.exists({fe_req_data[83:68], fe_req_data[47:0]})) begin
        record              = '{default: 0};
        record.did          = fe_req_data[83:68];
        record.gva          = fe_req_data[47:0];
        record.tag          = fe_req_data[99:88];
        record.accept_cycle    = env.cycle;
        record.reads_at_accept = env.reads_total;
        watched.push_back(record);
      end
      if (fe_rsp_valid === 1'b1 && fe_rsp_ready === 1'b1)
        foreach (watched[index])
          if (!watched[index].responded && watched[index].tag == fe_rsp_data[11:0]) begin
            watched[index].responded          = 1'b1;
            watched[index].response_cycle     = env.cycle;
            watched[index].response           = fe_rsp_data;
            watched[index].queued_at_response = env.request_queue.size();
            watched[index].reads_at_response  = env.reads_total;
          end
      if (evt_valid === 1'b1 && evt_ready === 1'b1 && evt_data[3:0] == EVENT_WALK_FAULT)
        foreach (watched[index])
          if (!watched[index].event_seen && watched[index].tag == evt_data[22:11] &&
              watched[index].gva == evt_data[70:23] && watched[index].did == evt_data[106:91]) begin
            watched[index].event_seen  = 1'b1;
            watched[index].event_cycle = env.cycle;
            watched[index].fault       = evt_data;
          end
    end
  end

  // --------------------------------------------------------------------------
  // Watchdogs
  // --------------------------------------------------------------------------
  longint progress_mark;
  longint progress_cycle;

  always @(posedge clk) begin
    longint progress;
    if (env != null) begin
      progress = env.scoreboard.responses + env.scoreboard.fault_events + env.scoreboard.completions;
      if (progress != progress_mark || env.scoreboard.idle() || rst_n !== 1'b1) begin
        progress_mark  = progress;
        progress_cycle = env.cycle;
      end
      else if (env.cycle - progress_cycle > 50_000) begin
        fail("no response or event for 50000 cycles with work outstanding");
        dump_outstanding();
        finish_run();
      end
    end
  end

  initial begin
    wait (settings_ready);
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    dump_outstanding();
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  function automatic void dump_outstanding();
    int shown;
    $display("OUTSTANDING %0d requests, %0d invalidations, %0d reads, queue %0d",
             env.scoreboard.outstanding.size(), env.scoreboard.invalidations.size(),
             env.reads_outstanding, env.request_queue.size());
    shown = 0;
    foreach (env.scoreboard.outstanding[tag]) begin
      if (shown < 8)
        $display("  %s accepted at edge %0d responded %0d event %0d",
                 describe_request(env.scoreboard.outstanding[tag].request),
                 env.scoreboard.outstanding[tag].accept_cycle,
                 env.scoreboard.outstanding[tag].responded, env.scoreboard.outstanding[tag].event_seen);
      shown++;
    end
  endfunction

  function automatic void finish_run();
    env.scoreboard.report();
    $display("MEMORY reads %0d interleaved beats %0d ring lost %0d truncated %0d",
             env.reads_total, env.interleaved_beats, env.ring_lost, env.ring_truncated);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench failed");
    end
    $finish(0);
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (env.request_queue.size() != 0 || env.request_held || !env.scoreboard.idle() ||
           env.invalidation_queue.size() != 0 || env.invalidation_held) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles", limit));
        dump_outstanding();
        return;
      end
    end
  endtask

  // Register ring
  task automatic ring_transfer(tb_ring_access access);
    env.ring_queue.push_back(access);
    while (!access.done)
      @(posedge ring_clk);
  endtask

  // A response repeats the address and the operation; its data is zero
  // unless it answers a read with status 0
  function automatic bit reply_well_formed(tb_ring_access access, bit [1:0] operation);
    if (!access.replied || access.reply_byte(0) != 8'h0 || !access.reply[15] || access.reply[14] ||
        access.reply[11:10] != 2'b00 || access.reply[9:8] != operation || access.reply[31:16] != access.address)
      return 1'b0;
    if ((operation != RING_READ || access.reply_status() != RING_OK) && access.reply_data() != 32'h0)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic register_access(bit [1:0] operation, bit [15:0] address, bit [31:0] data_in,
                                 output bit [31:0] data_out, output bit [1:0] status);
    tb_ring_access access;
    status   = RING_NOT_READY;
    data_out = 32'h0;
    for (int attempt = 0; attempt < 40 && status == RING_NOT_READY; attempt++) begin
      access = new(8'h0, {6'h0, operation}, address, data_in);
      ring_transfer(access);
      if (!reply_well_formed(access, operation)) begin
        fail($sformatf("register access %s: reply %0d %016h", access.describe(), access.replied, access.reply));
        status = 2'd3;
        return;
      end
      status   = access.reply_status();
      data_out = access.reply_data();
      if (status == RING_NOT_READY)
        ring_cycles(10);
    end
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit [1:0]  status;
    register_access(RING_WRITE, address, data, ignored, status);
    if (status != RING_OK)
      fail($sformatf("register write %04h = %08h gave status %0d", address, data, status));
  endtask

  task automatic register_read(bit [15:0] address, output bit [31:0] data);
    bit [1:0] status;
    register_access(RING_READ, address, 32'h0, data, status);
    if (status != RING_OK)
      fail($sformatf("register read %04h gave status %0d", address, status));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, bit [31:0] mask);
    bit [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // Resets
  task automatic core_reset_pulse(real length_ns);
    env.core_reset_active = 1'b1;
    rst_n                 = 1'b0;
    #(length_ns);
    rst_n                 = 1'b1;
    env.scoreboard.core_reset(env.request_held, env.request_held_tag);
    env.core_reset_active = 1'b0;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    env.ring_reset_active = 1'b1;
    ring_rst_n            = 1'b0;
    #(length_ns);
    ring_rst_n            = 1'b1;
    env.ring_reset_active = 1'b0;
  endtask

  task automatic wait_front_end_ready(int limit);
    int waited;
    waited = 0;
    while (fe_req_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (fe_req_ready !== 1'b1)
      fail($sformatf("fe_req_ready not high %0d cycles after reset", limit));
  endtask

  `include "tb_tests.svh"

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  task automatic run_test(string name);
    case (name)
      "translate":         test_translate();
      "invalidate":        test_invalidate();
      "backpressure":      test_backpressure();
      "fill_race":         test_fill_race();
      "core_reset":        test_core_reset();
      "bridge_reset":      test_bridge_reset();
      "reset_both":        test_reset_both();
      "axi_errors":        test_axi_errors();
      "workload":          test_workload();
      "random":            test_random();
      "credit_starvation": test_credit_starvation();
      "large_leaf_pat":    test_large_leaf_pat();
      "sweep_fill_race":   test_sweep_fill_race();
      "credit_order":      test_credit_order();
      default:             fail($sformatf("no test named %s", name));
    endcase
  endtask

  // A run may name several tests, separated by commas, which run in turn.
  // Only the first of them may be one that powers on itself.
  initial begin
    int start;
    wait (settings_ready);
    $display("TEST %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
    start = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        run_test(test_name.substr(start, index - 1));
        start = index + 1;
      end
    finish_run();
  end

endmodule
