// ----------------------------------------------------------------------------
// tb_ring_access.svh : one register ring packet and its reply
// ----------------------------------------------------------------------------
class tb_ring_access;

  bit [7:0]  hop;
  bit [7:0]  command;
  bit [15:0] address;
  bit [31:0] data;
  int        timeout_cycles;

  // Outcome
  bit        done;
  bit        replied;
  bit [63:0] reply;

  function new(bit [7:0] hop, bit [7:0] command, bit [15:0] address, bit [31:0] data);
    this.hop            = hop;
    this.command        = command;
    this.address        = address;
    this.data           = data;
    this.timeout_cycles = 200;
  endfunction

  function bit [7:0] packet_byte(int index);
    case (index)
      0:       return hop;
      1:       return command;
      2:       return address[7:0];
      3:       return address[15:8];
      4:       return data[7:0];
      5:       return data[15:8];
      6:       return data[23:16];
      default: return data[31:24];
    endcase
  endfunction

  function bit [7:0] reply_byte(int index);
    return reply[8 * index +: 8];
  endfunction

  function bit [1:0] reply_status();
    return reply[13:12];
  endfunction

  function bit [31:0] reply_data();
    return reply[63:32];
  endfunction

  function string describe();
    return $sformatf("hop %0d command %02h address %04h data %08h", hop, command, address, data);
  endfunction

endclass
