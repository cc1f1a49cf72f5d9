// ----------------------------------------------------------------------------
// tb_frontend_agent.sv : front-end request driver and response sink
// ----------------------------------------------------------------------------
module tb_frontend_agent (
  input  logic         clk,
  input  logic         rst_n,
  output logic         fe_req_valid,
  input  logic         fe_req_ready,
  output logic [127:0] fe_req_data,
  input  logic         fe_rsp_valid,
  output logic         fe_rsp_ready,
  input  logic [63:0]  fe_rsp_data
);

  import tb_pkg::*;

  tb_random    random;
  request_t    held;
  bit          holding;
  bit          response_stalled;
  logic [63:0] stalled_data;

  initial begin
    fe_req_valid = 1'b0;
    fe_req_data  = '0;
    fe_rsp_ready = 1'b0;
    holding      = 1'b0;
  end

  // Sampling edge
  always @(posedge clk) begin
    if (env != null && env.core_started) begin
      if (fe_req_valid && fe_req_ready === 1'b1) begin
        if (env.trace)
          $display("TRACE %0d accept %s", env.cycle, describe_request(held));
        env.scoreboard.accept(held, env.cycle, fe_rsp_ready);
        env.requests_accepted++;
        holding          = 1'b0;
        env.request_held = 1'b0;
      end

      if (rst_n === 1'b1 && response_stalled && (fe_rsp_valid !== 1'b1 || fe_rsp_data !== stalled_data))
        fail($sformatf("fe_rsp changed while stalled: %016h became valid %b data %016h",
                       stalled_data, fe_rsp_valid, fe_rsp_data));
      if (fe_rsp_valid === 1'b1 && fe_rsp_ready) begin
        if (env.trace)
          $display("TRACE %0d response %016h", env.cycle, fe_rsp_data);
        env.scoreboard.response(fe_rsp_data, env.cycle);
      end
      response_stalled = rst_n === 1'b1 && fe_rsp_valid === 1'b1 && !fe_rsp_ready;
      stalled_data     = fe_rsp_data;

      env.scoreboard.response_ready_edge(fe_rsp_ready && rst_n === 1'b1, env.cycle);
    end
  end

  // Driving edge
  always @(negedge clk) begin
    bit [11:0] tag;
    if (env != null) begin
      if (random == null)
        random = new(env.seed * 3 + 11);
      if (!holding && env.request_queue.size() > 0 && !random.chance(env.request_idle_pct) &&
          env.scoreboard.allocate_tag(tag)) begin
        held                 = env.request_queue.pop_front();
        held.tag             = tag;
        holding              = 1'b1;
        env.request_held     = 1'b1;
        env.request_held_tag = tag;
      end
      fe_req_valid <= holding;
      if (holding)
        fe_req_data <= pack_request(held, 28'(random.next()));
      else
        fe_req_data <= {random.next(), random.next()};
      fe_rsp_ready <= !env.response_hold && !random.chance(env.response_stall_pct);
    end
  end

endmodule
