// ----------------------------------------------------------------------------
// tb_ring_agent.sv : register ring master with one access at a time
// ----------------------------------------------------------------------------
module tb_ring_agent (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  import tb_pkg::*;

  tb_random      random;
  bit [63:0]     received[$];
  bit [63:0]     assembly;
  int            assembled;
  tb_ring_access access;

  initial begin
    ring_in_data  = 8'h0;
    ring_in_frame = 1'b0;
    assembled     = 0;
  end

  // Receiver
  always @(posedge ring_clk) begin
    if (env != null && env.ring_started) begin
      if (ring_out_frame === 1'b1) begin
        assembly[8 * assembled +: 8] = ring_out_data;
        assembled++;
        if (assembled == 8) begin
          received.push_back(assembly);
          assembled = 0;
        end
      end
      else if (assembled != 0) begin
        env.ring_truncated++;
        if (!env.ring_stray_allowed)
          fail($sformatf("ring packet cut after %0d bytes", assembled));
        assembled = 0;
      end
    end
  end

  // Sender
  initial begin
    int        waited;
    bit [63:0] packet;
    while (env == null)
      @(posedge ring_clk);
    random = new(env.seed * 13 + 23);
    forever begin
      @(negedge ring_clk);
      ring_in_frame <= 1'b0;
      ring_in_data  <= 8'(random.next());
      if (env.ring_queue.size() > 0) begin
        access = env.ring_queue.pop_front();
        while (received.size() > 0) begin
          if (!env.ring_stray_allowed)
            fail($sformatf("ring packet %016h arrived with no access waiting", received[0]));
          void'(received.pop_front());
        end
        for (int index = 0; index < 8; index++) begin
          ring_in_frame <= 1'b1;
          ring_in_data  <= access.packet_byte(index);
          @(negedge ring_clk);
        end
        ring_in_frame <= 1'b0;
        ring_in_data  <= 8'(random.next());
        waited = 0;
        while (received.size() == 0 && waited < access.timeout_cycles) begin
          @(negedge ring_clk);
          waited++;
        end
        if (received.size() > 0) begin
          packet         = received.pop_front();
          access.reply   = packet;
          access.replied = 1'b1;
          if (access.reply_byte(1) == {2'b10, RING_OK, 2'b00, RING_WRITE} &&
              access.command[1:0] == RING_WRITE && access.hop == 8'h0)
            env.model.write_register(access.address, access.data);
        end
        else
          env.ring_lost++;
        access.done = 1'b1;
      end
    end
  end

endmodule
