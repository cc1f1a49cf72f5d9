// ----------------------------------------------------------------------------
// tb_memory_image.svh : sparse host memory with error beats
// ----------------------------------------------------------------------------
class tb_memory_image;

  bit [63:0] words       [bit [36:0]];
  bit [1:0]  error_beats [bit [33:0]];

  function bit [63:0] read_word(bit [39:0] address);
    if (words.exists(address[39:3]))
      return words[address[39:3]];
    return 64'h0;
  endfunction

  function void write_word(bit [39:0] address, bit [63:0] value);
    words[address[39:3]] = value;
  endfunction

  // Beats of a line that return an error response
  function bit [1:0] beat_errors(bit [39:0] address);
    if (error_beats.exists(address[39:6]))
      return error_beats[address[39:6]];
    return 2'b00;
  endfunction

  function bit entry_error(bit [39:0] address);
    bit [1:0] errors;
    errors = beat_errors(address);
    return errors[address[5]];
  endfunction

  function void set_beat_errors(bit [39:0] address, bit [1:0] beats);
    error_beats[address[39:6]] = beat_errors(address) | beats;
  endfunction

  function bit [255:0] read_beat(bit [39:0] line_address, int beat);
    bit [255:0] data;
    bit [39:0]  address;
    for (int word = 0; word < 4; word++) begin
      address                 = {line_address[39:6], 6'h0} + 40'(beat * 32 + word * 8);
      data[word * 64 +: 64]   = read_word(address);
    end
    return data;
  endfunction

  function tb_memory_image copy();
    tb_memory_image image;
    image             = new();
    image.words       = words;
    image.error_beats = error_beats;
    return image;
  endfunction

endclass
