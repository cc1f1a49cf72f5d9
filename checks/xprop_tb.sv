// ----------------------------------------------------------------------------
// xprop_tb.sv : no unknown control output after reset, gate level
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module xprop_tb;

  // --------------------------------------------------------------------------
  // Clocks, reset length and run length
  // --------------------------------------------------------------------------

  // Both resets are held for the 80 ns minimum low time that the top-level
  // testbench also uses, and the run covers the 256-cycle clearing sweep.
  localparam int CLK_HALF_PS      = 556;
  localparam int RING_CLK_HALF_PS = 5000;
  localparam int RESET_LENGTH_PS  = 80000;
  localparam int RUN_CYCLES       = 600;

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

  djembe_ptw dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_PS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_CLK_HALF_PS) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Idle ports and both resets
  // --------------------------------------------------------------------------
  logic released;

  initial begin
    released      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    fe_req_valid  = 1'b0;
    fe_req_data   = '0;
    fe_rsp_ready  = 1'b1;
    inv_cmd_valid = 1'b0;
    inv_cmd_data  = '0;
    evt_ready     = 1'b1;
    axi_arready   = 1'b1;
    axi_rvalid    = 1'b0;
    axi_rid       = '0;
    axi_rdata     = '0;
    axi_rresp     = '0;
    axi_rlast     = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;

    #(RESET_LENGTH_PS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Control outputs, sampled in the middle of each cycle
  // --------------------------------------------------------------------------
  int core_cycles;
  int unknown_samples;
  int ready_cycle;

  initial begin
    core_cycles     = 0;
    unknown_samples = 0;
    ready_cycle     = -1;
  end

  always @(negedge clk) begin
    if (released) begin
      core_cycles++;
      if ($isunknown({fe_req_ready, fe_rsp_valid, inv_cmd_ready, evt_valid, axi_arvalid, axi_rready})) begin
        unknown_samples++;
        if (unknown_samples <= 10)
          $display("cycle %0d unknown: fe_req_ready %b fe_rsp_valid %b inv_cmd_ready %b evt_valid %b axi_arvalid %b axi_rready %b",
                   core_cycles, fe_req_ready, fe_rsp_valid, inv_cmd_ready, evt_valid, axi_arvalid, axi_rready);
      end
      if (ready_cycle < 0 && fe_req_ready === 1'b1)
        ready_cycle = core_cycles;
    end
  end

  always @(negedge ring_clk) begin
    if (released && $isunknown(ring_out_frame)) begin
      unknown_samples++;
      if (unknown_samples <= 10)
        $display("ring cycle at %0t ps unknown: ring_out_frame %b", $time, ring_out_frame);
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("fe_req_ready first high %0d cycles after the reset ends", ready_cycle);
    $display("unknown bits on data outputs at the end: fe_rsp_data %0d, evt_data %0d, axi_araddr %0d, ring_out_data %0d",
             $countbits(fe_rsp_data, 'x, 'z), $countbits(evt_data, 'x, 'z),
             $countbits(axi_araddr, 'x, 'z), $countbits(ring_out_data, 'x, 'z));
    $display("xprop_unknown_samples %0d in %0d core cycles after reset %s",
             unknown_samples, core_cycles, unknown_samples == 0 ? "pass" : "FAIL");
    if (unknown_samples != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
