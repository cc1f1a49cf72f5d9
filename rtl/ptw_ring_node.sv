// ----------------------------------------------------------------------------
// ptw_ring_node.sv : register ring node, forwards packets and answers its own
// ----------------------------------------------------------------------------

module ptw_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        request_ready,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OPERATION_READ     = 2'd1;
  localparam logic [1:0] OPERATION_WRITE    = 2'd2;
  localparam logic [1:0] STATUS_NOT_READY   = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ACCESS,
    NODE_SEND_WAIT,
    NODE_SEND
  } node_state_t;

  node_state_t state;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  // Leaving reset the node ignores the ring until a cycle without a frame,
  // so it never starts parsing in the middle of a packet.
  logic       aligned;
  logic [2:0] in_position;
  logic       stage_frame;
  logic [2:0] stage_position;
  logic [7:0] stage_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      aligned     <= !ring_in_frame;
      in_position <= 3'd0;
      stage_frame <= 1'b0;
    end else begin
      if (!ring_in_frame) begin
        aligned <= 1'b1;
      end
      in_position <= ring_in_frame ? in_position + 3'd1 : 3'd0;
      stage_frame <= ring_in_frame && aligned;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_position <= in_position;
    stage_data     <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Packet decision at the hop byte
  // ---------------------------------------------------------------------------

  // The hop byte leaves one cycle after the command byte arrives, because a
  // response and a request for this node both carry hop count 0.
  logic hop_byte;
  logic response_packet;
  logic own_request;
  logic decrement_hop;

  assign hop_byte        = stage_frame && (stage_position == 3'd0);
  assign response_packet = ring_in_frame && ring_in_data[7];
  assign own_request     = hop_byte && (stage_data == 8'd0) && ring_in_frame && !ring_in_data[7];
  assign decrement_hop   = hop_byte && (stage_data != 8'd0) && !response_packet;

  logic consuming;
  logic accepting;
  logic last_byte;
  logic packet_complete;

  assign last_byte       = stage_frame && (stage_position == 3'd7);
  assign packet_complete = consuming && accepting && last_byte;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      consuming <= 1'b0;
      accepting <= 1'b0;
    end else if (own_request) begin
      consuming <= 1'b1;
      accepting <= state == NODE_IDLE;
    end else if (!stage_frame || last_byte) begin
      consuming <= 1'b0;
      accepting <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Captured request
  // ---------------------------------------------------------------------------

  logic [1:0] operation;

  always_ff @(posedge ring_clk) begin
    if (consuming && accepting && stage_frame) begin
      case (stage_position)
        3'd1: operation <= stage_data[1:0];
        3'd2: request_address[7:0] <= stage_data;
        3'd3: request_address[15:8] <= stage_data;
        3'd4: request_data[7:0] <= stage_data;
        3'd5: request_data[15:8] <= stage_data;
        3'd6: request_data[23:16] <= stage_data;
        default: request_data[31:24] <= stage_data;
      endcase
    end
  end

  logic operation_known;

  assign operation_known = (operation == OPERATION_READ) || (operation == OPERATION_WRITE);
  assign request_write   = operation == OPERATION_WRITE;

  // ---------------------------------------------------------------------------
  // Access and answer
  // ---------------------------------------------------------------------------

  logic        access_start;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic [2:0]  send_position;
  logic        send_slot_free;
  logic        sending;

  // The ring master keeps one access outstanding, so the ring is otherwise
  // idle while the answer goes out; bytes arriving meanwhile are dropped.
  assign send_slot_free = !stage_frame && !ring_in_frame;
  assign sending        = (state == NODE_SEND) || ((state == NODE_SEND_WAIT) && send_slot_free);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state         <= NODE_IDLE;
      access_start  <= 1'b0;
      send_position <= 3'd0;
    end else begin
      access_start <= 1'b0;
      case (state)
        NODE_IDLE: begin
          if (packet_complete) begin
            access_start <= request_ready && operation_known;
            state        <= (request_ready && operation_known) ? NODE_ACCESS : NODE_SEND_WAIT;
          end
        end
        NODE_ACCESS: begin
          if (response_valid || !request_ready) begin
            state <= NODE_SEND_WAIT;
          end
        end
        NODE_SEND_WAIT: begin
          if (send_slot_free) begin
            state         <= NODE_SEND;
            send_position <= 3'd1;
          end
        end
        default: begin
          send_position <= send_position + 3'd1;
          if (send_position == 3'd7) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  assign request_valid = access_start;

  always_ff @(posedge ring_clk) begin
    if (state == NODE_IDLE && packet_complete) begin
      answer_status <= !request_ready ? STATUS_NOT_READY : STATUS_NO_REGISTER;
      answer_data   <= 32'd0;
    end else if (state == NODE_ACCESS && response_valid) begin
      answer_status <= response_status;
      answer_data   <= (response_status == 2'd0) ? response_data : 32'd0;
    end else if (state == NODE_ACCESS && !request_ready) begin
      answer_status <= STATUS_NOT_READY;
      answer_data   <= 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  logic [2:0] answer_position;
  logic [7:0] answer_byte;

  assign answer_position = (state == NODE_SEND) ? send_position : 3'd0;

  always_comb begin
    case (answer_position)
      3'd0: answer_byte = 8'd0;
      3'd1: answer_byte = {1'b1, 1'b0, answer_status, 2'b00, operation};
      3'd2: answer_byte = request_address[7:0];
      3'd3: answer_byte = request_address[15:8];
      3'd4: answer_byte = answer_data[7:0];
      3'd5: answer_byte = answer_data[15:8];
      3'd6: answer_byte = answer_data[23:16];
      default: answer_byte = answer_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (sending) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= answer_byte;
    end else begin
      ring_out_frame <= stage_frame && !own_request && !consuming;
      ring_out_data  <= decrement_hop ? stage_data - 8'd1 : stage_data;
    end
  end

endmodule
