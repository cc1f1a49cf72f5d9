// ----------------------------------------------------------------------------
// tb_inval_agent.sv : invalidation command driver
// ----------------------------------------------------------------------------
module tb_inval_agent (
  input  logic         clk,
  input  logic         rst_n,
  output logic         inv_cmd_valid,
  input  logic         inv_cmd_ready,
  output logic [127:0] inv_cmd_data
);

  import tb_pkg::*;

  tb_random      random;
  invalidation_t held;
  bit            holding;
  bit            just_accepted;

  initial begin
    inv_cmd_valid = 1'b0;
    inv_cmd_data  = '0;
    holding       = 1'b0;
  end

  always @(posedge clk) begin
    if (env != null && env.core_started) begin
      // One command at a time
      if (just_accepted && rst_n === 1'b1 && inv_cmd_ready !== 1'b0)
        fail("inv_cmd_ready not low in the cycle after a command was accepted");
      just_accepted = 1'b0;
      if (inv_cmd_valid && inv_cmd_ready === 1'b1) begin
        env.scoreboard.invalidation_accepted(held, env.cycle);
        env.invalidations_accepted++;
        holding               = 1'b0;
        env.invalidation_held = 1'b0;
        just_accepted         = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (env != null) begin
      if (random == null)
        random = new(env.seed * 7 + 17);
      if (!holding && env.invalidation_queue.size() > 0 &&
          !(env.invalidation_wait && env.scoreboard.invalidations.size() > 0)) begin
        held                  = env.invalidation_queue.pop_front();
        holding               = 1'b1;
        env.invalidation_held = 1'b1;
      end
      inv_cmd_valid <= holding;
      if (holding)
        inv_cmd_data <= pack_invalidation(held, 46'(random.next()));
      else
        inv_cmd_data <= {random.next(), random.next()};
    end
  end

endmodule
