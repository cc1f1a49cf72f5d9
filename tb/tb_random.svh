// ----------------------------------------------------------------------------
// tb_random.svh : seeded random source shared by every simulator
// ----------------------------------------------------------------------------
class tb_random;

  bit [63:0] state;

  function new(longint unsigned seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0)
      state = 64'h1;
    repeat (8)
      void'(next());
  endfunction

  function bit [63:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function int unsigned below(int unsigned limit);
    bit [63:0] value;
    if (limit == 0)
      return 0;
    value = next();
    return int'(value[62:0] % limit);
  endfunction

  function int unsigned range(int unsigned low, int unsigned high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

endclass
