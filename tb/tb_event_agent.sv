// ----------------------------------------------------------------------------
// tb_event_agent.sv : event port sink with random backpressure
// ----------------------------------------------------------------------------
module tb_event_agent (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [127:0] evt_data
);

  import tb_pkg::*;

  tb_random     random;
  bit           stalled;
  logic [127:0] stalled_data;

  initial
    evt_ready = 1'b0;

  always @(posedge clk) begin
    if (env != null && env.core_started) begin
      if (rst_n === 1'b1 && stalled && (evt_valid !== 1'b1 || evt_data !== stalled_data))
        fail($sformatf("event changed while stalled: %032h became valid %b data %032h",
                       stalled_data, evt_valid, evt_data));
      if (rst_n === 1'b1 && evt_valid === 1'b1 && evt_data[3:0] == EVENT_INVALIDATION)
        env.scoreboard.completion_offered(evt_data, env.cycle);
      if (evt_valid === 1'b1 && evt_ready)
        env.scoreboard.event_record(evt_data, env.cycle);
      stalled      = rst_n === 1'b1 && evt_valid === 1'b1 && !evt_ready;
      stalled_data = evt_data;
    end
  end

  always @(negedge clk) begin
    if (env != null) begin
      if (random == null)
        random = new(env.seed * 5 + 13);
      evt_ready <= !env.event_hold && !random.chance(env.event_stall_pct);
    end
  end

endmodule
