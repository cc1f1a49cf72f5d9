// ----------------------------------------------------------------------------
// tb_axi_memory.sv : AXI4 read-only memory with random latency
// ----------------------------------------------------------------------------
module tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [4:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic [3:0]   axi_arqos,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [4:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  import tb_pkg::*;

  typedef struct {
    bit [39:0] address;
    longint    ready_cycle;
    longint    order;
  } read_t;

  tb_random    random;
  read_t       pending [32][$];
  int          next_beat [32];
  bit          presenting;
  bit [4:0]    present_id;
  bit          address_stalled;
  logic [39:0] stalled_address;
  logic [4:0]  stalled_id;
  int          previous_id;
  longint      reads_issued;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    previous_id = -1;
  end

  // Fabric reset drops every read in flight
  always @(negedge rst_n) begin
    for (int id = 0; id < 32; id++) begin
      pending[id].delete();
      next_beat[id] = 0;
    end
    presenting      = 1'b0;
    address_stalled = 1'b0;
    axi_arready     = 1'b0;
    axi_rvalid      = 1'b0;
    if (env != null)
      env.reads_outstanding = 0;
  end

  // Sampling edge
  always @(posedge clk) begin
    read_t read;
    if (env != null && rst_n === 1'b1) begin
      if (address_stalled && (axi_arvalid !== 1'b1 || axi_araddr !== stalled_address || axi_arid !== stalled_id))
        fail($sformatf("AR changed while stalled: id %0d address %010h became valid %b id %0d address %010h",
                       stalled_id, stalled_address, axi_arvalid, axi_arid, axi_araddr));
      address_stalled = axi_arvalid === 1'b1 && !axi_arready;
      stalled_address = axi_araddr;
      stalled_id      = axi_arid;

      if (axi_arvalid === 1'b1 && axi_arready) begin
        if (axi_arlen !== 8'd1 || axi_arsize !== 3'd5 || axi_arburst !== 2'd1 || axi_arlock !== 1'b0 ||
            axi_arcache !== 4'b0010 || axi_arprot !== 3'b010 || axi_arqos !== 4'd0 || axi_araddr[5:0] !== 6'h0)
          fail($sformatf("AR fields id %0d address %010h len %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                         axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache,
                         axi_arprot, axi_arqos));
        if (pending[axi_arid].size() != 0)
          fail($sformatf("AR id %0d address %010h while a read of that id is outstanding", axi_arid, axi_araddr));
        if (env.trace)
          $display("TRACE %0d read id %0d address %010h", env.cycle, axi_arid, axi_araddr);
        read.address     = axi_araddr;
        read.ready_cycle = env.cycle + random.range(env.latency_minimum, env.latency_maximum);
        read.order       = reads_issued++;
        pending[axi_arid].push_back(read);
        env.reads_total++;
        env.reads_outstanding++;
        if (env.line_reads.exists(axi_araddr[39:6]))
          env.line_reads[axi_araddr[39:6]]++;
        else
          env.line_reads[axi_araddr[39:6]] = 1;
      end

      if (presenting && axi_rready === 1'b1) begin
        if (pending[present_id].size() == 0)
          fail($sformatf("R beat sent for id %0d without an outstanding read", present_id));
        else begin
          next_beat[present_id]++;
          if (next_beat[present_id] == 2) begin
            void'(pending[present_id].pop_front());
            next_beat[present_id] = 0;
            env.reads_outstanding--;
          end
        end
        presenting = 1'b0;
      end
    end
  end

  // Driving edge
  always @(negedge clk) begin
    int       candidates[$];
    int       choice;
    read_t    read;
    bit [1:0] errors;
    if (env != null && rst_n === 1'b1) begin
      if (random == null)
        random = new(env.seed * 11 + 19);
      axi_arready <= !random.chance(env.address_stall_pct);

      // Second beats of listed lines wait until the list is cleared
      env.beats_withheld = 0;
      for (int id = 0; id < 32; id++)
        if (pending[id].size() > 0 && next_beat[id] == 1 && env.held_lines.exists(pending[id][0].address[39:6]))
          env.beats_withheld++;

      if (!presenting) begin
        candidates.delete();
        for (int id = 0; id < 32; id++)
          if (pending[id].size() > 0 && pending[id][0].ready_cycle <= env.cycle &&
              !(next_beat[id] == 1 && env.held_lines.exists(pending[id][0].address[39:6])))
            candidates.push_back(id);
        if (candidates.size() > 0 && !random.chance(env.beat_gap_pct)) begin
          choice = candidates[random.below(candidates.size())];
          if (env.beats_in_order)
            foreach (candidates[index])
              if (pending[candidates[index]][0].order < pending[choice][0].order)
                choice = candidates[index];
          read   = pending[choice][0];
          if (previous_id >= 0 && previous_id != choice && next_beat[previous_id] != 0)
            env.interleaved_beats++;
          previous_id = choice;
          presenting  = 1'b1;
          present_id  = 5'(choice);
          axi_rvalid <= 1'b1;
          axi_rid    <= 5'(choice);
          axi_rdata  <= env.image.read_beat(read.address, next_beat[choice]);
          errors      = env.image.beat_errors(read.address);
          axi_rresp  <= errors[next_beat[choice]] ? 2'b10 : 2'b00;
          axi_rlast  <= next_beat[choice] == 1;
        end
        else begin
          axi_rvalid <= 1'b0;
          axi_rid    <= 5'(random.next());
          axi_rdata  <= {4{random.next()}};
          axi_rresp  <= 2'(random.next());
          axi_rlast  <= 1'(random.next());
        end
      end
    end
  end

endmodule
