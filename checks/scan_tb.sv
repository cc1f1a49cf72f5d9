// ----------------------------------------------------------------------------
// scan_tb.sv : shift a random pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_tb;

  // --------------------------------------------------------------------------
  // Shift mode clocks and pattern length
  // --------------------------------------------------------------------------
  localparam int CHAINS         = 17;
  localparam int HALF_PERIOD_PS = 5000;
  localparam int RING_OFFSET_PS = 2500;
  localparam int PATTERN_BITS   = 256;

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
    forever #(HALF_PERIOD_PS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_PS);
    forever #(HALF_PERIOD_PS) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Chains from the layout's scan report
  // --------------------------------------------------------------------------
  int    lengths [CHAINS];
  bit    on_ring [CHAINS];
  int    failures;

  initial begin
    string clock_name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]))
        $fatal(1, "no length given for chain %0d", chain);
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name))
        $fatal(1, "no clock given for chain %0d", chain);
      on_ring[chain] = clock_name == "ring_clk";
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Every SDFH flop drives its successor from QN, so a chain of N flops
  // passes its input inverted when N is odd. Buffers and inverter pairs that
  // timing repair put on the chain keep that polarity; an odd inverter count
  // would reverse it, so the polarity is taken from the first bit out and
  // compared with the flop count's.
  task automatic chain_edge(int chain, bit rising);
    if (on_ring[chain]) begin
      if (rising) @(posedge ring_clk);
      else        @(negedge ring_clk);
    end else begin
      if (rising) @(posedge clk);
      else        @(negedge clk);
    end
  endtask

  task automatic shift_chain(int chain);
    int length;
    bit sent[$];
    bit value;
    bit inverted;
    bit expected_inverted;
    int matched;
    int mismatched;
    length            = lengths[chain];
    expected_inverted = length % 2;
    matched           = 0;
    mismatched        = 0;

    if (on_ring[chain] != (chain == CHAINS - 1)) begin
      failures++;
      $display("chain %2d on %s: FAIL, chains 0 to 15 belong on clk and chain 16 on ring_clk",
               chain, on_ring[chain] ? "ring_clk" : "clk");
    end

    chain_edge(chain, 1'b0);
    for (int edge_count = 1; edge_count <= length + PATTERN_BITS; edge_count++) begin
      value          = $urandom_range(1, 0);
      scan_in[chain] = value;
      sent.push_back(value);
      chain_edge(chain, 1'b1);
      chain_edge(chain, 1'b0);
      if (edge_count < length)
        continue;
      if (edge_count == length)
        inverted = scan_out[chain] !== sent[0];
      if (scan_out[chain] === (sent[edge_count - length] ^ inverted))
        matched++;
      else
        mismatched++;
    end

    if (mismatched != 0 || matched != PATTERN_BITS + 1) begin
      failures++;
      $display("chain %2d on %s, %0d flops: FAIL, %0d of %0d bits wrong after %0d shifts",
               chain, on_ring[chain] ? "ring_clk" : "clk", length, mismatched,
               matched + mismatched, length);
    end else begin
      $display("chain %2d on %s, %0d flops: %0d bits out after %0d shifts, %s%s",
               chain, on_ring[chain] ? "ring_clk" : "clk", length, matched, length,
               inverted ? "inverted" : "true",
               inverted == expected_inverted ? "" : ", against the flop count's polarity");
    end
  endtask

  initial begin
    failures      = 0;
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    fe_req_valid  = 1'b0;
    fe_req_data   = '0;
    fe_rsp_ready  = 1'b0;
    inv_cmd_valid = 1'b0;
    inv_cmd_data  = '0;
    evt_ready     = 1'b0;
    axi_arready   = 1'b0;
    axi_rvalid    = 1'b0;
    axi_rid       = '0;
    axi_rdata     = '0;
    axi_rresp     = '0;
    axi_rlast     = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    $display("scan_chains_failed %0d of %0d %s", failures, CHAINS, failures == 0 ? "pass" : "FAIL");
    if (failures != 0)
      $error("scan chains do not shift");
    $finish;
  end

endmodule
